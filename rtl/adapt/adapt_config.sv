// Adaptation registers, answered on cfg_out three cycles after the request register.
module adapt_config
  import nlc_pkg::*;
#(
  parameter int RANGE_BITS = 3
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,

  // REQUESTS AND RESPONSES
  input  logic                        request_valid,
  input  logic                        request_write,
  input  logic [8:0]                  request_address,
  input  logic [15:0]                 request_data,
  output logic                        cfg_out_valid,
  output logic [3:0]                  cfg_out_status,
  output logic [27:0]                 cfg_out_data,

  // SEQUENCE STATUS
  input  logic [2:0]                  state,
  input  logic                        init_done,
  input  logic [15:0]                 discard_count,
  input  logic [15:0]                 drop_count,
  input  logic [15:0]                 update_count,
  input  logic [3:0][COEF_BITS-1:0]   bank_read_data,   // macro outputs

  // REGISTER VALUES
  output logic                        continuous,
  output logic [RANGE_BITS-1:0]       active_range,
  output logic [5:0]                  mu_shift,
  output logic [7:0]                  resid_delay,
  output logic [11:0]                 coef_high_next,   // with a write in this cycle

  // EVENTS IN THE REGISTER CYCLE
  output logic                        start_accept,
  output logic                        stop_request,
  output logic                        range_write,
  output logic                        host_write_active
);

  localparam int WORD_BITS = 6;

  // REGISTER CYCLE
  logic        req_valid;
  logic        req_write;
  logic [8:0]  req_address;
  logic [15:0] req_data;
  logic        req_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_address <= '0;
      req_data <= '0;
      req_busy <= 1'b0;
    end else begin
      req_valid <= request_valid;
      req_write <= request_write;
      req_address <= request_address;
      req_data <= request_data;
      req_busy <= request_address[8] & ~init_done;
    end
  end

  // DECODE
  logic                   is_bank;
  logic [7:0]             index;
  logic [RANGE_BITS-1:0]  range_value;
  logic [3:0]             status;
  logic [27:0]            read_value;

  logic                   continuous_q;
  logic [RANGE_BITS-1:0]  range_q;
  logic [5:0]             mu_shift_q;
  logic [7:0]             resid_delay_q;
  logic [11:0]            coef_high_q;

  assign is_bank = req_address[8];
  assign index = req_address[7:0];
  assign range_value = req_data[RANGE_BITS-1:0];

  always_comb begin
    status = STATUS_OK;
    read_value = '0;
    if (is_bank) begin
      if (req_busy) begin
        status = STATUS_BUSY;
      end
    end else begin
      case (index)
        8'h00: begin
          read_value[2] = continuous_q;
          if (req_write && req_data[0] && state != STATE_IDLE) begin
            status = STATUS_BUSY;
          end
        end
        8'h01: begin
          read_value[RANGE_BITS-1:0] = range_q;
          if (req_write && 32'(req_data) >= NRANGES) begin
            status = STATUS_BAD_VALUE;
          end
        end
        8'h02: begin
          read_value[5:0] = mu_shift_q;
          if (req_write && req_data > 16'd39) begin
            status = STATUS_BAD_VALUE;
          end
        end
        8'h03: begin
          read_value[7:0] = resid_delay_q;
        end
        8'h04: begin
          read_value[2:0] = state;
          if (req_write) begin
            status = STATUS_READ_ONLY;
          end
        end
        8'h05: begin
          read_value[15:0] = discard_count;
          if (req_write) begin
            status = STATUS_READ_ONLY;
          end
        end
        8'h06: begin
          read_value[15:0] = drop_count;
          if (req_write) begin
            status = STATUS_READ_ONLY;
          end
        end
        8'h07: begin
          read_value[15:0] = update_count;
          if (req_write) begin
            status = STATUS_READ_ONLY;
          end
        end
        8'h08: begin
          read_value[11:0] = coef_high_q;
        end
        default: begin
          status = STATUS_UNKNOWN_ADDRESS;
        end
      endcase
    end
    if (req_write || status != STATUS_OK) begin
      read_value = '0;
    end
  end

  // ACCEPTED WRITES
  logic write_ok;
  logic ctrl_write;
  logic range_write_ok;
  logic mu_write;
  logic delay_write;
  logic coef_high_write;

  assign write_ok = req_valid & req_write & ~is_bank & (status == STATUS_OK);
  assign ctrl_write = write_ok & (index == 8'h00);
  assign range_write_ok = write_ok & (index == 8'h01);
  assign mu_write = write_ok & (index == 8'h02);
  assign delay_write = write_ok & (index == 8'h03);
  assign coef_high_write = write_ok & (index == 8'h08);

  assign start_accept = ctrl_write & req_data[0];
  assign stop_request = ctrl_write & ~req_data[0] & req_data[1];
  assign range_write = range_write_ok;

  // A coefficient write reaches its bank one cycle after the COEF_HIGH write
  // of the packet before it is stored, so that write is forwarded here.
  assign coef_high_next = coef_high_write ? req_data[11:0] : coef_high_q;

  // HOST WRITE TO THE ACTIVE RANGE
  logic [WORD_BITS-1:0] word;
  logic [WORD_BITS-1:0] active_base;
  logic [WORD_BITS-1:0] word_offset;

  assign word = req_address[WORD_BITS-1:0];
  assign active_base = WORD_BITS'(range_q) * WORD_BITS'(SET_WORDS);
  assign word_offset = word - active_base;
  assign host_write_active = req_valid & req_write & is_bank & ~req_busy & (32'(word_offset) < SET_WORDS);

  // CONFIGURATION REGISTERS
  logic config_clk;

  clock_gate u_config_gate (
    .clk(clk),
    .enable(write_ok | ~reset_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      continuous_q <= 1'b0;
      range_q <= '0;
      mu_shift_q <= 6'd20;
      resid_delay_q <= 8'd6;
      coef_high_q <= '0;
    end else begin
      if (ctrl_write) begin
        continuous_q <= req_data[2];
      end
      if (range_write_ok) begin
        range_q <= range_value;
      end
      if (mu_write) begin
        mu_shift_q <= req_data[5:0];
      end
      if (delay_write) begin
        resid_delay_q <= req_data[7:0];
      end
      if (coef_high_write) begin
        coef_high_q <= req_data[11:0];
      end
    end
  end

  assign continuous = continuous_q;
  assign active_range = range_q;
  assign mu_shift = mu_shift_q;
  assign resid_delay = resid_delay_q;

  // RESPONSE
  logic        resp_valid;
  logic [3:0]  resp_status;
  logic [27:0] resp_data;
  logic        resp_bank_read;
  logic [1:0]  resp_bank;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resp_valid <= 1'b0;
      resp_status <= '0;
      resp_data <= '0;
      resp_bank_read <= 1'b0;
      resp_bank <= '0;
    end else begin
      resp_valid <= req_valid;
      resp_status <= req_valid ? status : STATUS_OK;
      resp_data <= req_valid ? read_value : '0;
      resp_bank_read <= req_valid & is_bank & ~req_write & ~req_busy;
      resp_bank <= req_address[7:6];
    end
  end

  // The bank's read data leave the macro in this cycle and pass one select
  // before the response register, which keeps the answer three cycles after
  // the request register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_status <= '0;
      cfg_out_data <= '0;
    end else begin
      cfg_out_valid <= resp_valid;
      cfg_out_status <= resp_status;
      cfg_out_data <= resp_bank_read ? bank_read_data[resp_bank] : resp_data;
    end
  end

endmodule
