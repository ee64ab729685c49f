// Adaptation sequence: initialization, capture, correlate pass, update and load.
module adapt_sequencer
  import nlc_pkg::*;
#(
  parameter int RANGE_BITS = 3
) (
  input  logic                   clk,
  input  logic                   reset_n,

  // REQUESTS ON THEIR WAY TO THE BANKS
  input  logic                   request_valid,
  input  logic                   request_write,
  input  logic [8:0]             request_address,

  // REGISTERS AND THEIR EVENTS
  input  logic                   continuous,
  input  logic [RANGE_BITS-1:0]  active_range,
  input  logic [5:0]             mu_shift,
  input  logic                   start_accept,
  input  logic                   stop_request,
  input  logic                   range_write,
  input  logic                   host_write_active,
  output logic [2:0]             state,
  output logic                   init_done,
  output logic [15:0]            discard_count,
  output logic [15:0]            drop_count,
  output logic [15:0]            update_count,

  // CAPTURE
  output logic                   capture_begin,
  output logic                   capture_abort,
  input  logic                   window_done,
  input  logic                   window_discard,

  // CORRELATE PASS
  output logic                   pass_read,
  output logic [7:0]             pass_address,
  output logic                   row_load,
  output logic                   pass_clear,
  output logic                   sample_load,
  output logic                   sample_half,
  output logic                   product_load,
  output logic                   accumulate,
  output logic [5:0]             mu_latched,

  // COEFFICIENT BANKS
  output logic                   host_access,
  output logic                   op_valid,
  output logic                   op_write,
  output logic [5:0]             op_word,
  output logic [3:0]             op_mask,
  output logic                   op_update_read,
  output logic                   op_update_write,
  output logic                   op_load_read,
  output logic [INDEX_BITS-1:0]  op_index,
  output logic                   coef_out_commit
);

  localparam int WORD_BITS = 6;
  localparam int STEP_BITS = 5;
  localparam int FOLD_FIRST = 2 * TAPS;   // first fold word of a set

  logic [2:0]              state_q;
  logic                    init_done_q;
  logic [5:0]              init_count_q;
  logic                    seq_active_q;
  logic                    repeat_q;
  logic                    pending_q;
  logic                    drop_q;
  logic [RANGE_BITS-1:0]   range_latched_q;
  logic [5:0]              mu_latched_q;
  logic                    pass_active_q;
  logic [9:0]              pass_count_q;
  logic [STEP_BITS-1:0]    update_step_q;
  logic [INDEX_BITS:0]     load_step_q;
  logic [2:0]              commit_pipe_q;
  logic                    commit_q;
  logic [3:0]              settle_q;            // cycles after a commit
  logic [3:0][SET_WORDS-1:0] kill_q;
  logic [15:0]             discard_count_q;
  logic [15:0]             drop_count_q;
  logic [15:0]             update_count_q;

  // STATE DECODE
  logic in_init;
  logic in_capture;
  logic in_correlate;
  logic in_update;
  logic in_load;

  assign in_init = (state_q == STATE_INIT);
  assign in_capture = (state_q == STATE_CAPTURE);
  assign in_correlate = (state_q == STATE_CORRELATE);
  assign in_update = (state_q == STATE_UPDATE);
  assign in_load = (state_q == STATE_LOAD);

  // HOST CYCLES
  // An accepted coefficient access takes the next bank cycle on all four
  // banks, and the sequence holds for exactly that cycle.
  logic go;
  logic load_trigger;

  assign host_access = request_valid & request_address[8] & init_done_q;
  assign go = ~host_access;
  assign load_trigger = range_write | host_write_active;

  // SETTLE
  // The state stays in load for four cycles after a commit. The new set reaches
  // the multiply in C+3 and that pair's terms reach basis_in in C+5, so no
  // captured row or its residual is ever made with the previous set.
  logic settled;

  assign settled = settle_q[3];

  // CAPTURE ATTEMPTS
  logic repeat_now;
  logic retry;
  logic sequence_begin;
  logic pass_begin;

  assign repeat_now = settled & seq_active_q & continuous & ~stop_request & ~load_trigger;
  assign retry = in_capture & window_done & window_discard & ~stop_request;
  assign sequence_begin = start_accept | (repeat_q & ~stop_request);
  assign capture_begin = sequence_begin | retry;
  assign capture_abort = in_capture & stop_request;
  assign pass_begin = in_capture & window_done & ~window_discard & ~stop_request;

  // CORRELATE PASS
  // Count k is 0 in the verdict cycle. Row i is read at k = 2i, registered
  // at k = 2i+2, and sample n is selected at k = n+3, multiplied at n+4 and
  // accumulated at n+5. Samples and accumulators clear at k = 1, away from
  // the verdict, whose STOP decode would otherwise reach every lane.
  logic [9:0] pass_count;
  logic       pass_end;

  assign pass_count = pass_begin ? 10'd0 : pass_count_q;
  assign pass_read = pass_begin | (pass_active_q & ~pass_count[0] & (pass_count <= 10'd510));
  assign pass_address = pass_count[8:1];
  assign row_load = pass_active_q & ~pass_count[0] & (pass_count >= 10'd2) & (pass_count <= 10'd512);
  assign pass_clear = pass_active_q & (pass_count == 10'd1);
  assign sample_load = pass_active_q & (pass_count >= 10'd3) & (pass_count <= 10'd514);
  assign sample_half = ~pass_count[0];
  assign product_load = pass_active_q & (pass_count >= 10'd4) & (pass_count <= 10'd515);
  assign accumulate = pass_active_q & (pass_count >= 10'd5) & (pass_count <= 10'd516);
  assign pass_end = pass_active_q & (pass_count == 10'd515);

  // UPDATE STEPS
  // Steps 0 to SW-1 read word j of the latched range in all four banks, and
  // steps SW to 2SW-1 write word j back.
  logic [WORD_BITS-1:0]  update_base;
  logic                  update_reading;
  logic [INDEX_BITS-1:0] update_index;
  logic                  update_drop;
  logic                  update_issue;
  logic                  update_last;
  logic [3:0]            write_mask;

  assign update_base = WORD_BITS'(range_latched_q) * WORD_BITS'(SET_WORDS);
  assign update_reading = (32'(update_step_q) < SET_WORDS);
  assign update_index = update_reading ? INDEX_BITS'(update_step_q) : INDEX_BITS'(32'(update_step_q) - SET_WORDS);
  assign update_drop = in_update & go & (32'(update_step_q) == SET_WORDS) & (drop_q | range_write);
  assign update_issue = in_update & go & ~update_drop;
  assign update_last = update_issue & (32'(update_step_q) == 2 * SET_WORDS - 1);

  always_comb begin
    write_mask = '0;
    for (int band = 0; band < 4; band++) begin
      for (int j = 0; j < SET_WORDS; j++) begin
        if (32'(update_index) == j && !(band == 3 && j >= FOLD_FIRST)) begin
          write_mask[band] = ~kill_q[band][j];
        end
      end
    end
  end

  // HOST WRITES BETWEEN AN UPDATE'S READ AND WRITE
  logic [WORD_BITS-1:0] host_offset;
  logic                 host_in_update;

  assign host_offset = request_address[WORD_BITS-1:0] - update_base;
  assign host_in_update = in_update & host_access & request_write & (32'(host_offset) < SET_WORDS);

  // LOAD STEPS
  logic [WORD_BITS-1:0] load_base;
  logic                 load_restart;
  logic                 load_issue;
  logic                 load_last;

  assign load_base = WORD_BITS'(active_range) * WORD_BITS'(SET_WORDS);
  assign load_restart = in_load & load_trigger;
  assign load_issue = in_load & go & ~load_restart & (32'(load_step_q) < SET_WORDS);
  assign load_last = load_issue & (32'(load_step_q) == SET_WORDS - 1);

  // BANK OPERATION
  assign op_valid = in_init | update_issue | load_issue;
  assign op_write = in_init | (in_update & ~update_reading);
  assign op_update_read = in_update & update_reading;
  assign op_update_write = in_update & ~update_reading;
  assign op_load_read = in_load;
  assign op_index = in_update ? update_index : INDEX_BITS'(load_step_q);
  assign op_mask = op_update_write ? write_mask : 4'b1111;

  always_comb begin
    if (in_init) begin
      op_word = init_count_q;
    end else if (in_update) begin
      op_word = update_base + WORD_BITS'(update_index);
    end else begin
      op_word = load_base + WORD_BITS'(load_step_q);
    end
  end

  // NEXT STATE
  logic [2:0] state_next;
  logic       load_entry;

  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_INIT: begin
        if (init_count_q == 6'd63) begin
          state_next = STATE_LOAD;
        end
      end
      STATE_IDLE: begin
        if (start_accept) begin
          state_next = STATE_CAPTURE;
        end else if (load_trigger) begin
          state_next = STATE_LOAD;
        end
      end
      STATE_CAPTURE: begin
        if (stop_request) begin
          state_next = (pending_q | load_trigger) ? STATE_LOAD : STATE_IDLE;
        end else if (pass_begin) begin
          state_next = STATE_CORRELATE;
        end
      end
      STATE_CORRELATE: begin
        if (pass_end) begin
          state_next = STATE_UPDATE;
        end
      end
      STATE_UPDATE: begin
        if (update_drop || update_last) begin
          state_next = STATE_LOAD;
        end
      end
      STATE_LOAD: begin
        if (settled) begin
          if (repeat_now) begin
            state_next = STATE_CAPTURE;
          end else if (load_trigger) begin
            state_next = STATE_LOAD;
          end else begin
            state_next = STATE_IDLE;
          end
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  assign load_entry = (state_next == STATE_LOAD) & ~in_load;

  // SEQUENCE REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= STATE_INIT;
      init_done_q <= 1'b0;
      init_count_q <= '0;
      seq_active_q <= 1'b0;
      repeat_q <= 1'b0;
      pending_q <= 1'b0;
      drop_q <= 1'b0;
      range_latched_q <= '0;
      mu_latched_q <= '0;
      pass_active_q <= 1'b0;
      pass_count_q <= '0;
      update_step_q <= '0;
      load_step_q <= '0;
      commit_pipe_q <= '0;
      commit_q <= 1'b0;
      settle_q <= '0;
      kill_q <= '0;
    end else begin
      state_q <= state_next;

      if (in_init) begin
        init_count_q <= init_count_q + 6'd1;
      end

      if (start_accept) begin
        seq_active_q <= 1'b1;
      end else if (stop_request || (settled && !repeat_now && !load_trigger)) begin
        seq_active_q <= 1'b0;
      end
      repeat_q <= repeat_now;

      if (load_entry) begin
        pending_q <= 1'b0;
      end else if (load_trigger && (in_capture || in_correlate || in_update)) begin
        pending_q <= 1'b1;
      end

      if (sequence_begin) begin
        drop_q <= range_write;
        range_latched_q <= active_range;
      end else begin
        drop_q <= drop_q | range_write;
      end

      if (pass_begin) begin
        pass_active_q <= 1'b1;
      end else if (pass_active_q && pass_count_q == 10'd516) begin
        pass_active_q <= 1'b0;
      end
      if (pass_begin || pass_active_q) begin
        pass_count_q <= pass_count + 10'd1;
      end

      if (pass_end) begin
        mu_latched_q <= mu_shift;
        update_step_q <= '0;
        kill_q <= '0;
      end else begin
        if (update_issue) begin
          update_step_q <= update_step_q + STEP_BITS'(1);
        end
        for (int band = 0; band < 4; band++) begin
          for (int j = 0; j < SET_WORDS; j++) begin
            if (host_in_update && request_address[7:6] == 2'(band) && 32'(host_offset) == j
                && 32'(update_step_q) > j && 32'(update_step_q) <= SET_WORDS + j) begin
              kill_q[band][j] <= 1'b1;
            end
          end
        end
      end

      if (load_entry || load_restart) begin
        load_step_q <= '0;
      end else if (load_issue) begin
        load_step_q <= load_step_q + 1'b1;
      end

      commit_pipe_q[0] <= load_last;
      commit_pipe_q[1] <= commit_pipe_q[0] & ~load_restart;
      commit_pipe_q[2] <= commit_pipe_q[1] & ~load_restart;
      commit_q <= commit_pipe_q[2] & ~load_restart;
      settle_q <= {settle_q[2:0], commit_q} & {4{~load_restart}};
      init_done_q <= init_done_q | (commit_pipe_q[2] & ~load_restart);
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      discard_count_q <= '0;
      drop_count_q <= '0;
      update_count_q <= '0;
    end else begin
      if (retry) begin
        discard_count_q <= discard_count_q + 16'd1;
      end
      if (update_drop) begin
        drop_count_q <= drop_count_q + 16'd1;
      end
      if (update_last) begin
        update_count_q <= update_count_q + 16'd1;
      end
    end
  end

  assign state = state_q;
  assign init_done = init_done_q;
  assign discard_count = discard_count_q;
  assign drop_count = drop_count_q;
  assign update_count = update_count_q;
  assign mu_latched = mu_latched_q;
  assign coef_out_commit = commit_q;

endmodule
