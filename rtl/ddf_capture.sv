// Capture registers for the four banks' responses.
module ddf_capture
  import ddf_pkg::*;
(
  input  logic                                  clk,
  input  logic [BANKS-1:0]                      rsp_valid,
  input  logic [BANKS-1:0][SLOTS-1:0]           rsp_hit,
  input  logic [BANKS-1:0][SLOTS-1:0]           rsp_live,
  input  logic [BANKS-1:0][SLOTS-1:0]           rsp_stale,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0]      rsp_entry,
  output logic [BANKS-1:0]                      response_valid,
  output logic [BANKS-1:0][SLOTS-1:0]           response_hit,
  output logic [BANKS-1:0][SLOTS-1:0]           response_live,
  output logic [BANKS-1:0][SLOTS-1:0]           response_stale,
  output logic [BANKS-1:0][ENTRY_BITS-1:0]      response_entry
);

  // The requester knows when its response is due, so these registers load
  // in every cycle and need no reset.
  always_ff @(posedge clk) begin
    response_valid <= rsp_valid;
    response_hit <= rsp_hit;
    response_live <= rsp_live;
    response_stale <= rsp_stale;
    response_entry <= rsp_entry;
  end

endmodule
