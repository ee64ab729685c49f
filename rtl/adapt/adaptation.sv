// Adaptation partition: capture, correlation, update and coefficient load.
module adaptation
  import nlc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // TERMS FROM THE SLICES
  input  logic [3:0]   basis_in_valid,
  input  logic [255:0] basis_in_data,

  // RESIDUAL LINK
  input  logic         resid_in_valid,
  input  logic         resid_in_config,
  input  logic [127:0] resid_in_data,

  // REGISTER ACCESS
  input  logic         cfg_in_valid,
  input  logic         cfg_in_write,
  input  logic [8:0]   cfg_in_address,
  input  logic [15:0]  cfg_in_data,
  output logic         cfg_out_valid,
  output logic [3:0]   cfg_out_status,
  output logic [27:0]  cfg_out_data,

  // COEFFICIENT LOAD
  output logic         coef_out_valid,
  output logic [3:0]   coef_out_index,
  output logic [111:0] coef_out_data,
  output logic         coef_out_commit
);

  localparam int RANGE_BITS = $clog2(NRANGES);

  // LOCAL RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // REQUEST PORT REGISTER
  // The top loads its forward register from the link register, beside its
  // decode register, so this stage adds no latency to the answer.
  logic        request_valid;
  logic        request_write;
  logic [8:0]  request_address;
  logic [15:0] request_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request_valid <= cfg_in_valid;
      request_write <= cfg_in_write;
      request_address <= cfg_in_address;
      request_data <= cfg_in_data;
    end
  end

  // REGISTERS
  logic                        continuous;
  logic [RANGE_BITS-1:0]       active_range;
  logic [5:0]                  mu_shift;
  logic [7:0]                  resid_delay;
  logic [11:0]                 coef_high_next;
  logic                        start_accept;
  logic                        stop_request;
  logic                        range_write;
  logic                        host_write_active;
  logic [2:0]                  state;
  logic                        init_done;
  logic [15:0]                 discard_count;
  logic [15:0]                 drop_count;
  logic [15:0]                 update_count;
  logic [3:0][COEF_BITS-1:0]   bank_read_data;

  adapt_config #(
    .RANGE_BITS(RANGE_BITS)
  ) u_config (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_status(cfg_out_status),
    .cfg_out_data(cfg_out_data),
    .state(state),
    .init_done(init_done),
    .discard_count(discard_count),
    .drop_count(drop_count),
    .update_count(update_count),
    .bank_read_data(bank_read_data),
    .continuous(continuous),
    .active_range(active_range),
    .mu_shift(mu_shift),
    .resid_delay(resid_delay),
    .coef_high_next(coef_high_next),
    .start_accept(start_accept),
    .stop_request(stop_request),
    .range_write(range_write),
    .host_write_active(host_write_active)
  );

  // SEQUENCE
  logic                        capture_begin;
  logic                        capture_abort;
  logic                        window_done;
  logic                        window_discard;
  logic                        pass_read;
  logic [7:0]                  pass_address;
  logic                        row_load;
  logic                        pass_clear;
  logic                        sample_load;
  logic                        sample_half;
  logic                        product_load;
  logic                        accumulate;
  logic [5:0]                  mu_latched;
  logic                        host_access;
  logic                        op_valid;
  logic                        op_write;
  logic [5:0]                  op_word;
  logic [3:0]                  op_mask;
  logic                        op_update_read;
  logic                        op_update_write;
  logic                        op_load_read;
  logic [INDEX_BITS-1:0]       op_index;

  adapt_sequencer #(
    .RANGE_BITS(RANGE_BITS)
  ) u_sequencer (
    .clk(clk),
    .reset_n(reset_n),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .continuous(continuous),
    .active_range(active_range),
    .mu_shift(mu_shift),
    .start_accept(start_accept),
    .stop_request(stop_request),
    .range_write(range_write),
    .host_write_active(host_write_active),
    .state(state),
    .init_done(init_done),
    .discard_count(discard_count),
    .drop_count(drop_count),
    .update_count(update_count),
    .capture_begin(capture_begin),
    .capture_abort(capture_abort),
    .window_done(window_done),
    .window_discard(window_discard),
    .pass_read(pass_read),
    .pass_address(pass_address),
    .row_load(row_load),
    .pass_clear(pass_clear),
    .sample_load(sample_load),
    .sample_half(sample_half),
    .product_load(product_load),
    .accumulate(accumulate),
    .mu_latched(mu_latched),
    .host_access(host_access),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_word(op_word),
    .op_mask(op_mask),
    .op_update_read(op_update_read),
    .op_update_write(op_update_write),
    .op_load_read(op_load_read),
    .op_index(op_index),
    .coef_out_commit(coef_out_commit)
  );

  // CAPTURE
  logic                        basis_write;
  logic [7:0]                  basis_address;
  logic                        resid_write;
  logic [7:0]                  resid_address;
  logic [255:0]                basis_row;
  logic [127:0]                resid_row;

  adapt_window u_window (
    .clk(clk),
    .reset_n(reset_n),
    .capture_begin(capture_begin),
    .capture_abort(capture_abort),
    .resid_delay(resid_delay),
    .basis_in_valid(basis_in_valid),
    .resid_in_valid(resid_in_valid),
    .resid_in_config(resid_in_config),
    .resid_in_opcode(resid_in_data[31:28]),
    .resid_in_address(resid_in_data[27:18]),
    .basis_write(basis_write),
    .basis_address(basis_address),
    .resid_write(resid_write),
    .resid_address(resid_address),
    .window_done(window_done),
    .window_discard(window_discard)
  );

  adapt_capture u_capture (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .basis_in_data(basis_in_data),
    .resid_in_data(resid_in_data),
    .basis_write(basis_write),
    .basis_address(basis_address),
    .resid_write(resid_write),
    .resid_address(resid_address),
    .pass_read(pass_read),
    .pass_address(pass_address),
    .row_load(row_load),
    .basis_row(basis_row),
    .resid_row(resid_row)
  );

  // CORRELATOR AND UPDATE
  logic                        update_read;
  logic [INDEX_BITS-1:0]       update_index;
  logic [3:0][COEF_BITS-1:0]   bank_data;
  logic [3:0][COEF_BITS-1:0]   update_write_data;

  adapt_correlator u_correlator (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .basis_row(basis_row),
    .resid_row(resid_row),
    .pass_clear(pass_clear),
    .sample_load(sample_load),
    .sample_half(sample_half),
    .product_load(product_load),
    .accumulate(accumulate),
    .mu_latched(mu_latched),
    .update_read(update_read),
    .update_read_index(update_index),
    .bank_data(bank_data),
    .write_index(op_index),
    .write_data(update_write_data)
  );

  // COEFFICIENT BANKS
  adapt_coef_banks u_coef_banks (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .host_access(host_access),
    .request_write(request_write),
    .request_address(request_address[7:0]),
    .request_data(request_data),
    .coef_high_next(coef_high_next),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_word(op_word),
    .op_mask(op_mask),
    .op_update_read(op_update_read),
    .op_update_write(op_update_write),
    .op_load_read(op_load_read),
    .op_index(op_index),
    .update_write_data(update_write_data),
    .read_data(bank_read_data),
    .bank_data(bank_data),
    .update_read(update_read),
    .update_index(update_index),
    .coef_out_valid(coef_out_valid),
    .coef_out_index(coef_out_index),
    .coef_out_data(coef_out_data)
  );

  // SCAN
  assign scan_out = '0;   // stitched in the layout

endmodule
