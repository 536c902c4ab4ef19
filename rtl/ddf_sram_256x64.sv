// One 256 x 64 single-port table macro.
module ddf_sram_256x64 (
  input  logic        clk,
  input  logic        enable,    // read or write this cycle
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] wdata,
  output logic [63:0] rdata      // valid the cycle after a read
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
