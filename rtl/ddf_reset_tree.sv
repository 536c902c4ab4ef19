// Core reset synchronizer and distribution to every level.
module ddf_reset_tree
  import ddf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,        // asynchronous pin
  output logic             rst_sig_n,    // stage 1, to ddf_sig's rst_n
  output logic [BANKS-1:0] rst_bank_n,   // stage 1, to each ddf_bank's rst_n
  output logic             rst_core_n    // stage 3, the top's own logic
);

endmodule
