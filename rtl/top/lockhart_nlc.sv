// Lockhart-NLC top: band slices, adaptation partition, subtraction and links.
module lockhart_nlc
  import nlc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

  // BANDS FROM THE EQUALIZERS
  input  logic [3:0]   band_in_valid,
  input  logic [127:0] band_in_data,

  // CORRECTED BANDS TO THE RECOMBINER
  output logic [3:0]   corr_out_valid,
  output logic [127:0] corr_out_data,

  // RESIDUAL LINK
  input  logic         resid_in_valid,
  input  logic         resid_in_config,
  input  logic [127:0] resid_in_data,

  // STATUS STREAM
  output logic         status_out_valid,
  output logic [31:0]  status_out_data
);

  localparam int BANDS = 4;
  localparam int ANSWER_STAGES = 4;   // own answers wait from cycle p+3 to p+6

  // RESET
  logic reset_synchronized_n;
  logic partition_reset_n;   // rst_n of every partition
  logic local_reset_n;       // synchronous reset of the top's own registers

  sync_cell u_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (reset_synchronized_n)
  );

  always_ff @(posedge clk) begin
    partition_reset_n <= reset_synchronized_n;
  end

  always_ff @(posedge clk) begin
    local_reset_n <= partition_reset_n;
  end

  // PARTITION SIGNALS
  logic [BANDS-1:0]       estimate_valid;
  logic [BANDS-1:0][31:0] estimate_aligned;
  logic [BANDS-1:0][31:0] estimate_own;
  logic [BANDS-2:0][31:0] estimate_fold;
  logic [31:0]            unused_fold;   // band 3 has no band above it

  logic [BANDS-1:0]       basis_valid;
  logic [BANDS-1:0][63:0] basis_data;
  logic [BANDS-1:0]       basis_forward_valid;
  logic [BANDS-1:0][63:0] basis_forward_data;

  logic                   coef_valid;
  logic [3:0]             coef_index;
  logic [111:0]           coef_data;
  logic                   coef_commit;
  logic                   coef_forward_valid;
  logic [3:0]             coef_forward_index;
  logic [111:0]           coef_forward_data;
  logic                   coef_forward_commit;

  logic [BANDS-1:0]       deskew_write;
  logic [BANDS-1:0][4:0]  deskew_cycles;
  logic [BANDS-1:0]       deskew_half;
  logic [BANDS-1:0]       inband_enable;
  logic [BANDS-1:0]       fold_enable;

  logic                   adapt_request_valid;
  logic                   adapt_request_write;
  logic [8:0]             adapt_request_address;
  logic [15:0]            adapt_request_data;
  logic                   adapt_answer_valid;
  logic [3:0]             adapt_answer_status;
  logic [27:0]            adapt_answer_data;

  // BAND SLICES
  band_slice u_slice0 (
    .clk                  (clk),
    .rst_n                (partition_reset_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3:0]),
    .scan_out             (scan_out[3:0]),
    .band_in_valid        (band_in_valid[0]),
    .band_in_data         (band_in_data[31:0]),
    .cfg_in_deskew_write  (deskew_write[0]),
    .cfg_in_deskew_cycles (deskew_cycles[0]),
    .cfg_in_deskew_half   (deskew_half[0]),
    .cfg_in_inband_enable (inband_enable[0]),
    .cfg_in_fold_enable   (fold_enable[0]),
    .coef_in_valid        (coef_forward_valid),
    .coef_in_index        (coef_forward_index),
    .coef_in_data         (coef_forward_data[27:0]),
    .coef_in_commit       (coef_forward_commit),
    .est_out_valid        (estimate_valid[0]),
    .est_out_aligned      (estimate_aligned[0]),
    .est_out_own          (estimate_own[0]),
    .est_out_fold         (estimate_fold[0]),
    .basis_out_valid      (basis_valid[0]),
    .basis_out_data       (basis_data[0])
  );

  band_slice u_slice1 (
    .clk                  (clk),
    .rst_n                (partition_reset_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:4]),
    .scan_out             (scan_out[7:4]),
    .band_in_valid        (band_in_valid[1]),
    .band_in_data         (band_in_data[63:32]),
    .cfg_in_deskew_write  (deskew_write[1]),
    .cfg_in_deskew_cycles (deskew_cycles[1]),
    .cfg_in_deskew_half   (deskew_half[1]),
    .cfg_in_inband_enable (inband_enable[1]),
    .cfg_in_fold_enable   (fold_enable[1]),
    .coef_in_valid        (coef_forward_valid),
    .coef_in_index        (coef_forward_index),
    .coef_in_data         (coef_forward_data[55:28]),
    .coef_in_commit       (coef_forward_commit),
    .est_out_valid        (estimate_valid[1]),
    .est_out_aligned      (estimate_aligned[1]),
    .est_out_own          (estimate_own[1]),
    .est_out_fold         (estimate_fold[1]),
    .basis_out_valid      (basis_valid[1]),
    .basis_out_data       (basis_data[1])
  );

  band_slice u_slice2 (
    .clk                  (clk),
    .rst_n                (partition_reset_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8]),
    .band_in_valid        (band_in_valid[2]),
    .band_in_data         (band_in_data[95:64]),
    .cfg_in_deskew_write  (deskew_write[2]),
    .cfg_in_deskew_cycles (deskew_cycles[2]),
    .cfg_in_deskew_half   (deskew_half[2]),
    .cfg_in_inband_enable (inband_enable[2]),
    .cfg_in_fold_enable   (fold_enable[2]),
    .coef_in_valid        (coef_forward_valid),
    .coef_in_index        (coef_forward_index),
    .coef_in_data         (coef_forward_data[83:56]),
    .coef_in_commit       (coef_forward_commit),
    .est_out_valid        (estimate_valid[2]),
    .est_out_aligned      (estimate_aligned[2]),
    .est_out_own          (estimate_own[2]),
    .est_out_fold         (estimate_fold[2]),
    .basis_out_valid      (basis_valid[2]),
    .basis_out_data       (basis_data[2])
  );

  band_slice u_slice3 (
    .clk                  (clk),
    .rst_n                (partition_reset_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12]),
    .band_in_valid        (band_in_valid[3]),
    .band_in_data         (band_in_data[127:96]),
    .cfg_in_deskew_write  (deskew_write[3]),
    .cfg_in_deskew_cycles (deskew_cycles[3]),
    .cfg_in_deskew_half   (deskew_half[3]),
    .cfg_in_inband_enable (inband_enable[3]),
    .cfg_in_fold_enable   (fold_enable[3]),
    .coef_in_valid        (coef_forward_valid),
    .coef_in_index        (coef_forward_index),
    .coef_in_data         (coef_forward_data[111:84]),
    .coef_in_commit       (coef_forward_commit),
    .est_out_valid        (estimate_valid[3]),
    .est_out_aligned      (estimate_aligned[3]),
    .est_out_own          (estimate_own[3]),
    .est_out_fold         (unused_fold),
    .basis_out_valid      (basis_valid[3]),
    .basis_out_data       (basis_data[3])
  );

  // ADAPTATION PARTITION
  logic                   link_valid;
  logic                   link_config;
  logic [127:0]           link_data;

  adaptation u_adapt (
    .clk             (clk),
    .rst_n           (partition_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .basis_in_valid  (basis_forward_valid),
    .basis_in_data   (basis_forward_data),
    .resid_in_valid  (link_valid),
    .resid_in_config (link_config),
    .resid_in_data   (link_data),
    .cfg_in_valid    (adapt_request_valid),
    .cfg_in_write    (adapt_request_write),
    .cfg_in_address  (adapt_request_address),
    .cfg_in_data     (adapt_request_data),
    .cfg_out_valid   (adapt_answer_valid),
    .cfg_out_status  (adapt_answer_status),
    .cfg_out_data    (adapt_answer_data),
    .coef_out_valid  (coef_valid),
    .coef_out_index  (coef_index),
    .coef_out_data   (coef_data),
    .coef_out_commit (coef_commit)
  );

  // The top's own chains are stitched in the layout.
  logic [3:0] unused_scan_in;

  assign scan_out[23:20] = '0;
  assign unused_scan_in = scan_in[23:20];

  // BASIS AND COEFFICIENT BUSES
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      basis_forward_valid <= '0;
      basis_forward_data <= '0;
    end else begin
      basis_forward_valid <= basis_valid;
      basis_forward_data <= basis_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      coef_forward_valid <= 1'b0;
      coef_forward_index <= '0;
      coef_forward_data <= '0;
      coef_forward_commit <= 1'b0;
    end else begin
      coef_forward_valid <= coef_valid;
      coef_forward_index <= coef_index;
      coef_forward_data <= coef_data;
      coef_forward_commit <= coef_commit;
    end
  end

  // SUBTRACTION
  // The own estimate is taken off ahead of the subtraction register and the
  // fold estimate ahead of corr_out, so the wires from the slices and each
  // adder get a cycle of their own.
  logic [BANDS-1:0]            difference_valid;
  logic [BANDS-1:0][1:0][16:0] difference_next;
  logic [BANDS-1:0][1:0][16:0] difference;
  logic [BANDS-2:0][31:0]      fold_below;
  logic [BANDS-1:0][31:0]      corrected;
  logic [BANDS-1:0][1:0]       clamped;

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  for (genvar band = 0; band < BANDS; band++) begin : band_subtract
    for (genvar sample = 0; sample < 2; sample++) begin : sample_subtract
      logic signed [16:0] aligned;
      logic signed [16:0] own;
      logic signed [17:0] remainder;

      assign aligned = 17'(signed'(estimate_aligned[band][16*sample +: 16]));
      assign own = 17'(signed'(estimate_own[band][16*sample +: 16]));
      assign difference_next[band][sample] = aligned - own;

      if (band == 0) begin : no_fold
        assign remainder = 18'(signed'(difference[band][sample]));
      end else begin : fold
        assign remainder = 18'(signed'(difference[band][sample])) - 18'(signed'(fold_below[band-1][16*sample +: 16]));
      end

      assign corrected[band][16*sample +: 16] = difference_valid[band] ? saturate(remainder) : 16'h0000;
      assign clamped[band][sample] = remainder > 18'sd32767 || remainder < -18'sd32768;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      difference_valid <= '0;
      difference <= '0;
      fold_below <= '0;
    end else begin
      difference_valid <= estimate_valid;
      difference <= difference_next;
      fold_below <= estimate_fold;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      corr_out_valid <= '0;
      corr_out_data <= '0;
    end else begin
      corr_out_valid <= difference_valid;
      corr_out_data <= corrected;
    end
  end

  // CLIP COUNTERS
  // clip_flag[b] is high in the cycle in which band b's pair in corr_out is
  // valid and had either sample clamped; the count takes it one cycle later
  // and wraps.
  logic [BANDS-1:0]       clip_flag;
  logic [BANDS-1:0][15:0] clip_count;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      clip_flag <= '0;
    end else begin
      for (int band = 0; band < BANDS; band++) begin
        clip_flag[band] <= difference_valid[band] && (clamped[band] != 2'b00);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      clip_count <= '0;
    end else begin
      for (int band = 0; band < BANDS; band++) begin
        if (clip_flag[band]) begin
          clip_count[band] <= clip_count[band] + 16'd1;
        end
      end
    end
  end

  // RESIDUAL LINK INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      link_valid <= 1'b0;
      link_config <= 1'b0;
      link_data <= '0;
    end else begin
      link_valid <= resid_in_valid;
      link_config <= resid_in_config;
      link_data <= resid_in_data;
    end
  end

  // PACKET DECODE
  logic [3:0]  link_opcode;
  logic [11:0] link_address;
  logic        link_write;
  logic        link_known_opcode;
  logic        link_selects_adaptation;

  assign link_opcode = link_data[31:28];
  assign link_address = link_data[27:16];
  assign link_write = link_opcode == OP_WRITE;
  assign link_known_opcode = link_opcode == OP_WRITE || link_opcode == OP_READ;
  assign link_selects_adaptation = link_address[11:8] == 4'h1 || link_address[11:8] == 4'h4;

  logic        packet_valid;
  logic        packet_write;
  logic        packet_known_opcode;
  logic        packet_selects_id;
  logic        packet_selects_deskew;
  logic        packet_selects_enable;
  logic        packet_selects_clip;
  logic        packet_selects_adaptation;
  logic [1:0]  packet_band;
  logic [5:0]  packet_data;    // the widest writable top register field

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      packet_valid <= 1'b0;
      packet_write <= 1'b0;
      packet_known_opcode <= 1'b0;
      packet_selects_id <= 1'b0;
      packet_selects_deskew <= 1'b0;
      packet_selects_enable <= 1'b0;
      packet_selects_clip <= 1'b0;
      packet_selects_adaptation <= 1'b0;
      packet_band <= '0;
      packet_data <= '0;
    end else begin
      packet_valid <= link_config;
      packet_write <= link_write;
      packet_known_opcode <= link_known_opcode;
      packet_selects_id <= link_address == 12'h000;
      packet_selects_deskew <= link_address[11:2] == 10'h004;
      packet_selects_enable <= link_address[11:2] == 10'h008;
      packet_selects_clip <= link_address[11:2] == 10'h00c;
      packet_selects_adaptation <= link_selects_adaptation;
      packet_band <= link_address[1:0];
      packet_data <= link_data[5:0];
    end
  end

  // TOP REGISTER WRITES
  logic                  register_write;
  logic                  deskew_value_bad;
  logic [BANDS-1:0]      deskew_load;
  logic [BANDS-1:0]      enable_load;
  logic [BANDS-1:0]      deskew_clock;
  logic [BANDS-1:0]      enable_clock;

  assign register_write = packet_valid && packet_known_opcode && packet_write;
  assign deskew_value_bad = packet_data[4:0] == 5'd0;

  for (genvar band = 0; band < BANDS; band++) begin : band_registers
    assign deskew_load[band] = register_write && packet_selects_deskew && packet_band == 2'(band) && !deskew_value_bad;
    assign enable_load[band] = register_write && packet_selects_enable && packet_band == 2'(band);

    logic [4:0] cycles;
    logic       half;
    logic       inband;
    logic       fold;

    clock_gate u_deskew_gate (
      .clk         (clk),
      .enable      (deskew_load[band] || !local_reset_n),
      .test_enable (scan_en),
      .gated_clk   (deskew_clock[band])
    );

    always_ff @(posedge deskew_clock[band]) begin
      if (!local_reset_n) begin
        cycles <= 5'd1;
        half <= 1'b0;
      end else begin
        cycles <= packet_data[4:0];
        half <= packet_data[5];
      end
    end

    clock_gate u_enable_gate (
      .clk         (clk),
      .enable      (enable_load[band] || !local_reset_n),
      .test_enable (scan_en),
      .gated_clk   (enable_clock[band])
    );

    always_ff @(posedge enable_clock[band]) begin
      if (!local_reset_n) begin
        inband <= 1'b1;
      end else begin
        inband <= packet_data[0];
      end
    end

    // Band 3 has no fold destination, so its FOLD_EN is a constant zero.
    if (band == BANDS - 1) begin : fold_held_off
      assign fold = 1'b0;
    end else begin : fold_register
      always_ff @(posedge enable_clock[band]) begin
        if (!local_reset_n) begin
          fold <= 1'b1;
        end else begin
          fold <= packet_data[1];
        end
      end
    end

    assign deskew_cycles[band] = cycles;
    assign deskew_half[band] = half;
    assign inband_enable[band] = inband;
    assign fold_enable[band] = fold;
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      deskew_write <= '0;
    end else begin
      deskew_write <= deskew_load;
    end
  end

  // FORWARDING TO THE ADAPTATION PARTITION
  // This register loads from the link register, beside the decode register,
  // because the partition registers each request again at its port and the
  // answer must still reach status_out in p+8.
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      adapt_request_valid <= 1'b0;
      adapt_request_write <= 1'b0;
      adapt_request_address <= '0;
      adapt_request_data <= '0;
    end else begin
      adapt_request_valid <= link_config && link_known_opcode && link_selects_adaptation;
      adapt_request_write <= link_write;
      adapt_request_address <= {link_address[10], link_address[7:0]};
      adapt_request_data <= link_data[15:0];
    end
  end

  // OWN ANSWERS
  logic [2:0] own_status;     // status codes fit in three bits
  logic       own_identity;   // a read of ID, whose value is added at the end
  logic [15:0] own_value;    // the widest top register, CLIP_COUNT

  always_comb begin
    own_status = STATUS_OK[2:0];
    own_identity = 1'b0;
    own_value = '0;
    if (!packet_known_opcode) begin
      own_status = STATUS_UNKNOWN_OPCODE[2:0];
    end else if (packet_selects_id) begin
      if (packet_write) begin
        own_status = STATUS_READ_ONLY[2:0];
      end else begin
        own_identity = 1'b1;
      end
    end else if (packet_selects_deskew) begin
      if (packet_write && deskew_value_bad) begin
        own_status = STATUS_BAD_VALUE[2:0];
      end else if (!packet_write) begin
        own_value = {10'd0, deskew_half[packet_band], deskew_cycles[packet_band]};
      end
    end else if (packet_selects_enable) begin
      if (!packet_write) begin
        own_value = {14'd0, fold_enable[packet_band], inband_enable[packet_band]};
      end
    end else if (packet_selects_clip) begin
      if (packet_write) begin
        own_status = STATUS_READ_ONLY[2:0];
      end else begin
        own_value = clip_count[packet_band];
      end
    end else if (!packet_selects_adaptation) begin
      own_status = STATUS_UNKNOWN_ADDRESS[2:0];
    end
  end

  // ANSWER DELAY
  // Each packet holds one entry from cycle p+3 to p+6, so the top's own
  // answers and the adaptation's leave in request order. The upper ten bits
  // of a CLIP_COUNT answer travel in answer_count, beside the six bits of
  // release 1.0.1's answer_value, whose registers keep their names for the
  // layout ECO.
  logic [ANSWER_STAGES-1:0]       answer_valid;
  logic [ANSWER_STAGES-1:0]       answer_forwarded;
  logic [ANSWER_STAGES-1:0][2:0]  answer_status;
  logic [ANSWER_STAGES-1:0]       answer_identity;
  logic [ANSWER_STAGES-1:0][5:0]  answer_value;
  logic [ANSWER_STAGES-1:0][9:0]  answer_count;   // CLIP_COUNT[15:6]

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      answer_valid <= '0;
      answer_forwarded <= '0;
      answer_status <= '0;
      answer_identity <= '0;
      answer_value <= '0;
      answer_count <= '0;
    end else begin
      answer_valid <= {answer_valid[ANSWER_STAGES-2:0], packet_valid};
      answer_forwarded <= {answer_forwarded[ANSWER_STAGES-2:0], packet_known_opcode && packet_selects_adaptation};
      answer_status <= {answer_status[ANSWER_STAGES-2:0], own_status};
      answer_identity <= {answer_identity[ANSWER_STAGES-2:0], own_identity};
      answer_value <= {answer_value[ANSWER_STAGES-2:0], own_value[5:0]};
      answer_count <= {answer_count[ANSWER_STAGES-2:0], own_value[15:6]};
    end
  end

  // METAL REVISION
  logic [3:0] metal_revision_value;

  metal_revision #(
    .REVISION(METAL_REVISION)
  ) u_metal_revision (
    .revision(metal_revision_value)
  );

  // STATUS STREAM
  localparam int LAST = ANSWER_STAGES - 1;

  logic        response_valid;
  logic [31:0] response_word;
  logic [31:0] response_next;

  always_comb begin
    response_next = '0;
    if (answer_valid[LAST]) begin
      if (answer_forwarded[LAST]) begin
        if (adapt_answer_valid) begin
          response_next = {adapt_answer_status, adapt_answer_data};
        end
      end else if (answer_identity[LAST]) begin
        response_next = {1'b0, answer_status[LAST], metal_revision_value, ID_VALUE[23:0]};
      end else begin
        response_next = {1'b0, answer_status[LAST], 12'd0, answer_count[LAST], answer_value[LAST]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      response_valid <= 1'b0;
      response_word <= '0;
    end else begin
      response_valid <= answer_valid[LAST];
      response_word <= response_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      status_out_valid <= 1'b0;
      status_out_data <= '0;
    end else begin
      status_out_valid <= response_valid;
      status_out_data <= response_word;
    end
  end

endmodule
