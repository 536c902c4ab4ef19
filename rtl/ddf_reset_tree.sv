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

  // SYNCHRONIZER
  // Assertion passes through the synchronizer as well, because no ASAP7
  // scan flop has an asynchronous reset.
  logic synced_n;

  ddf_sync u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (synced_n)
  );

  // DISTRIBUTION
  // Every level's logic takes its reset from a stage 3 register, five clk
  // edges after the pin. Each partition adds stages 2 and 3 of its own, and
  // ddf_sig resets its hdr_ready register from stage 2.
  logic core_stage1_n;
  logic core_stage2_n;

  // Stage 1 keeps one register per level, which synthesis would otherwise
  // merge into one.
  (* keep *) always_ff @(posedge clk)
    rst_sig_n <= synced_n;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    (* keep *) always_ff @(posedge clk)
      rst_bank_n[b] <= synced_n;
  end

  (* keep *) always_ff @(posedge clk)
    core_stage1_n <= synced_n;

  always_ff @(posedge clk) begin
    core_stage2_n <= core_stage1_n;
    rst_core_n <= core_stage2_n;
  end

endmodule
