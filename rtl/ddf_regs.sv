// Configuration registers, counters and read-and-clear status.
module ddf_regs
  import ddf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ACCESS, one per configuration packet in acceptance order
  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [7:0]            access_address,
  input  logic [31:0]           access_wdata,
  output logic [31:0]           access_rdata,     // the cycle after access_valid

  // SETTINGS
  output logic [LIMIT_BITS-1:0] age_limit,
  output logic [7:0]            prescale,
  output logic                  filter_enable,    // CONTROL bit 0

  // LIVE VALUES
  input  logic [STAMP_BITS-1:0] now,
  input  logic [4:0]            stash_level,

  // EVENTS, one each a cycle at most
  input  logic                  count_packet,
  input  logic                  count_duplicate,
  input  logic                  count_insert,
  input  logic                  count_stash_insert,
  input  logic                  count_kick,
  input  logic                  count_drop,
  input  logic                  set_framing_error,
  input  logic                  chain_limit      // OR of the chains' eighth kicks, unused until revision B
);

endmodule
