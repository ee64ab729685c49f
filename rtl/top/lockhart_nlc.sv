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

endmodule
