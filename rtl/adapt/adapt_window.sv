// Capture windows: basis and residual row timing and the discard verdict.
module adapt_window (
  input  logic       clk,
  input  logic       reset_n,

  // ATTEMPT CONTROL
  input  logic       capture_begin,    // first basis row is on the port now
  input  logic       capture_abort,
  input  logic [7:0] resid_delay,

  // PORT QUALIFIERS
  input  logic [3:0] basis_in_valid,
  input  logic       resid_in_valid,
  input  logic       resid_in_config,

  // ROW WRITES
  output logic       basis_write,
  output logic [7:0] basis_address,
  output logic       resid_write,
  output logic [7:0] resid_address,

  // VERDICT, ONE CYCLE AFTER THE LAST RESIDUAL ROW
  output logic       window_done,
  output logic       window_discard
);

  logic       basis_active_q;
  logic [7:0] basis_row_q;
  logic       resid_waiting_q;
  logic [7:0] resid_wait_q;
  logic       resid_active_q;
  logic [7:0] resid_row_q;
  logic       done_q;
  logic       discard_q;

  // ROW SELECTION
  logic resid_start;
  logic row_fault;

  assign basis_write = capture_begin | basis_active_q;
  assign basis_address = capture_begin ? 8'd0 : basis_row_q;
  assign resid_start = capture_begin ? (resid_delay == 8'd0) : (resid_waiting_q & (resid_wait_q == 8'd0));
  assign resid_write = resid_start | resid_active_q;
  assign resid_address = resid_start ? 8'd0 : resid_row_q;

  assign row_fault = (basis_write & ~(&basis_in_valid)) | (resid_write & (~resid_in_valid | resid_in_config));

  // TIMERS
  always_ff @(posedge clk) begin
    if (!reset_n || (capture_abort && !capture_begin)) begin
      basis_active_q <= 1'b0;
      basis_row_q <= '0;
      resid_waiting_q <= 1'b0;
      resid_wait_q <= '0;
      resid_active_q <= 1'b0;
      resid_row_q <= '0;
      done_q <= 1'b0;
      discard_q <= 1'b0;
    end else begin
      basis_active_q <= basis_write & (basis_address != 8'd255);
      basis_row_q <= basis_address + 8'd1;
      if (capture_begin) begin
        resid_waiting_q <= (resid_delay != 8'd0);
        resid_wait_q <= resid_delay - 8'd1;
      end else begin
        resid_waiting_q <= resid_waiting_q & (resid_wait_q != 8'd0);
        resid_wait_q <= resid_wait_q - 8'd1;
      end
      resid_active_q <= resid_write & (resid_address != 8'd255);
      resid_row_q <= resid_address + 8'd1;
      done_q <= resid_write & (resid_address == 8'd255);
      discard_q <= capture_begin ? row_fault : (discard_q | row_fault);
    end
  end

  assign window_done = done_q;
  assign window_discard = discard_q;

endmodule
