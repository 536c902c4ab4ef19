package ddf_tb_pkg;

  // HASH GENERATOR
  localparam logic [47:0] GENERATOR_START = 48'h5A3C_96E1_0F87;
  localparam logic [47:0] GENERATOR_TAPS = 48'h8000_0030_0001;

  // PACKET FORMATS
  localparam logic [3:0] CONFIG_CLASS = 4'hF;
  localparam logic [5:0] OPCODE_READ = 6'h01;
  localparam logic [5:0] OPCODE_WRITE = 6'h02;
  localparam logic [5:0] OPCODE_FLUSH = 6'h03;
  localparam logic [5:0] OPCODE_PROFILE_WRITE = 6'h04;
  localparam logic [5:0] OPCODE_PROFILE_READ = 6'h05;
  localparam logic [5:0] OPCODE_SLOT_READ = 6'h06;

  // REGISTERS
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_AGE_LIMIT = 8'h02;
  localparam logic [7:0] ADDRESS_PRESCALE = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_TIME = 8'h05;
  localparam logic [7:0] ADDRESS_STASH_LEVEL = 8'h06;
  localparam logic [7:0] ADDRESS_PACKETS = 8'h08;
  localparam logic [7:0] ADDRESS_DUPLICATES = 8'h09;
  localparam logic [7:0] ADDRESS_INSERTS = 8'h0A;
  localparam logic [7:0] ADDRESS_STASH_INSERTS = 8'h0B;
  localparam logic [7:0] ADDRESS_KICKS = 8'h0C;
  localparam logic [7:0] ADDRESS_DROPS = 8'h0D;
  localparam logic [31:0] DESIGN_ID = 32'hDDF0_0001;
  localparam int RESET_AGE_LIMIT = 1000;
  localparam int MAX_AGE_LIMIT = 16383;

  // TIMING RULES
  localparam int CREDITS = 16;
  localparam int SNAPSHOT_WINDOW = 32;
  localparam int VERDICT_LATENCY = 48;
  localparam int READY_RESET_CYCLES = 6;
  localparam int VALID_RESET_CYCLES = 7;
  localparam int RESET_READY_CYCLES = 400;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int TIMEBASE_RESET_CYCLES = 4;
  localparam int TICK_DIVIDE = 32;
  localparam int TABLE_CLEAR_CYCLES = 256;

  typedef logic [511:0] window_t;
  typedef logic [47:0] signature_t;

  function automatic logic [47:0] generator_step(input logic [47:0] state);
    logic [47:0] next;
    next = {state[46:0], 1'b0};
    if (state[47])
      next = next ^ GENERATOR_TAPS;
    return next;
  endfunction

  function automatic window_t one_bit(input int position);
    window_t word;
    word = '0;
    word[position] = 1'b1;
    return word;
  endfunction

  // Class methods stay out of line, which keeps the wide helpers from being copied into every caller.
  class hash_model;
    static signature_t column_of [512];
    static signature_t index_mask [32];
    static signature_t byte_table [64][256];

    static function void build();
      logic [47:0] state;
      int low;
      state = GENERATOR_START;
      for (int j = 0; j < 512; j++) begin
        state = generator_step(state);
        column_of[j] = state;
      end
      for (int n = 0; n < 32; n++) begin
        state = generator_step(state);
        index_mask[n] = state;
      end
      for (int b = 0; b < 64; b++) begin
        byte_table[b][0] = '0;
        for (int v = 1; v < 256; v++) begin
          low = 0;
          while (((v >> low) & 1) == 0)
            low++;
          byte_table[b][v] = byte_table[b][v & (v - 1)] ^ column_of[8 * b + low];
        end
      end
    endfunction

    static function signature_t signature_of(window_t masked);
      signature_t sig;
      sig = '0;
      for (int b = 0; b < 64; b++)
        sig = sig ^ byte_table[b][masked[8 * b +: 8]];
      return sig;
    endfunction

    // bank b's index in bits 8b+7:8b
    static function logic [31:0] index_word(signature_t sig);
      logic [31:0] word;
      for (int n = 0; n < 32; n++)
        word[n] = ^(sig & index_mask[n]);
      return word;
    endfunction
  endclass

  class random_data;
    static function logic [255:0] beat();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32 * i +: 32] = $urandom;
      return value;
    endfunction

    static function window_t window();
      return {beat(), beat()};
    endfunction

    static function window_t mask(int percent);
      window_t value;
      for (int j = 0; j < 512; j++)
        value[j] = ($urandom_range(99) < percent);
      return value;
    endfunction
  endclass

  // Row reduction over the hash columns, for windows of a chosen signature or index word under an all-ones profile.
  // Space 0 is the signature and space 1 the index word.
  class hash_solver;
    static logic [47:0] pivot_vector [2][48];
    static window_t     pivot_window [2][48];
    static bit          pivot_found [2][48];

    static function logic [47:0] image(int space, int column);
      if (space == 0)
        return hash_model::column_of[column];
      return 48'(hash_model::index_word(hash_model::column_of[column]));
    endfunction

    static function void build();
      logic [47:0] vector;
      window_t combination;
      bit placed;
      for (int space = 0; space < 2; space++)
        for (int row = 0; row < 48; row++)
          pivot_found[space][row] = 1'b0;
      for (int space = 0; space < 2; space++)
        for (int j = 0; j < 512; j++) begin
          vector = image(space, j);
          combination = one_bit(j);
          placed = 1'b0;
          for (int row = 47; row >= 0; row--)
            if (!placed && vector[row]) begin
              if (pivot_found[space][row]) begin
                vector = vector ^ pivot_vector[space][row];
                combination = combination ^ pivot_window[space][row];
              end else begin
                pivot_found[space][row] = 1'b1;
                pivot_vector[space][row] = vector;
                pivot_window[space][row] = combination;
                placed = 1'b1;
              end
            end
        end
    endfunction

    static function int rank(int space);
      int count;
      count = 0;
      for (int row = 0; row < 48; row++)
        count += int'(pivot_found[space][row]);
      return count;
    endfunction

    // window bits to flip so that the image changes by difference
    static function window_t change(int space, logic [47:0] difference);
      window_t combination;
      combination = '0;
      for (int row = 47; row >= 0; row--)
        if (difference[row] && pivot_found[space][row]) begin
          difference = difference ^ pivot_vector[space][row];
          combination = combination ^ pivot_window[space][row];
        end
      return combination;
    endfunction

    static function window_t with_signature(signature_t sig);
      window_t window;
      window = random_data::window();
      return window ^ change(0, sig ^ hash_model::signature_of(window));
    endfunction

    static function window_t with_index(logic [31:0] index);
      window_t window;
      window = random_data::window();
      return window ^ change(1, 48'(index ^ hash_model::index_word(hash_model::signature_of(window))));
    endfunction
  endclass

  // The hash is linear, so windows that differ by a kernel vector of the index map share their buckets.
  class collision_set;
    static int      bits [$];
    static window_t mask;
    static window_t kernel [$];

    static function void choose_bits(int count);
      bit taken [512];
      int position;
      bits.delete();
      mask = '0;
      for (int j = 0; j < 512; j++)
        taken[j] = 1'b0;
      while (bits.size() < count) begin
        position = $urandom_range(511);
        if (!taken[position]) begin
          taken[position] = 1'b1;
          bits.push_back(position);
          mask[position] = 1'b1;
        end
      end
    endfunction

    static function void share_buckets(logic [3:0] banks);
      logic [31:0] rows;
      logic [31:0] image [$];
      window_t combination [$];
      bit used [$];
      int pivot;
      rows = {{8{banks[3]}}, {8{banks[2]}}, {8{banks[1]}}, {8{banks[0]}}};
      foreach (bits[i]) begin
        image.push_back(hash_model::index_word(hash_model::column_of[bits[i]]) & rows);
        combination.push_back(one_bit(bits[i]));
        used.push_back(1'b0);
      end
      for (int row = 0; row < 32; row++) begin
        pivot = -1;
        foreach (image[c])
          if (pivot < 0 && !used[c] && image[c][row])
            pivot = c;
        if (pivot >= 0) begin
          used[pivot] = 1'b1;
          foreach (image[c])
            if (c != pivot && image[c][row]) begin
              image[c] = image[c] ^ image[pivot];
              combination[c] = combination[c] ^ combination[pivot];
            end
        end
      end
      kernel.delete();
      foreach (image[c])
        if (image[c] == 0)
          kernel.push_back(combination[c]);
    endfunction

    // member n of the set around base, with fresh junk outside the mask
    static function window_t window(window_t base, int member);
      window_t value;
      value = base;
      foreach (kernel[i])
        if (i < 31 && ((member >> i) & 1) != 0)
          value = value ^ kernel[i];
      return (value & mask) | (random_data::window() & ~mask);
    endfunction
  endclass

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  desc;
    logic         last;
  } beat_t;

  class stimulus;
    static beat_t       beats [$];
    static logic [15:0] tag;

    static function logic [15:0] take_tag();
      tag = tag + 1;
      return tag;
    endfunction

    static function void push_beat(logic [255:0] data, logic [31:0] desc, logic last);
      beat_t beat;
      beat.data = data;
      beat.desc = desc;
      beat.last = last;
      beats.push_back(beat);
    endfunction

    static function logic [31:0] probe_desc(int profile);
      logic [3:0] class_value;
      class_value = 4'($urandom_range(14));
      return {class_value, 6'(profile), 6'($urandom), take_tag()};
    endfunction

    static function void send_probe(window_t window, int profile);
      push_beat(window[255:0], probe_desc(profile), 1'b0);
      push_beat(window[511:256], $urandom, 1'b1);
    endfunction

    static function void send_config(logic [5:0] opcode, int profile, logic [255:0] first, logic [255:0] second);
      push_beat(first, {CONFIG_CLASS, 6'(profile), opcode, take_tag()}, 1'b0);
      push_beat(second, $urandom, 1'b1);
    endfunction

    static function void read_register(logic [7:0] address);
      logic [255:0] first;
      first = random_data::beat();
      first[7:0] = address;
      send_config(OPCODE_READ, $urandom_range(63), first, random_data::beat());
    endfunction

    static function void write_register(logic [7:0] address, logic [31:0] data);
      logic [255:0] first;
      first = random_data::beat();
      first[7:0] = address;
      first[63:32] = data;
      send_config(OPCODE_WRITE, $urandom_range(63), first, random_data::beat());
    endfunction

    static function void send_flush();
      send_config(OPCODE_FLUSH, $urandom_range(63), random_data::beat(), random_data::beat());
    endfunction

    static function void write_profile(int profile, window_t mask);
      send_config(OPCODE_PROFILE_WRITE, profile, mask[255:0], mask[511:256]);
    endfunction

    static function void read_profile(int profile, int word);
      logic [255:0] first;
      first = random_data::beat();
      first[3:0] = 4'(word);
      send_config(OPCODE_PROFILE_READ, profile, first, random_data::beat());
    endfunction

    static function void read_slot(int bank, int index, int slot, int half);
      logic [255:0] first;
      first = random_data::beat();
      first[7:0] = 8'(index);
      first[9:8] = 2'(bank);
      first[18:16] = 3'(slot);
      first[24] = 1'(half);
      send_config(OPCODE_SLOT_READ, $urandom_range(63), first, random_data::beat());
    endfunction

    static function void read_counters();
      read_register(ADDRESS_PACKETS);
      read_register(ADDRESS_DUPLICATES);
      read_register(ADDRESS_INSERTS);
      read_register(ADDRESS_DROPS);
      read_register(ADDRESS_STASH_INSERTS);
      read_register(ADDRESS_KICKS);
      read_register(ADDRESS_STASH_LEVEL);
      read_register(ADDRESS_STATUS);
      read_register(ADDRESS_TIME);
    endfunction

    // one beat with hdr_last high on its own, or a run of beats
    static function void send_misframed(int count, logic [3:0] class_value);
      logic [31:0] desc;
      desc = probe_desc($urandom_range(63));
      desc[31:28] = class_value;
      for (int i = 0; i < count; i++)
        push_beat(random_data::beat(), (i == 0) ? desc : $urandom, (i == count - 1));
    endfunction
  endclass

endpackage
