// Timebase domain: divides tb_clk by 32 and toggles once per tick.
module ddf_timebase (
  input  logic tb_clk,
  input  logic tb_rst_n,      // asynchronous pin
  output logic tick_toggle    // register output, crosses to clk
);

endmodule
