// Adaptation partition: capture, correlation, update and coefficient load.
module adaptation
  import nlc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // TERMS FROM THE SLICES
  input  logic [3:0]   basis_in_valid,
  input  logic [255:0] basis_in_data,

  // RESIDUAL LINK
  input  logic         resid_in_valid,
  input  logic         resid_in_config,
  input  logic [127:0] resid_in_data,

  // REGISTER ACCESS
  input  logic         cfg_in_valid,
  input  logic         cfg_in_write,
  input  logic [8:0]   cfg_in_address,
  input  logic [15:0]  cfg_in_data,
  output logic         cfg_out_valid,
  output logic [3:0]   cfg_out_status,
  output logic [27:0]  cfg_out_data,

  // COEFFICIENT LOAD
  output logic         coef_out_valid,
  output logic [3:0]   coef_out_index,
  output logic [111:0] coef_out_data,
  output logic         coef_out_commit
);

  assign scan_out = '0;   // stitched in the layout

endmodule
