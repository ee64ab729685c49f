// Shadow and active coefficient sets of one band, loaded word by word and swapped on commit.
module coef_registers
  import nlc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,        // local reset, synchronous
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
  // An index past the set is dropped.
  logic [SET_WORDS-1:0][COEF_BITS-1:0] shadow_q;
  logic [SET_WORDS-1:0][COEF_BITS-1:0] active_q;

  for (genvar word = 0; word < SET_WORDS; word++) begin : g_word
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shadow_q[word] <= '0;
        active_q[word] <= '0;
      end else begin
        if (valid_q && index_q == INDEX_BITS'(word)) begin
          shadow_q[word] <= data_q;
        end
        if (commit_q) begin
          active_q[word] <= shadow_q[word];
        end
      end
    end
  end

  assign active = active_q;

endmodule
