// Deskew line: the kit's 32x46 register file, one write and one read port.
module sram_deskew (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [31:0] read_data     // registered in the macro, valid the cycle after the read
);

  logic [45:0] rdata;

  fakeregfile_32x46 u_mem (
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in({14'd0, write_data}),
    .wmask_in({46{1'b1}}),
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(rdata)
  );

  assign read_data = rdata[31:0];

endmodule
