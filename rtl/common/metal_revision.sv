// Metal revision field: each bit chooses between a tie-low and a tie-high cell placed side by side.
module metal_revision #(
  parameter logic [3:0] REVISION = 4'd0
) (
  output logic [3:0] revision
);

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
    logic low;
    logic high;

    // Both cells are kept, the unused one with its output open, so that a
    // change of one via layer flips the bit.
    TIELOx1_ASAP7_75t_L u_low (
      .L(low)
    );

    TIEHIx1_ASAP7_75t_L u_high (
      .H(high)
    );

    assign revision[bit_index] = REVISION[bit_index] ? high : low;
  end

endmodule
