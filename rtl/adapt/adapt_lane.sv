// Correlator lane: one term times one residual, summed over the pass.
module adapt_lane
  import nlc_pkg::*;
(
  input  logic                        product_clk,
  input  logic                        accumulator_clk,
  input  logic                        reset_n,
  input  logic signed [15:0]          term,
  input  logic signed [15:0]          residual,
  input  logic                        clear,
  input  logic                        accumulate,
  input  logic                        load_sum,
  input  logic signed [COEF_BITS-1:0] sum,
  output logic signed [ACC_BITS-1:0]  accumulator
);

  // PRODUCT
  // A full 16x16 product does not fit one cycle at the slow corner, so the
  // product is registered as two 16x8 parts: the low residual byte taken
  // unsigned and the high byte signed. The accumulator adds both.
  logic signed [23:0] low_q;
  logic signed [23:0] high_q;
  logic signed [ACC_BITS-1:0] low_extended;
  logic signed [ACC_BITS-1:0] high_extended;

  always_ff @(posedge product_clk) begin
    if (!reset_n) begin
      low_q <= '0;
      high_q <= '0;
    end else begin
      low_q <= term * $signed({1'b0, residual[7:0]});
      high_q <= term * $signed(residual[15:8]);
    end
  end

  assign low_extended = {{(ACC_BITS - 24){low_q[23]}}, low_q};
  assign high_extended = {{(ACC_BITS - 32){high_q[23]}}, high_q, 8'd0};

  // ACCUMULATOR

  // The update stores its clamped sum in place of the gradient it used.
  always_ff @(posedge accumulator_clk) begin
    if (!reset_n || clear) begin
      accumulator <= '0;
    end else if (load_sum) begin
      accumulator <= {{(ACC_BITS - COEF_BITS){sum[COEF_BITS-1]}}, sum};
    end else if (accumulate) begin
      accumulator <= accumulator + high_extended + low_extended;
    end
  end

endmodule
