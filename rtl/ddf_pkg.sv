// Shared sizes, field layouts and hash functions of the duplicate filter.
package ddf_pkg;

  // SIZES
  localparam int SLOTS = 4;                     // slots per bucket, one macro each
  localparam int SLOT_BITS = (SLOTS > 4) ? 3 : 2;
  localparam int BANKS = 4;
  localparam int INDEX_BITS = 8;                // 256 buckets per bank
  localparam int SIG_BITS = 48;
  localparam int STAMP_BITS = 15;
  localparam int LIMIT_BITS = 14;
  localparam int ENTRY_BITS = 64;
  localparam int WINDOW_BITS = 512;
  localparam int BEAT_BITS = 256;
  localparam int STASH_ENTRIES = 16;
  localparam int CHAINS = 4;
  localparam int KICK_LIMIT = 8;
  localparam int CREDITS = 16;

  // SCAN CHAINS AT THE TOP PORTS
  localparam int SIG_CHAINS = 2;
  localparam int TOP_CHAINS = 2;
  localparam int SCAN_CHAINS = TOP_CHAINS + 1 + SIG_CHAINS + BANKS;
  localparam int CHAIN_TIMEBASE = TOP_CHAINS;
  localparam int CHAIN_SIG = TOP_CHAINS + 1;
  localparam int CHAIN_BANK = TOP_CHAINS + 1 + SIG_CHAINS;

  // TABLE ENTRY
  // bit 63 valid, bits 62:48 stamp, bits 47:0 signature
  localparam int ENTRY_VALID = 63;
  localparam int ENTRY_STAMP_LSB = 48;

  // DESCRIPTOR
  // bits 31:28 class, 27:22 profile, 21:16 opcode (configuration), 15:0 tag
  localparam logic [3:0] CLASS_CONFIG = 4'hF;

  // CONFIGURATION OPCODES
  localparam logic [5:0] OP_REG_READ = 6'h01;
  localparam logic [5:0] OP_REG_WRITE = 6'h02;
  localparam logic [5:0] OP_FLUSH = 6'h03;
  localparam logic [5:0] OP_PROFILE_WRITE = 6'h04;
  localparam logic [5:0] OP_PROFILE_READ = 6'h05;
  localparam logic [5:0] OP_SLOT_READ = 6'h06;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_AGE_LIMIT = 8'h02;
  localparam logic [7:0] REG_PRESCALE = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_TIME = 8'h05;
  localparam logic [7:0] REG_STASH_LEVEL = 8'h06;
  localparam logic [7:0] REG_PACKETS = 8'h08;
  localparam logic [7:0] REG_DUPLICATES = 8'h09;
  localparam logic [7:0] REG_INSERTS = 8'h0A;
  localparam logic [7:0] REG_STASH_INSERTS = 8'h0B;
  localparam logic [7:0] REG_KICKS = 8'h0C;
  localparam logic [7:0] REG_DROPS = 8'h0D;

  localparam logic [31:0] DESIGN_ID = 32'hDDF0_0001;

  // SIGNATURE AND INDEX HASH
  // Both hashes are linear over GF(2). Their columns are the successive
  // states of one 48-bit Galois LFSR, so the signature is a CRC of the
  // masked window and each index bit is the parity of a masked signature.
  localparam logic [47:0] HASH_POLY = 48'h8000_0030_0001;
  localparam logic [47:0] HASH_SEED = 48'h5A3C_96E1_0F87;

  function automatic logic [47:0] hash_step(input logic [47:0] state);
    logic [47:0] shifted;
    shifted = {state[46:0], 1'b0};
    if (state[47])
      shifted = shifted ^ HASH_POLY;
    return shifted;
  endfunction

  // generator states 1 to 512, one column a window bit
  function automatic logic [WINDOW_BITS-1:0][SIG_BITS-1:0] sig_columns();
    logic [WINDOW_BITS-1:0][SIG_BITS-1:0] columns;
    logic [47:0] state;
    state = HASH_SEED;
    for (int j = 0; j < WINDOW_BITS; j++) begin
      state = hash_step(state);
      columns[j] = state;
    end
    return columns;
  endfunction

  // generator states 513 to 544, bank b's index bit k at 8 * b + k
  function automatic logic [BANKS*INDEX_BITS-1:0][SIG_BITS-1:0] index_masks();
    logic [BANKS*INDEX_BITS-1:0][SIG_BITS-1:0] masks;
    logic [47:0] state;
    state = HASH_SEED;
    for (int j = 0; j < WINDOW_BITS; j++)
      state = hash_step(state);
    for (int n = 0; n < BANKS * INDEX_BITS; n++) begin
      state = hash_step(state);
      masks[n] = state;
    end
    return masks;
  endfunction

  localparam logic [WINDOW_BITS-1:0][SIG_BITS-1:0] SIG_COLUMN = sig_columns();
  localparam logic [BANKS*INDEX_BITS-1:0][SIG_BITS-1:0] INDEX_MASK = index_masks();

  function automatic logic [INDEX_BITS-1:0] bank_index(input logic [SIG_BITS-1:0] sig, input int b);
    logic [INDEX_BITS-1:0] index;
    for (int k = 0; k < INDEX_BITS; k++)
      index[k] = ^(sig & INDEX_MASK[INDEX_BITS * b + k]);
    return index;
  endfunction

  // AGE TEST
  // A slot is fresh when (now - stamp) mod 2^15 is at most the limit.
  function automatic logic is_fresh(input logic [STAMP_BITS-1:0] now,
                                    input logic [STAMP_BITS-1:0] stamp,
                                    input logic [LIMIT_BITS-1:0] limit);
    logic [STAMP_BITS-1:0] age;
    age = now - stamp;
    return age <= {1'b0, limit};
  endfunction

endpackage
