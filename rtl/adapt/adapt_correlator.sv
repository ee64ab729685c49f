// Correlator: clamped samples, one lane per updated coefficient, and the update arithmetic.
module adapt_correlator
  import nlc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  // CAPTURED ROWS
  input  logic [255:0]                  basis_row,
  input  logic [127:0]                  resid_row,

  // PASS CONTROL
  input  logic                          pass_clear,
  input  logic                          sample_load,
  input  logic                          sample_half,
  input  logic                          product_load,
  input  logic                          accumulate,

  // UPDATE
  input  logic [5:0]                    mu_latched,
  input  logic                          update_read,        // in the read's bank cycle
  input  logic [INDEX_BITS-1:0]         update_read_index,
  input  logic [3:0][COEF_BITS-1:0]     bank_data,          // two cycles after the bank cycle
  input  logic [INDEX_BITS-1:0]         write_index,
  output logic [3:0][COEF_BITS-1:0]     write_data
);

  localparam int FOLD_FIRST = 2 * TAPS;
  localparam logic signed [15:0] SAMPLE_MIN = -16'sd32767;
  localparam logic signed [COEF_BITS:0] COEF_MAX = (COEF_BITS + 1)'(2 ** (COEF_BITS - 1) - 1);
  localparam logic signed [COEF_BITS:0] COEF_MIN = -(COEF_BITS + 1)'(2 ** (COEF_BITS - 1));

  function automatic logic signed [15:0] clamp_sample(input logic signed [15:0] value);
    return (value < SAMPLE_MIN) ? SAMPLE_MIN : value;
  endfunction

  // SAMPLES
  // term_q[b][t][k] holds term t of band b, k samples back. Reset and the
  // start of a pass clear them, so samples before the capture count as zero.
  logic                sample_clk;
  logic signed [15:0]  term_q [4][2][TAPS];
  logic signed [15:0]  resid_q [4];

  clock_gate u_sample_gate (
    .clk(clk),
    .enable(pass_clear | sample_load | ~reset_n),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (!reset_n || pass_clear) begin
      for (int band = 0; band < 4; band++) begin
        for (int term = 0; term < 2; term++) begin
          for (int tap = 0; tap < TAPS; tap++) begin
            term_q[band][term][tap] <= '0;
          end
        end
        resid_q[band] <= '0;
      end
    end else begin
      for (int band = 0; band < 4; band++) begin
        for (int term = 0; term < 2; term++) begin
          term_q[band][term][0] <= clamp_sample(basis_row[64*band + 32*term + 16*sample_half +: 16]);
          for (int tap = 1; tap < TAPS; tap++) begin
            term_q[band][term][tap] <= term_q[band][term][tap-1];
          end
        end
        resid_q[band] <= clamp_sample(resid_row[32*band + 16*sample_half +: 16]);
      end
    end
  end

  // UPDATE PIPELINE
  // The gradient of word j is selected in the read's bank cycle, shifted in
  // the next, and added to the registered old word in the one after.
  logic                           update_clk;
  logic                           select_valid_q;
  logic [INDEX_BITS-1:0]          select_index_q;
  logic                           shift_valid_q;
  logic [INDEX_BITS-1:0]          shift_index_q;
  logic signed [ACC_BITS-1:0]     selected_q [4];
  logic signed [ACC_BITS-1:0]     shifted_q [4];
  logic signed [ACC_BITS-1:0]     accumulator [4][SET_WORDS];
  logic signed [COEF_BITS-1:0]    sum [4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid_q <= 1'b0;
      select_index_q <= '0;
      shift_valid_q <= 1'b0;
      shift_index_q <= '0;
    end else begin
      select_valid_q <= update_read;
      select_index_q <= update_read_index;
      shift_valid_q <= select_valid_q;
      shift_index_q <= select_index_q;
    end
  end

  clock_gate u_update_gate (
    .clk(clk),
    .enable(update_read | select_valid_q | ~reset_n),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  for (genvar band = 0; band < 4; band++) begin : g_update
    logic signed [ACC_BITS-1:0]  gradient;
    logic signed [ACC_BITS:0]    total;
    logic [COEF_BITS-1:0]        word;

    always_comb begin
      gradient = '0;
      word = '0;
      for (int j = 0; j < SET_WORDS; j++) begin
        if (32'(update_read_index) == j) begin
          gradient = accumulator[band][j];
        end
        if (32'(write_index) == j) begin
          word = accumulator[band][j][COEF_BITS-1:0];
        end
      end
    end

    always_ff @(posedge update_clk) begin
      if (!reset_n) begin
        selected_q[band] <= '0;
        shifted_q[band] <= '0;
      end else begin
        selected_q[band] <= gradient;
        shifted_q[band] <= selected_q[band] >>> mu_latched;
      end
    end

    assign total = (ACC_BITS + 1)'(shifted_q[band]) + (ACC_BITS + 1)'($signed(bank_data[band]));

    always_comb begin
      if (total > (ACC_BITS + 1)'(COEF_MAX)) begin
        sum[band] = COEF_BITS'(COEF_MAX);
      end else if (total < (ACC_BITS + 1)'(COEF_MIN)) begin
        sum[band] = COEF_BITS'(COEF_MIN);
      end else begin
        sum[band] = COEF_BITS'(total);
      end
    end

    assign write_data[band] = word;
  end

  // LANES
  // Word j of band b is coefficient C[b][f][t][k] with j = 2 TAPS f + TAPS t + k,
  // and its lane multiplies term t of band b, k samples back, by the residual
  // of band b+f. Band 3 has no fold lanes.
  logic product_clk;
  logic accumulator_clk;

  clock_gate u_product_gate (
    .clk(clk),
    .enable(product_load | ~reset_n),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(pass_clear | accumulate | shift_valid_q | ~reset_n),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
  );

  for (genvar band = 0; band < 4; band++) begin : g_band
    for (genvar j = 0; j < SET_WORDS; j++) begin : g_word
      if (band == 3 && j >= FOLD_FIRST) begin : g_none
        assign accumulator[band][j] = '0;
      end else begin : g_lane
        localparam int FILTER = j / (2 * TAPS);
        localparam int TERM = (j / TAPS) % 2;
        localparam int TAP = j % TAPS;

        adapt_lane u_lane (
          .product_clk(product_clk),
          .accumulator_clk(accumulator_clk),
          .reset_n(reset_n),
          .term(term_q[band][TERM][TAP]),
          .residual(resid_q[band + FILTER]),
          .clear(pass_clear),
          .accumulate(accumulate),
          .load_sum(shift_valid_q && 32'(shift_index_q) == j),
          .sum(sum[band]),
          .accumulator(accumulator[band][j])
        );
      end
    end
  end

endmodule
