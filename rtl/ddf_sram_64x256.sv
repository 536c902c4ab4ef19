// One 64 x 256 single-port profile macro.
module ddf_sram_64x256 (
  input  logic         clk,
  input  logic         enable,   // read or write this cycle
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] wdata,
  output logic [255:0] rdata     // valid the cycle after a read
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
