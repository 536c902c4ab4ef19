// Verdict FIFO, output registers and credit return.
module ddf_verdict_fifo
  import ddf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [31:0] push_word,
  input  logic        credits_start,   // both clears have finished: grant the first CREDITS credits
  output logic        crd_grant,       // to ddf_sig
  output logic        vrd_valid,
  input  logic        vrd_ready,
  output logic [31:0] vrd_data
);

endmodule
