// Scan shift through every chain of the placed netlists.
`timescale 1ns/1ps
module ddf_scan_tb;

  localparam CHAINS = 9;

  reg clk = 1'b0;
  reg tb_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  reg [31:0] random_word;
  integer cycles = 0;
  integer seed = 1;
  integer cycle;

  wire [CHAINS-1:0] scan_out;
  wire hdr_ready;
  wire vrd_valid;
  wire [31:0] vrd_data;

  // SHIFT CLOCKS
  always #5 clk = ~clk;
  always #5 tb_clk = ~tb_clk;

  ddf_top dut (
    .clk (clk),
    .rst_n (1'b1),
    .tb_clk (tb_clk),
    .tb_rst_n (1'b1),
    .scan_en (1'b1),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .hdr_valid (1'b0),
    .hdr_ready (hdr_ready),
    .hdr_data (256'b0),
    .hdr_desc (32'b0),
    .hdr_last (1'b0),
    .vrd_valid (vrd_valid),
    .vrd_ready (1'b1),
    .vrd_data (vrd_data)
  );

  // PATTERN
  // Each falling edge first samples scan_out and then applies the next
  // scan_in bits, so a chain of N flops returns sample k's input at sample k + N.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN TB ERROR: no +cycles given");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      random_word = $random(seed);
      $display("S %b %b", scan_out, random_word[CHAINS-1:0]);
      scan_in = random_word[CHAINS-1:0];
    end
    $display("SCAN TB DONE %0d", cycles);
    $finish;
  end

endmodule
