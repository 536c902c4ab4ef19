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

  // TICK DETECT
  // Either edge of the toggle is one tick. The last value is not reset, so
  // a reset leaves no false tick behind it.
  logic toggle_synced;
  logic toggle_last;
  logic tick;

  ddf_sync u_sync (
    .clk      (clk),
    .async_in (tick_toggle),
    .sync_out (toggle_synced)
  );

  always_ff @(posedge clk)
    toggle_last <= toggle_synced;

  assign tick = toggle_synced ^ toggle_last;

  // PRESCALE
  // The count runs down and reloads at each advance, so a new PRESCALE
  // takes effect from the next period.
  logic [7:0] ticks_left;

  assign advance = tick & (ticks_left == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      ticks_left <= '0;
    else if (advance)
      ticks_left <= prescale;
    else if (tick)
      ticks_left <= ticks_left - 8'd1;
  end

  // COARSE TIME
  always_ff @(posedge clk) begin
    if (!rst_n)
      now <= '0;
    else if (advance)
      now <= now + 1'b1;
  end

endmodule
