// Bank partition: one table bank of 256 buckets with SLOTS slots each.
module ddf_bank
  import ddf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,            // synchronous, from the top's reset tree
  input  logic                   scan_en,
  input  logic                   scan_in,
  output logic                   scan_out,

  // REQUEST, sampled every cycle
  input  logic                   req_valid,
  input  logic                   req_write,        // 1: write the slots in req_slot_we, 0: read the bucket
  input  logic [INDEX_BITS-1:0]  req_index,
  input  logic [SLOTS-1:0]       req_slot_we,
  input  logic [ENTRY_BITS-1:0]  req_entry,        // write data, or the probe signature in [47:0] for a read
  input  logic [SLOT_BITS-1:0]   req_pick,         // read: slot returned in rsp_entry
  input  logic [SLOTS-1:0]       req_forward_near, // write: slots to replace in the read sampled one cycle earlier
  input  logic [SLOTS-1:0]       req_forward_far,  // write: slots to replace in the read sampled two cycles earlier
  input  logic [STAMP_BITS-1:0]  age_now,          // the request's time snapshot
  input  logic [LIMIT_BITS-1:0]  age_limit,

  // RESPONSE, four cycles after the read was sampled
  output logic                   rsp_valid,
  output logic [SLOTS-1:0]       rsp_hit,          // valid, fresh and signature equal
  output logic [SLOTS-1:0]       rsp_live,         // valid and fresh
  output logic [SLOTS-1:0]       rsp_stale,        // valid and expired
  output logic [ENTRY_BITS-1:0]  rsp_entry         // slot req_pick, after forwarding
);

endmodule
