// Coefficient bank: the kit's 64x28 single-port SRAM.
module sram_coef (
  input  logic          clk,
  input  logic          enable,        // access in this cycle
  input  logic          write,         // write when enabled, else read
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data      // registered in the macro, held until the next read
);

  fakeram7_64x28 u_mem (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
