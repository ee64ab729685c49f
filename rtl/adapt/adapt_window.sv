// Capture windows: basis and residual row timing and the discard verdict.
module adapt_window
  import nlc_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // ATTEMPT CONTROL
  input  logic        capture_begin,      // first basis row is on the port now
  input  logic        capture_abort,
  input  logic [7:0]  resid_delay,

  // PORT QUALIFIERS
  input  logic [3:0]  basis_in_valid,
  input  logic        resid_in_valid,
  input  logic        resid_in_config,
  input  logic [3:0]  resid_in_opcode,    // resid_in_data[31:28]
  input  logic [9:0]  resid_in_address,   // resid_in_data[27:18], no band bits

  // ROW WRITES
  output logic        basis_write,
  output logic [7:0]  basis_address,
  output logic        resid_write,
  output logic [7:0]  resid_address,

  // VERDICT, ONE CYCLE AFTER THE LAST RESIDUAL ROW
  output logic        window_done,
  output logic        window_discard
);

  logic       basis_active_q;
  logic [7:0] basis_row_q;
  logic       resid_waiting_q;
  logic [7:0] resid_wait_q;
  logic       resid_active_q;
  logic [7:0] resid_row_q;
  logic       done_q;
  logic       discard_q;

  // ENABLE WRITES
  // A BAND_ENABLE write changes the estimates from the basis row five cycles
  // after its packet is on resid_in, so a write anywhere from A-4 to E
  // discards the attempt. The packet is decoded a cycle after its port
  // register, which is too late only for a write in E, and that beat lies in
  // the residual window, where any configuration beat discards the attempt.
  localparam logic [11:0] ENABLE_ADDRESS = 12'h020;

  logic        packet_config_q;
  logic [3:0]  packet_opcode_q;
  logic [9:0]  packet_address_q;
  logic [2:0]  enable_history_q;   // writes two to four cycles ago
  logic        enable_write;       // a write in the cycle before
  logic        enable_before;      // a write in the four cycles before

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_config_q <= 1'b0;
      packet_opcode_q <= '0;
      packet_address_q <= '0;
      enable_history_q <= '0;
    end else begin
      packet_config_q <= resid_in_config;
      packet_opcode_q <= resid_in_opcode;
      packet_address_q <= resid_in_address;
      enable_history_q <= {enable_history_q[1:0], enable_write};
    end
  end

  assign enable_write = packet_config_q & (packet_opcode_q == OP_WRITE) & (packet_address_q == ENABLE_ADDRESS[11:2]);
  assign enable_before = enable_write | (|enable_history_q);

  // ROW SELECTION
  logic resid_start;
  logic row_fault;

  assign basis_write = capture_begin | basis_active_q;
  assign basis_address = capture_begin ? 8'd0 : basis_row_q;
  assign resid_start = capture_begin ? (resid_delay == 8'd0) : (resid_waiting_q & (resid_wait_q == 8'd0));
  assign resid_write = resid_start | resid_active_q;
  assign resid_address = resid_start ? 8'd0 : resid_row_q;

  // PORT QUALIFIER REGISTERS
  // The qualifiers are registered at the port, so each row's fault is judged
  // a cycle after the row. The last residual row's fault reaches the verdict
  // directly, and a new attempt starts without the fault of the cycle before.
  logic basis_valid_q;
  logic resid_valid_q;
  logic resid_config_q;
  logic basis_write_q;
  logic resid_write_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      basis_valid_q <= 1'b0;
      resid_valid_q <= 1'b0;
      resid_config_q <= 1'b0;
    end else begin
      basis_valid_q <= &basis_in_valid;
      resid_valid_q <= resid_in_valid;
      resid_config_q <= resid_in_config;
    end
  end

  assign row_fault = (basis_write_q & ~basis_valid_q) | (resid_write_q & (~resid_valid_q | resid_config_q));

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
      basis_write_q <= 1'b0;
      resid_write_q <= 1'b0;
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
      basis_write_q <= basis_write;
      resid_write_q <= resid_write;
      discard_q <= capture_begin ? enable_before : (discard_q | row_fault | enable_write);
    end
  end

  assign window_done = done_q;
  assign window_discard = discard_q | row_fault;

endmodule
