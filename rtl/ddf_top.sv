// Duplicate-packet filter for one 400G pipe.
module ddf_top
  import ddf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   tb_clk,
  input  logic                   tb_rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // HEADER INPUT
  input  logic                   hdr_valid,
  output logic                   hdr_ready,
  input  logic [BEAT_BITS-1:0]   hdr_data,
  input  logic [31:0]            hdr_desc,
  input  logic                   hdr_last,

  // VERDICT OUTPUT
  output logic                   vrd_valid,
  input  logic                   vrd_ready,
  output logic [31:0]            vrd_data
);

endmodule
