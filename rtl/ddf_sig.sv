// Signature partition: header capture, profile masking and the signature and index hashes.
module ddf_sig
  import ddf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,            // synchronous, from the top's reset tree
  input  logic                   scan_en,
  input  logic [SIG_CHAINS-1:0]  scan_in,
  output logic [SIG_CHAINS-1:0]  scan_out,

  // HEADER INPUT
  input  logic                   hdr_valid,
  output logic                   hdr_ready,
  input  logic [BEAT_BITS-1:0]   hdr_data,
  input  logic [31:0]            hdr_desc,
  input  logic                   hdr_last,

  // ONE RESULT PER PACKET, in acceptance order
  output logic                   pkt_valid,
  output logic [1:0]             pkt_kind,         // 0 probe, 1 configuration for the top, 2 configuration done here, 3 misframed
  output logic [31:0]            pkt_desc,
  output logic [SIG_BITS-1:0]    pkt_sig,
  output logic [BANKS*INDEX_BITS-1:0] pkt_index,   // bank b's index in bits 8b+7:8b
  output logic [63:0]            pkt_data,         // configuration: beat 0 bits 63:0, or profile read data in 31:0
  output logic                   pkt_init_done,    // profile clear after reset has finished

  // CREDITS FROM THE TOP
  input  logic                   crd_grant,        // one credit each cycle it is high
  input  logic                   crd_resume        // the flush's clear has finished
);

endmodule
