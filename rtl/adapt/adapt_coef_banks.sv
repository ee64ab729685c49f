// Coefficient banks: host and sequence access, read register and the load bus.
module adapt_coef_banks
  import nlc_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  // HOST ACCESS
  input  logic                       host_access,
  input  logic                       request_write,
  input  logic [7:0]                 request_address,
  input  logic [15:0]                request_data,
  input  logic [11:0]                coef_high_next,

  // SEQUENCE ACCESS
  input  logic                       op_valid,
  input  logic                       op_write,
  input  logic [5:0]                 op_word,
  input  logic [3:0]                 op_mask,
  input  logic                       op_update_read,
  input  logic                       op_update_write,
  input  logic                       op_load_read,
  input  logic [INDEX_BITS-1:0]      op_index,
  input  logic [3:0][COEF_BITS-1:0]  update_write_data,

  // READ DATA
  output logic [3:0][COEF_BITS-1:0]  read_data,          // macro outputs
  output logic [3:0][COEF_BITS-1:0]  bank_data,          // registered
  output logic                       update_read,        // update read in its bank cycle
  output logic [INDEX_BITS-1:0]      update_index,

  // LOAD BUS
  output logic                       coef_out_valid,
  output logic [INDEX_BITS-1:0]      coef_out_index,
  output logic [4*COEF_BITS-1:0]     coef_out_data
);

  // SRAM INPUT REGISTERS
  logic [3:0]                  enable_q;
  logic                        write_q;
  logic [5:0]                  address_q;
  logic [3:0][COEF_BITS-1:0]   write_data_q;
  logic                        load_read_q;
  logic                        update_read_q;
  logic [INDEX_BITS-1:0]       index_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q <= '0;
      write_q <= 1'b0;
      address_q <= '0;
      write_data_q <= '0;
      load_read_q <= 1'b0;
      update_read_q <= 1'b0;
      index_q <= '0;
    end else if (host_access) begin
      enable_q <= 4'b0001 << request_address[7:6];
      write_q <= request_write;
      address_q <= request_address[5:0];
      for (int band = 0; band < 4; band++) begin
        write_data_q[band] <= {coef_high_next, request_data};
      end
      load_read_q <= 1'b0;
      update_read_q <= 1'b0;
      index_q <= '0;
    end else begin
      enable_q <= op_valid ? op_mask : 4'b0000;
      write_q <= op_write;
      address_q <= op_word;
      write_data_q <= op_update_write ? update_write_data : '0;
      load_read_q <= op_valid & op_load_read;
      update_read_q <= op_valid & op_update_read;
      index_q <= op_index;
    end
  end

  // BANKS
  for (genvar band = 0; band < 4; band++) begin : g_bank
    sram_coef u_bank (
      .clk(clk),
      .test_enable(scan_en),
      .enable(enable_q[band]),
      .write(write_q),
      .address(address_q),
      .write_data(write_data_q[band]),
      .read_data(read_data[band])
    );
  end

  // READ REGISTER
  // Load and update reads share one register, which also drives
  // coef_out_data, so that bus changes while coef_out_valid is low.
  logic                   load_data_q;
  logic                   update_data_q;
  logic [INDEX_BITS-1:0]  data_index_q;
  logic                   data_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_data_q <= 1'b0;
      update_data_q <= 1'b0;
      data_index_q <= '0;
      coef_out_valid <= 1'b0;
      coef_out_index <= '0;
    end else begin
      load_data_q <= load_read_q;
      update_data_q <= update_read_q;
      data_index_q <= index_q;
      coef_out_valid <= load_data_q;
      coef_out_index <= load_data_q ? data_index_q : '0;
    end
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(load_data_q | update_data_q | ~reset_n),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!reset_n) begin
      bank_data <= '0;
    end else begin
      bank_data <= read_data;
    end
  end

  assign update_read = update_read_q;
  assign update_index = index_q;
  assign coef_out_data = bank_data;

endmodule
