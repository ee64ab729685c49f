// Shadow and active coefficient sets of one band, loaded word by word and swapped on commit.
module coef_registers
  import nlc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,        // local reset, synchronous
  input  logic                                  scan_en,
  input  logic                                  coef_valid,
  input  logic [INDEX_BITS-1:0]                 coef_index,
  input  logic [COEF_BITS-1:0]                  coef_data,
  input  logic                                  coef_commit,
  output logic [SET_WORDS-1:0][COEF_BITS-1:0]   active
);

  // INPUT REGISTER
  logic                  valid_q;
  logic [INDEX_BITS-1:0] index_q;
  logic [COEF_BITS-1:0]  data_q;
  logic                  commit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      index_q <= '0;
      data_q <= '0;
      commit_q <= 1'b0;
    end else begin
      valid_q <= coef_valid;
      index_q <= coef_index;
      data_q <= coef_data;
      commit_q <= coef_commit;
    end
  end

  // SHADOW AND ACTIVE SETS
  // A set word changes only on its load, and the active set only on a
  // commit, so each is clocked only then and in reset. An index past the
  // set opens no gate and is dropped.
  logic [SET_WORDS-1:0][COEF_BITS-1:0] shadow_q;
  logic [SET_WORDS-1:0][COEF_BITS-1:0] active_q;
  logic [SET_WORDS-1:0]                shadow_clk;
  logic                                active_clk;

  clock_gate u_active_gate (
    .clk(clk),
    .enable(commit_q | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  for (genvar word = 0; word < SET_WORDS; word++) begin : g_word
    clock_gate u_shadow_gate (
      .clk(clk),
      .enable((valid_q && index_q == INDEX_BITS'(word)) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(shadow_clk[word])
    );

    always_ff @(posedge shadow_clk[word]) begin
      if (!rst_n) begin
        shadow_q[word] <= '0;
      end else begin
        shadow_q[word] <= data_q;
      end
    end

    always_ff @(posedge active_clk) begin
      if (!rst_n) begin
        active_q[word] <= '0;
      end else begin
        active_q[word] <= shadow_q[word];
      end
    end
  end

  assign active = active_q;

endmodule
