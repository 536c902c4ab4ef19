// Tick synchronizer, prescale and 15-bit coarse time.
module ddf_coarse_time
  import ddf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  tick_toggle,   // from the timebase domain
  input  logic [7:0]            prescale,      // coarse time advances every prescale + 1 ticks
  output logic [STAMP_BITS-1:0] now,
  output logic                  advance        // high in the cycle before now increments
);

endmodule
