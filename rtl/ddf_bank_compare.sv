// Signature and age compare of one table entry.
module ddf_bank_compare
  import ddf_pkg::*;
(
  input  logic [ENTRY_BITS-1:0] entry,
  input  logic [SIG_BITS-1:0]   sig,
  input  logic [STAMP_BITS-1:0] now,
  input  logic [STAMP_BITS-1:0] oldest,    // now - limit, modulo 2^15
  input  logic                  wrapped,   // now < limit
  output logic                  hit,       // valid, fresh and signature equal
  output logic                  live,      // valid and fresh
  output logic                  stale      // valid and expired
);

  // The age test of ddf_pkg::is_fresh is done as a window test, stamp from
  // oldest to now modulo 2^15, because a subtract followed by a compare is
  // too deep for the compare stage at SS.
  logic [STAMP_BITS-1:0] stamp;
  logic                  after_oldest;
  logic                  before_now;
  logic                  valid;
  logic                  fresh;

  assign stamp = entry[ENTRY_STAMP_LSB +: STAMP_BITS];
  assign after_oldest = stamp >= oldest;
  assign before_now = stamp <= now;
  assign fresh = wrapped ? (after_oldest | before_now) : (after_oldest & before_now);
  assign valid = entry[ENTRY_VALID];

  assign live = valid & fresh;
  assign stale = valid & ~fresh;
  assign hit = live & (entry[SIG_BITS-1:0] == sig);

endmodule
