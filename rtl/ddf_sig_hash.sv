// Masked header window to 48-bit signature in two registered XOR stages.
module ddf_sig_hash
  import ddf_pkg::*;
(
  input  logic                   clk,
  input  logic [WINDOW_BITS-1:0] window,
  input  logic [WINDOW_BITS-1:0] mask,
  output logic [SIG_BITS-1:0]    signature   // two cycles after window and mask
);

  localparam int CHUNK_BITS = 32;
  localparam int CHUNKS = WINDOW_BITS / CHUNK_BITS;

  // STAGE 1 CHUNK PARTIALS
  // Each 32-bit chunk of the window reduces to its own 48-bit partial, so
  // the fan-out of a masked bit stays inside its chunk.
  logic [WINDOW_BITS-1:0]          masked;
  logic [CHUNKS-1:0][SIG_BITS-1:0] partial_next;
  logic [CHUNKS-1:0][SIG_BITS-1:0] partial;

  assign masked = window & mask;

  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      partial_next[c] = '0;
      for (int j = 0; j < CHUNK_BITS; j++)
        partial_next[c] = partial_next[c] ^ ({SIG_BITS{masked[CHUNK_BITS * c + j]}} & SIG_COLUMN[CHUNK_BITS * c + j]);
    end
  end

  always_ff @(posedge clk)
    partial <= partial_next;

  // STAGE 2 SIGNATURE
  logic [SIG_BITS-1:0] signature_next;

  always_comb begin
    signature_next = '0;
    for (int c = 0; c < CHUNKS; c++)
      signature_next = signature_next ^ partial[c];
  end

  always_ff @(posedge clk)
    signature <= signature_next;

endmodule
