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

  assign scan_out = '0;   // stitched in the layout

endmodule
