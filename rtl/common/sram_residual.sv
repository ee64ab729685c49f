// Residual capture bank: the kit's 256x128 single-port SRAM.
module sram_residual (
  input  logic          clk,
  input  logic          enable,        // access in this cycle
  input  logic          write,         // write when enabled, else read
  input  logic [7:0]  address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data      // registered in the macro, held until the next read
);

  fakeram_256x128 u_mem (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
