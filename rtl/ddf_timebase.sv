// Timebase domain: divides tb_clk by 32 and toggles once per tick.
module ddf_timebase (
  input  logic tb_clk,
  input  logic tb_rst_n,      // asynchronous pin
  output logic tick_toggle    // register output, crosses to clk
);

  logic reset_n;

  ddf_sync u_sync (
    .clk      (tb_clk),
    .async_in (tb_rst_n),
    .sync_out (reset_n)
  );

  // DIVIDE BY 32
  logic [4:0] divider;

  always_ff @(posedge tb_clk) begin
    if (!reset_n) begin
      divider <= '0;
      tick_toggle <= 1'b0;
    end else begin
      divider <= divider + 5'd1;
      if (divider == 5'd31)
        tick_toggle <= ~tick_toggle;
    end
  end

endmodule
