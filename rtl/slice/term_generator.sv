// Term generator: clamped square and cube of both samples of a pair, four stages.
module term_generator (
  input  logic             clk,
  input  logic             rst_n,          // local reset, synchronous
  input  logic [31:0]      aligned_data,
  input  logic [31:0]      delayed_data,   // the same pair two cycles later
  output logic [29:0]      square,         // {later, earlier}, never negative
  output logic [31:0]      cube            // {later, earlier}
);

  localparam logic signed [15:0] TERM_MAX = 16'sd32767;
  localparam logic signed [15:0] TERM_MIN = -16'sd32767;

  // Form each product as two partial products, by the upper and the lower byte of
  // the sample, and add them in the rounding stage that follows, because a whole
  // 16 x 16 multiply does not fit one cycle at the slow corner. The eight lowest
  // bits of a lower partial product never reach the rounded term and are dropped.
  localparam int UPPER_BITS = 23;
  localparam int LOWER_BITS = 24;

  for (genvar phase = 0; phase < 2; phase++) begin : g_sample

    // CLAMP AND SQUARE PRODUCT
    logic signed [15:0]           sample;
    logic                         minimum;
    logic signed [15:0]           clamped;
    logic signed [UPPER_BITS-1:0] square_upper;
    logic signed [LOWER_BITS-1:0] square_lower;
    logic                         minimum_q;
    logic signed [UPPER_BITS-1:0] square_upper_q;
    logic signed [LOWER_BITS-9:0] square_lower_q;

    assign sample = aligned_data[16*phase +: 16];
    assign minimum = (sample < TERM_MIN);
    assign clamped = minimum ? TERM_MIN : sample;
    assign square_upper = UPPER_BITS'(clamped) * UPPER_BITS'($signed(clamped[15:8]));
    assign square_lower = LOWER_BITS'(clamped) * LOWER_BITS'($signed({1'b0, clamped[7:0]}));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        minimum_q <= 1'b0;
        square_upper_q <= '0;
        square_lower_q <= '0;
      end else begin
        minimum_q <= minimum;
        square_upper_q <= square_upper;
        square_lower_q <= square_lower[LOWER_BITS-1:8];
      end
    end

    // SQUARE ROUNDING
    logic signed [16:0] square_shifted;
    logic        [14:0] square_rounded;
    logic               minimum_hold_q;
    logic        [14:0] square_q;

    assign square_shifted = 17'(((UPPER_BITS+1)'(square_upper_q) + (UPPER_BITS+1)'(square_lower_q) + (UPPER_BITS+1)'(64)) >>> 7);
    assign square_rounded = (square_shifted > 17'(TERM_MAX)) ? 15'h7fff : square_shifted[14:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        minimum_hold_q <= 1'b0;
        square_q <= '0;
      end else begin
        minimum_hold_q <= minimum_q;
        square_q <= square_rounded;
      end
    end

    // CUBE PRODUCT
    // The sample comes again from the aligned-pair delay line, and only its clamp flag is kept here.
    logic signed [15:0]            multiplier;
    logic signed [UPPER_BITS-1:0]  cube_upper;
    logic        [LOWER_BITS-2:0]  cube_lower;
    logic signed [UPPER_BITS-1:0]  cube_upper_q;
    logic        [LOWER_BITS-10:0] cube_lower_q;
    logic        [14:0]            square_hold_q;

    assign multiplier = {delayed_data[16*phase+1 +: 15], delayed_data[16*phase] | minimum_hold_q};
    assign cube_upper = UPPER_BITS'($signed({1'b0, square_q})) * UPPER_BITS'($signed(multiplier[15:8]));
    assign cube_lower = (LOWER_BITS-1)'(square_q) * (LOWER_BITS-1)'(multiplier[7:0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cube_upper_q <= '0;
        cube_lower_q <= '0;
        square_hold_q <= '0;
      end else begin
        cube_upper_q <= cube_upper;
        cube_lower_q <= cube_lower[LOWER_BITS-2:8];
        square_hold_q <= square_q;
      end
    end

    // CUBE ROUNDING
    logic signed [16:0] cube_shifted;
    logic signed [15:0] cube_rounded;
    logic signed [15:0] cube_q;
    logic        [14:0] square_out_q;

    assign cube_shifted = 17'(((UPPER_BITS+1)'(cube_upper_q) + (UPPER_BITS+1)'($signed({1'b0, cube_lower_q})) + (UPPER_BITS+1)'(64)) >>> 7);

    always_comb begin
      if (cube_shifted > 17'(TERM_MAX)) begin
        cube_rounded = TERM_MAX;
      end else if (cube_shifted < 17'(TERM_MIN)) begin
        cube_rounded = TERM_MIN;
      end else begin
        cube_rounded = cube_shifted[15:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cube_q <= '0;
        square_out_q <= '0;
      end else begin
        cube_q <= cube_rounded;
        square_out_q <= square_hold_q;
      end
    end

    assign square[15*phase +: 15] = square_out_q;
    assign cube[16*phase +: 16] = cube_q;

  end

endmodule
