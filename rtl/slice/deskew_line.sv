// Deskew line: input register, SRAM delay with its valid shift register, and the half-sample shift.
module deskew_line (
  input  logic        clk,
  input  logic        rst_n,            // local reset, synchronous
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        deskew_write,
  input  logic [4:0]  deskew_cycles,
  input  logic        deskew_half,
  output logic        aligned_valid,
  output logic [31:0] aligned_data
);

  // INPUT REGISTER
  logic        in_valid_q;
  logic [31:0] in_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_data_q <= '0;
    end else begin
      in_valid_q <= in_valid;
      in_data_q <= in_data;
    end
  end

  // CONFIGURATION
  // The read address takes a new delay one cycle before the valid tap and the half
  // shift do, because the macro registers its read. The last pair read with the old
  // delay then still leaves with its valid.
  logic       clear_q;
  logic [4:0] read_cycles_q;
  logic [4:0] tap_cycles_q;
  logic       half_q;
  logic       tap_half_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
      read_cycles_q <= 5'd1;
      tap_cycles_q <= 5'd1;
      half_q <= 1'b0;
      tap_half_q <= 1'b0;
    end else begin
      clear_q <= deskew_write;
      read_cycles_q <= deskew_cycles;
      tap_cycles_q <= read_cycles_q;
      half_q <= deskew_half;
      tap_half_q <= half_q;
    end
  end

  // WRITE AND READ POINTERS
  logic [4:0] write_address_q;
  logic [4:0] read_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_q <= '0;
    end else begin
      write_address_q <= write_address_q + 5'd1;
    end
  end

  assign read_address = write_address_q - read_cycles_q;

  // LINE
  logic [31:0] read_data;

  sram_deskew u_line (
    .clk(clk),
    .write_enable(1'b1),
    .write_address(write_address_q),
    .write_data(in_data_q),
    .read_enable(1'b1),
    .read_address(read_address),
    .read_data(read_data)
  );

  // VALID SHIFT REGISTER
  // Bit k holds the valid of the pair written k+1 cycles ago, so bit D lines up with the read data.
  logic [31:0] valid_line_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_q) begin
      valid_line_q <= '0;
    end else begin
      valid_line_q <= {valid_line_q[30:0], in_valid_q};
    end
  end

  // READ REGISTER
  logic        tap_valid;
  logic [15:0] read_early;
  logic [15:0] read_late;
  logic        previous_valid_q;
  logic [15:0] previous_late_q;
  logic        aligned_valid_q;
  logic [31:0] aligned_data_q;

  assign tap_valid = valid_line_q[tap_cycles_q];
  assign read_early = tap_valid ? read_data[15:0] : 16'd0;
  assign read_late = tap_valid ? read_data[31:16] : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid_q <= 1'b0;
      previous_late_q <= '0;
      aligned_valid_q <= 1'b0;
      aligned_data_q <= '0;
    end else begin
      previous_valid_q <= tap_valid;
      previous_late_q <= read_late;
      if (tap_half_q) begin
        aligned_valid_q <= tap_valid & previous_valid_q;
        aligned_data_q <= {read_early, previous_late_q};
      end else begin
        aligned_valid_q <= tap_valid;
        aligned_data_q <= {read_late, read_early};
      end
    end
  end

  assign aligned_valid = aligned_valid_q;
  assign aligned_data = aligned_data_q;

endmodule
