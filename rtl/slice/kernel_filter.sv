// Kernel filter: polyphase multiply and sum over taps and terms, two samples per cycle.
module kernel_filter
  import nlc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,          // local reset, synchronous
  input  logic                                   scan_en,
  input  logic                                   enable,         // for the pair in the multiply
  input  logic [2*TAPS-1:0][COEF_BITS-1:0]       coef,           // word TAPS*term + tap
  input  logic [2*(TAPS/2)+1:0][SAMPLE_BITS-1:0] square_window,  // oldest sample first
  input  logic [2*(TAPS/2)+1:0][SAMPLE_BITS-1:0] cube_window,
  output logic [31:0]                            estimate        // {later, earlier}
);

  localparam int WINDOW = 2 * (TAPS / 2) + 2;
  localparam int SPLIT = 14;
  localparam int PART_BITS = SAMPLE_BITS + COEF_BITS - SPLIT;
  localparam int PRODUCT_BITS = COEF_BITS + SAMPLE_BITS - 1;   // terms never reach -32768
  localparam int SUM_BITS = PRODUCT_BITS + $clog2(2 * TAPS);
  localparam int QUOTIENT_BITS = SUM_BITS - COEF_FRACTION;

  // ENABLES ALONG THE PIPELINE
  // These stay on the free clock, so a disabled filter still clears its estimate.
  logic enable_product_q;
  logic enable_sum_q;
  logic enable_saturate_q;
  logic enable_hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_product_q <= 1'b0;
      enable_sum_q <= 1'b0;
      enable_saturate_q <= 1'b0;
      enable_hold_q <= 1'b0;
    end else begin
      enable_product_q <= enable;
      enable_sum_q <= enable_product_q;
      enable_saturate_q <= enable_sum_q;
      enable_hold_q <= enable_saturate_q;
    end
  end

  // CLOCK GATE
  // The gate stays open in reset so that the synchronous reset reaches the gated registers.
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = enable | enable_product_q | enable_sum_q | enable_saturate_q | !rst_n;

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  for (genvar phase = 0; phase < 2; phase++) begin : g_phase

    // COEFFICIENT MULTIPLY
    // Split each coefficient into a signed upper and an unsigned lower part and add
    // the two partial products in the next stage, because a whole 28 x 16 multiply
    // does not fit one cycle at the slow corner.
    logic [1:0][TAPS-1:0][PART_BITS-1:0] upper_q;
    logic [1:0][TAPS-1:0][PART_BITS-1:0] lower_q;

    for (genvar term = 0; term < 2; term++) begin : g_term
      for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
        logic signed [COEF_BITS-1:0]   coefficient;
        logic signed [SAMPLE_BITS-1:0] sample;
        logic signed [PART_BITS-1:0]   upper;
        logic signed [PART_BITS-1:0]   lower;

        assign coefficient = coef[TAPS*term + tap];
        assign sample = (term == 0) ? square_window[WINDOW-2+phase-tap] : cube_window[WINDOW-2+phase-tap];
        assign upper = PART_BITS'($signed(coefficient[COEF_BITS-1:SPLIT])) * PART_BITS'(sample);
        assign lower = PART_BITS'($signed({1'b0, coefficient[SPLIT-1:0]})) * PART_BITS'(sample);

        always_ff @(posedge gated_clk) begin
          if (!rst_n) begin
            upper_q[term][tap] <= '0;
            lower_q[term][tap] <= '0;
          end else begin
            upper_q[term][tap] <= upper;
            lower_q[term][tap] <= lower;
          end
        end
      end
    end

    // SUM OVER TAPS AND TERMS
    // The rounding constant joins the sum, so only the quotient bits are kept.
    logic signed [SUM_BITS-1:0]      total;
    logic signed [QUOTIENT_BITS-1:0] quotient_q;

    always_comb begin
      total = SUM_BITS'(1) <<< (COEF_FRACTION - 1);
      for (int term = 0; term < 2; term++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          total = total + (SUM_BITS'($signed(upper_q[term][tap])) <<< SPLIT);
          total = total + SUM_BITS'($signed(lower_q[term][tap]));
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        quotient_q <= '0;
      end else begin
        quotient_q <= total[SUM_BITS-1:COEF_FRACTION];
      end
    end

    // SATURATION
    logic signed [15:0] saturated;
    logic signed [15:0] saturated_q;
    logic signed [15:0] held_q;
    logic signed [15:0] estimate_q;

    always_comb begin
      if (quotient_q > QUOTIENT_BITS'(32767)) begin
        saturated = 16'sd32767;
      end else if (quotient_q < -QUOTIENT_BITS'(32768)) begin
        saturated = -16'sd32768;
      end else begin
        saturated = quotient_q[15:0];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        saturated_q <= '0;
        held_q <= '0;
      end else begin
        saturated_q <= saturated;
        held_q <= saturated_q;
      end
    end

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
      if (!rst_n || !enable_hold_q) begin
        estimate_q <= '0;
      end else begin
        estimate_q <= held_q;
      end
    end

    assign estimate[16*phase +: 16] = estimate_q;

  end

endmodule
