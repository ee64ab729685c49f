// Basis capture bank: the kit's 256x64 single-port SRAM.
module sram_basis (
  input  logic          clk,
  input  logic          test_enable,   // scan_en: clock open in shift
  input  logic          enable,        // access in this cycle
  input  logic          write,         // write when enabled, else read
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data      // registered in the macro, held until the next read
);

  // MACRO CLOCK
  // The macro draws its clock pin's power on every edge, with or without an
  // access, so its clock runs only in cycles that access it.
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  fakeram_256x64 u_mem (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
