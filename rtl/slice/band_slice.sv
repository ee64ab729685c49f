// Band slice: deskew, terms, in-band and fold kernel filters.
module band_slice
  import nlc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // BAND INPUT
  input  logic        band_in_valid,
  input  logic [31:0] band_in_data,

  // CONFIGURATION
  input  logic        cfg_in_deskew_write,
  input  logic [4:0]  cfg_in_deskew_cycles,
  input  logic        cfg_in_deskew_half,
  input  logic        cfg_in_inband_enable,
  input  logic        cfg_in_fold_enable,

  // COEFFICIENT LOAD
  input  logic        coef_in_valid,
  input  logic [3:0]  coef_in_index,
  input  logic [27:0] coef_in_data,
  input  logic        coef_in_commit,

  // ESTIMATES TO THE TOP
  output logic        est_out_valid,
  output logic [31:0] est_out_aligned,
  output logic [31:0] est_out_own,
  output logic [31:0] est_out_fold,

  // TERMS TO THE ADAPTATION PARTITION
  output logic        basis_out_valid,
  output logic [63:0] basis_out_data
);

  // LOCAL RESET
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // DESKEW LINE
  logic        aligned_valid;
  logic [31:0] aligned_data;

  deskew_line u_deskew (
    .clk(clk),
    .rst_n(rst_local_n),
    .in_valid(band_in_valid),
    .in_data(band_in_data),
    .deskew_write(cfg_in_deskew_write),
    .deskew_cycles(cfg_in_deskew_cycles),
    .deskew_half(cfg_in_deskew_half),
    .aligned_valid(aligned_valid),
    .aligned_data(aligned_data)
  );

  // ALIGNED PAIR TO THE OUTPUTS
  // Stage 1 feeds the cube product, stage 4 lines up with the terms and stage 8
  // with the estimates.
  localparam int ALIGN_STAGES = 9;

  logic [ALIGN_STAGES-1:0]        align_valid_q;
  logic [ALIGN_STAGES-1:0][31:0]  align_data_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      align_valid_q <= '0;
      align_data_q <= '0;
    end else begin
      align_valid_q <= {align_valid_q[ALIGN_STAGES-2:0], aligned_valid};
      align_data_q <= {align_data_q[ALIGN_STAGES-2:0], aligned_data};
    end
  end

  assign basis_out_valid = align_valid_q[4];
  assign est_out_valid = align_valid_q[ALIGN_STAGES-1];
  assign est_out_aligned = align_data_q[ALIGN_STAGES-1];

  // TERMS
  logic [29:0] square;
  logic [31:0] cube;

  term_generator u_terms (
    .clk(clk),
    .rst_n(rst_local_n),
    .aligned_data(aligned_data),
    .delayed_data(align_data_q[1]),
    .square(square),
    .cube(cube)
  );

  // BASIS REGISTER
  // It also holds the previous pair for the filters' older taps. Squares are
  // never negative and are carried without their sign bit.
  logic [29:0] basis_square_q;
  logic [31:0] basis_cube_q;
  logic [63:0] basis;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      basis_square_q <= '0;
      basis_cube_q <= '0;
    end else begin
      basis_square_q <= square;
      basis_cube_q <= cube;
    end
  end

  assign basis = {basis_cube_q, 1'b0, basis_square_q[29:15], 1'b0, basis_square_q[14:0]};
  assign basis_out_data = basis;

  // TERM WINDOWS
  // Pairs older than the basis register are kept only where three or more taps need them.
  localparam int HISTORY = TAPS / 2;
  localparam int WINDOW = 2 * HISTORY + 2;

  logic [HISTORY:0][63:0]              history;
  logic [WINDOW-1:0][SAMPLE_BITS-1:0] square_window;
  logic [WINDOW-1:0][SAMPLE_BITS-1:0] cube_window;

  assign history[0] = {cube, 1'b0, square[29:15], 1'b0, square[14:0]};

  for (genvar pair = 1; pair <= HISTORY; pair++) begin : g_history
    if (pair == 1) begin : g_basis
      assign history[pair] = basis;
    end else begin : g_older
      logic [63:0] older_q;

      always_ff @(posedge clk) begin
        if (!rst_local_n) begin
          older_q <= '0;
        end else begin
          older_q <= history[pair-1];
        end
      end

      assign history[pair] = older_q;
    end
  end

  for (genvar pair = 0; pair <= HISTORY; pair++) begin : g_window
    assign square_window[WINDOW-2-2*pair] = history[pair][15:0];
    assign square_window[WINDOW-1-2*pair] = history[pair][31:16];
    assign cube_window[WINDOW-2-2*pair] = history[pair][47:32];
    assign cube_window[WINDOW-1-2*pair] = history[pair][63:48];
  end

  // ENABLES AND COEFFICIENTS
  logic inband_enable_q;
  logic fold_enable_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      inband_enable_q <= 1'b0;
      fold_enable_q <= 1'b0;
    end else begin
      inband_enable_q <= cfg_in_inband_enable;
      fold_enable_q <= cfg_in_fold_enable;
    end
  end

  logic [SET_WORDS-1:0][COEF_BITS-1:0] active;

  coef_registers u_coef (
    .clk(clk),
    .rst_n(rst_local_n),
    .scan_en(scan_en),
    .coef_valid(coef_in_valid),
    .coef_index(coef_in_index),
    .coef_data(coef_in_data),
    .coef_commit(coef_in_commit),
    .active(active)
  );

  // KERNEL FILTERS
  kernel_filter u_inband (
    .clk(clk),
    .rst_n(rst_local_n),
    .scan_en(scan_en),
    .enable(inband_enable_q),
    .coef(active[2*TAPS-1:0]),
    .square_window(square_window),
    .cube_window(cube_window),
    .estimate(est_out_own)
  );

  kernel_filter u_fold (
    .clk(clk),
    .rst_n(rst_local_n),
    .scan_en(scan_en),
    .enable(fold_enable_q),
    .coef(active[4*TAPS-1:2*TAPS]),
    .square_window(square_window),
    .cube_window(cube_window),
    .estimate(est_out_fold)
  );

  // SCAN
  // Chains are stitched in the layout, so the inputs are unread here.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

endmodule
