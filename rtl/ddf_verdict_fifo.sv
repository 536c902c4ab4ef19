// Verdict FIFO, output registers and credit return.
module ddf_verdict_fifo
  import ddf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [31:0] push_word,
  input  logic        credits_start,   // both clears have finished: grant the first CREDITS credits
  output logic        crd_grant,       // to ddf_sig
  output logic        vrd_valid,
  input  logic        vrd_ready,
  output logic [31:0] vrd_data
);

  // The output register holds one word, so the storage needs one word less
  // than there are credits.
  localparam int DEPTH = CREDITS - 1;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int GRANT_BITS = $clog2(CREDITS + 1);

  // CONTROL
  logic                    take;
  logic                    output_free;
  logic                    stored_empty;
  logic                    bypass;
  logic                    store;
  logic                    pop;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   stored;

  assign take = vrd_valid & vrd_ready;
  assign output_free = ~vrd_valid | vrd_ready;
  assign stored_empty = stored == '0;
  assign bypass = push & output_free & stored_empty;
  assign store = push & ~bypass;
  assign pop = output_free & ~stored_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (store)
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      if (store & ~pop)
        stored <= stored + 1'b1;
      else if (pop & ~store)
        stored <= stored - 1'b1;
    end
  end

  // STORAGE
  logic [DEPTH-1:0][31:0] storage;

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    ddf_clock_gate u_gate (
      .clk     (clk),
      .enable  ((store & (write_pointer == POINTER_BITS'(i))) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk)
      word <= push_word;

    assign storage[i] = word;
  end

  // OUTPUT REGISTERS
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      vrd_valid <= 1'b0;
    else if (output_free)
      vrd_valid <= push | ~stored_empty;
  end

  ddf_clock_gate u_gate_output (
    .clk     (clk),
    .enable  (bypass | pop | ~rst_n),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk)
    vrd_data <= stored_empty ? push_word : storage[read_pointer];

  // CREDIT RETURN
  // A word taken during the initial grants uses that grant cycle, and the
  // initial count waits for it, so no credit is lost.
  logic                  started;
  logic [GRANT_BITS-1:0] initial_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      initial_left <= '0;
      crd_grant <= 1'b0;
    end else begin
      crd_grant <= take | (initial_left != '0);
      if (credits_start & ~started) begin
        started <= 1'b1;
        initial_left <= GRANT_BITS'(CREDITS);
      end else if ((initial_left != '0) & ~take) begin
        initial_left <= initial_left - 1'b1;
      end
    end
  end

  // ASSERTIONS
  // Every packet holds a credit until its word is taken.
  always @(posedge clk) begin
    if (rst_n && store)
      assert (stored != (POINTER_BITS+1)'(DEPTH) || pop);
  end

endmodule
