// Four-state reset check of the synthesized netlists.
`timescale 1ns/1ps
module ddf_xcheck_tb;

  reg clk = 1'b0;
  reg tb_clk = 1'b0;
  reg rst_n = 1'b0;
  reg tb_rst_n = 1'b0;
  reg vrd_ready = 1'b1;
  reg skip_reset = 1'b0;
  integer cycle = 0;
  integer faults = 0;

  wire hdr_ready;
  wire vrd_valid;
  wire [31:0] vrd_data;
  wire [8:0] scan_out;

  always #0.42 clk = ~clk;
  always #1.6 tb_clk = ~tb_clk;

  ddf_top dut (
    .clk (clk),
    .rst_n (rst_n),
    .tb_clk (tb_clk),
    .tb_rst_n (tb_rst_n),
    .scan_en (1'b0),
    .scan_in (9'b0),
    .scan_out (scan_out),
    .hdr_valid (1'b0),
    .hdr_ready (hdr_ready),
    .hdr_data (256'b0),
    .hdr_desc (32'b0),
    .hdr_last (1'b0),
    .vrd_valid (vrd_valid),
    .vrd_ready (vrd_ready),
    .vrd_data (vrd_data)
  );

  // CONTROL OUTPUTS
  // Both must be known from the eighth cycle of the reset on, and stay known.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= 8 && (^{hdr_ready, vrd_valid} === 1'bx)) begin
      faults = faults + 1;
      if (faults <= 5)
        $display("cycle %0d: hdr_ready %b vrd_valid %b", cycle, hdr_ready, vrd_valid);
    end
  end

  // STIMULUS
  // +skip_reset leaves both resets high, which must make the check fail.
  initial begin
    if ($test$plusargs("skip_reset"))
      skip_reset = 1'b1;
    rst_n = skip_reset;
    tb_rst_n = skip_reset;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    tb_rst_n = 1'b1;
    repeat (600) @(posedge clk);
    if (hdr_ready !== 1'b1) begin
      faults = faults + 1;
      $display("hdr_ready is %b 600 cycles after reset", hdr_ready);
    end
    if (faults == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d faults", faults);
    $finish;
  end

endmodule
