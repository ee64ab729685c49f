// Capture banks: rows written during the windows and read back by the pass.
module adapt_capture (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // PORT DATA
  input  logic [255:0] basis_in_data,
  input  logic [127:0] resid_in_data,

  // WINDOW WRITES
  input  logic         basis_write,
  input  logic [7:0]   basis_address,
  input  logic         resid_write,
  input  logic [7:0]   resid_address,

  // PASS READS
  input  logic         pass_read,
  input  logic [7:0]   pass_address,
  input  logic         row_load,
  output logic [255:0] basis_row,
  output logic [127:0] resid_row
);

  // INPUT REGISTERS
  logic         basis_clk;
  logic         resid_clk;
  logic [255:0] basis_data_q;
  logic [127:0] resid_data_q;

  clock_gate u_basis_gate (
    .clk(clk),
    .enable(basis_write | ~reset_n),
    .test_enable(scan_en),
    .gated_clk(basis_clk)
  );

  clock_gate u_resid_gate (
    .clk(clk),
    .enable(resid_write | ~reset_n),
    .test_enable(scan_en),
    .gated_clk(resid_clk)
  );

  always_ff @(posedge basis_clk) begin
    if (!reset_n) begin
      basis_data_q <= '0;
    end else begin
      basis_data_q <= basis_in_data;
    end
  end

  always_ff @(posedge resid_clk) begin
    if (!reset_n) begin
      resid_data_q <= '0;
    end else begin
      resid_data_q <= resid_in_data;
    end
  end

  // SRAM CONTROL REGISTERS
  logic       basis_enable_q;
  logic       basis_we_q;
  logic [7:0] basis_address_q;
  logic       resid_enable_q;
  logic       resid_we_q;
  logic [7:0] resid_address_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      basis_enable_q <= 1'b0;
      basis_we_q <= 1'b0;
      basis_address_q <= '0;
      resid_enable_q <= 1'b0;
      resid_we_q <= 1'b0;
      resid_address_q <= '0;
    end else begin
      basis_enable_q <= basis_write | pass_read;
      basis_we_q <= basis_write;
      basis_address_q <= basis_write ? basis_address : pass_address;
      resid_enable_q <= resid_write | pass_read;
      resid_we_q <= resid_write;
      resid_address_q <= resid_write ? resid_address : pass_address;
    end
  end

  // BANKS
  logic [255:0] basis_read_data;
  logic [127:0] resid_read_data;

  for (genvar band = 0; band < 4; band++) begin : g_basis
    sram_basis u_bank (
      .clk(clk),
      .test_enable(scan_en),
      .enable(basis_enable_q),
      .write(basis_we_q),
      .address(basis_address_q),
      .write_data(basis_data_q[64*band +: 64]),
      .read_data(basis_read_data[64*band +: 64])
    );
  end

  sram_residual u_resid_bank (
    .clk(clk),
    .test_enable(scan_en),
    .enable(resid_enable_q),
    .write(resid_we_q),
    .address(resid_address_q),
    .write_data(resid_data_q),
    .read_data(resid_read_data)
  );

  // ROW REGISTERS
  logic row_clk;

  clock_gate u_row_gate (
    .clk(clk),
    .enable(row_load | ~reset_n),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!reset_n) begin
      basis_row <= '0;
      resid_row <= '0;
    end else begin
      basis_row <= basis_read_data;
      resid_row <= resid_read_data;
    end
  end

endmodule
