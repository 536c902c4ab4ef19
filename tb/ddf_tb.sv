module ddf_tb;
  import ddf_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = ddf_pkg::SLOTS;
  localparam int BUCKET_SLOTS = 4 * SLOTS;   // one bucket in each bank
  localparam int TABLE_SIZE = 4 * 256 * SLOTS;
  localparam int STASH_ENTRIES = 16;
  // Revision B drops once 12 stash entries are held and adds STATUS bit 2, so its patch changes these two lines.
  localparam int DROP_LEVEL = 16;
  localparam bit CHAIN_STATUS = 1'b0;
  localparam int MAX_CYCLES = 1 << 20;
  localparam real TB_CLK_PERIOD = 3.2;
  localparam real TICK_PERIOD = TB_CLK_PERIOD * TICK_DIVIDE;
  // The tick phase after tb_rst_n rises is not specified beyond the synchronizer, so the model allows the tick to
  // end from 0 to 5 tb_clk edges after the 32nd edge, and the core reset to take up to 10 cycles to release.
  localparam int TICK_EARLY = 0;
  localparam int TICK_LATE = 5;
  localparam int CORE_RELEASE_CYCLES = 10;

  typedef struct packed {
    window_t      window;
    logic [31:0]  desc;
    int           beats;
    longint       accept;
    longint       offer;
    int           log_index;
    int           prescale_before;
  } packet_t;

  typedef struct packed {
    longint       stamp_low;
    longint       stamp_high;
    longint       accept;
  } entry_t;

  typedef struct packed {
    longint       accept;
    longint       word;
    int           new_value;
  } limit_change_t;

  typedef struct packed {
    logic [1:0]   bank;
    logic [7:0]   index;
    logic [2:0]   slot;
    logic         half;
    logic [31:0]  value;
  } slot_result_t;

  // CLOCKS AND PORTS
  real          clk_period;
  real          tb_clk_period;   // shortened only to bring the coarse time to its wrap
  logic         clk;
  logic         tb_clk;
  logic         rst_n;
  logic         tb_rst_n;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [255:0] hdr_data;
  logic [31:0]  hdr_desc;
  logic         hdr_last;
  logic         vrd_valid;
  logic         vrd_ready;
  logic [31:0]  vrd_data;

  ddf_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tb_clk    (tb_clk),
    .tb_rst_n  (tb_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .hdr_valid (hdr_valid),
    .hdr_ready (hdr_ready),
    .hdr_data  (hdr_data),
    .hdr_desc  (hdr_desc),
    .hdr_last  (hdr_last),
    .vrd_valid (vrd_valid),
    .vrd_ready (vrd_ready),
    .vrd_data  (vrd_data)
  );

  // RUN CONTROL
  string  test_name;
  int     seed;
  int     error_count;
  int     max_errors;
  longint cycle;
  longint watchdog_cycles;

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("%0d packets answered, %0d probes looked at, %0d of them with a single allowed verdict",
               words_taken, looked_at, strict_probes);
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test %s with %0d errors", test_name, error_count);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    error_count++;
    if (error_count >= max_errors)
      finish_run();
  endfunction

  function automatic void expect_true(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // HASH
  function automatic signature_t signature_of(window_t masked);
    return hash_model::signature_of(masked);
  endfunction

  function automatic logic [31:0] index_word(signature_t sig);
    return hash_model::index_word(sig);
  endfunction

  function automatic void check_hash();
    expect_true(hash_model::column_of[0] == 48'hB479_2DC2_1F0E, "hash generator state 1");
    expect_true(hash_model::column_of[511] == 48'h2B73_F051_1AFC, "hash generator state 512");
    expect_true(index_word(48'h1234_5678_9ABC) [23:16] == 8'hCE, "hash bank 2 index");
    expect_true(signature_of(one_bit(0) | one_bit(511)) == (hash_model::column_of[0] ^ hash_model::column_of[511]), "hash byte tables");
    expect_true(hash_solver::rank(0) == 48 && hash_solver::rank(1) == 32, "hash solver rank");
    expect_true(signature_of(hash_solver::with_signature('1)) == '1, "hash solver signature");
    expect_true(index_word(signature_of(hash_solver::with_index(32'h1234_5678))) == 32'h1234_5678, "hash solver index");
  endfunction

  // RANDOM DATA
  function automatic logic [31:0] random_word();
    return $urandom;
  endfunction

  function automatic logic [255:0] random_beat();
    return random_data::beat();
  endfunction

  function automatic window_t random_window();
    return random_data::window();
  endfunction

  // TIME MODEL
  // The coarse time is tracked as a lower and an upper bound per cycle, counted in advances since the core reset.
  real    tick_early [16];
  real    tick_late [16];
  bit     tick_seen [16];
  bit     tick_late_known [16];
  int     tick_count;
  int     period_tick;
  int     high_event_id [$];
  real    high_event_at [$];
  int     low_event_id [$];
  real    low_event_at [$];
  bit     tb_running;
  int     tb_index;
  real    last_tick_edge;
  bit     core_active;
  real    low_start;
  int     high_base;
  int     high_count;
  int     high_prescale;
  int     low_base;
  int     low_count;
  int     low_prescale;
  int     low_first;
  bit     low_frozen;
  int     prescale_pending;
  int     time_low;
  int     time_high;
  int     time_low_at [];
  int     time_high_at [];

  function automatic int new_tick(real early);
    int id;
    id = tick_count;
    tick_count++;
    tick_early[id % 16] = early;
    tick_late[id % 16] = 0.0;
    tick_seen[id % 16] = 1'b0;
    tick_late_known[id % 16] = 1'b0;
    high_event_id.push_back(id);
    high_event_at.push_back(early);
    return id;
  endfunction

  function automatic int current_high();
    return high_base + (high_count + high_prescale) / (high_prescale + 1);
  endfunction

  function automatic int current_low();
    if (low_frozen || low_count <= low_first)
      return low_base;
    return low_base + 1 + (low_count - low_first - 1) / (low_prescale + 1);
  endfunction

  // Ticks seen before the restart still count when they can land after it.
  function automatic void restart_high(real start, int prescale);
    high_base = current_high();
    high_prescale = prescale;
    high_count = 0;
    for (int id = (tick_count > 16) ? tick_count - 16 : 0; id < tick_count; id++)
      if (tick_seen[id % 16] && (!tick_late_known[id % 16] || tick_late[id % 16] >= start))
        high_count++;
  endfunction

  function automatic void start_core_time();
    real now;
    now = $realtime;
    core_active = 1'b1;
    high_base = 0;
    high_count = 0;
    high_prescale = 0;
    restart_high(now - clk_period, 0);
    high_base = 0;
    low_base = 0;
    low_count = 0;
    low_prescale = 0;
    low_first = 0;
    low_frozen = 1'b0;
    low_start = now + CORE_RELEASE_CYCLES * clk_period;
    prescale_pending = 0;
  endfunction

  function automatic void prescale_accepted(int new_value);
    prescale_pending++;
    restart_high($realtime, (new_value < high_prescale) ? new_value : high_prescale);
    low_base = current_low();
    low_frozen = 1'b1;
    low_count = 0;
  endfunction

  function automatic void prescale_answered(int old_value, int new_value);
    if (prescale_pending > 0)
      prescale_pending--;
    if (prescale_pending != 0)
      return;
    restart_high($realtime, new_value);
    low_base = current_low();
    low_frozen = 1'b0;
    low_start = $realtime;
    low_count = 0;
    low_prescale = new_value;
    low_first = (old_value > new_value) ? old_value : new_value;
  endfunction

  always @(posedge tb_clk) begin
    if (!tb_rst_n) begin
      // the two advances allowed while the reset takes hold
      if (tb_running) begin
        tb_running = 1'b0;
        void'(new_tick($realtime + clk_period));
        void'(new_tick($realtime + clk_period));
      end
    end else begin
      if (!tb_running) begin
        tb_running = 1'b1;
        tb_index = 0;
      end else begin
        tb_index++;
      end
      if (tb_index >= TICK_DIVIDE + TICK_EARLY && (tb_index - TICK_EARLY) % TICK_DIVIDE == 0) begin
        period_tick = new_tick($realtime + clk_period);
        last_tick_edge = $realtime;
      end
      if (tb_index >= TICK_DIVIDE + TICK_LATE && (tb_index - TICK_LATE) % TICK_DIVIDE == 0) begin
        tick_late[period_tick % 16] = $realtime + 6.0 * clk_period;
        tick_late_known[period_tick % 16] = 1'b1;
        low_event_id.push_back(period_tick);
        low_event_at.push_back($realtime + 6.0 * clk_period);
      end
    end
  end

  function automatic void advance_time();
    real now;
    int id;
    now = $realtime + 0.001;
    while (high_event_at.size() > 0 && high_event_at[0] <= now) begin
      id = high_event_id.pop_front();
      void'(high_event_at.pop_front());
      tick_seen[id % 16] = 1'b1;
      if (core_active)
        high_count++;
    end
    while (low_event_at.size() > 0 && low_event_at[0] <= now) begin
      id = low_event_id.pop_front();
      void'(low_event_at.pop_front());
      if (core_active && !low_frozen && tick_early[id % 16] >= low_start - 0.001)
        low_count++;
    end
    time_low = core_active ? current_low() : 0;
    time_high = core_active ? current_high() : 0;
    time_low_at[cycle] = time_low;
    time_high_at[cycle] = time_high;
  endfunction

  // REFERENCE STATE
  logic         model_control;
  int           model_age_limit;
  int           model_prescale;
  logic [1:0]   model_status;
  logic [31:0]  count_packets;
  logic [31:0]  count_duplicates;
  logic [31:0]  count_inserts;
  logic [31:0]  count_drops;
  longint       count_new;
  longint       strict_probes;
  longint       looked_at;
  logic [31:0]  last_stash_inserts;
  logic [31:0]  last_kicks;
  window_t      profile_model [64];
  entry_t       entries [signature_t];
  limit_change_t limit_log [$];
  int           shadow_age_limit;
  int           shadow_prescale;
  longint       last_snapshot_low;
  int           bucket_count [4][256];
  int           full_inserts;
  int           member_inserts;
  int           shared_inserts;   // other entries that can take a slot in the group's buckets
  signature_t   member_list [$];
  bit           group_active;
  logic [31:0]  group_index;
  bit           stash_ever;
  slot_result_t slot_results [$];
  logic [31:0]  register_results [$];
  bit           keep_register_results;

  function automatic void clear_table();
    entries.delete();
    member_list.delete();
    member_inserts = 0;
    shared_inserts = 0;
    full_inserts = 0;
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 256; i++)
        bucket_count[b][i] = 0;
  endfunction

  function automatic void reset_model();
    model_control = 1'b1;
    model_age_limit = RESET_AGE_LIMIT;
    model_prescale = 0;
    model_status = 2'b00;
    count_packets = 0;
    count_duplicates = 0;
    count_inserts = 0;
    count_drops = 0;
    last_stash_inserts = 0;
    last_kicks = 0;
    for (int p = 0; p < 64; p++)
      profile_model[p] = '0;
    clear_table();
    limit_log.delete();
    shadow_age_limit = RESET_AGE_LIMIT;
    shadow_prescale = 0;
    last_snapshot_low = 0;
    stash_ever = 1'b0;
  endfunction

  function automatic bit is_member(signature_t sig);
    return group_active && index_word(sig) == group_index;
  endfunction

  function automatic bit shares_bucket(signature_t sig);
    logic [31:0] index;
    index = index_word(sig);
    for (int b = 0; b < 4; b++)
      if (index[8 * b +: 8] == group_index[8 * b +: 8])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void start_group(logic [31:0] index);
    group_index = index;
    group_active = 1'b1;
    foreach (entries[sig])
      if (!is_member(sig) && shares_bucket(sig))
        shared_inserts++;
  endfunction

  function automatic int stash_bound();
    int bound;
    bound = full_inserts;
    if (member_inserts + shared_inserts > BUCKET_SLOTS)
      bound += member_inserts + shared_inserts - BUCKET_SLOTS;
    return (bound > STASH_ENTRIES) ? STASH_ENTRIES : bound;
  endfunction

  // An entry may be gone once it was expired under any limit in force since it was written.
  function automatic bit entry_removable(entry_t entry, longint horizon);
    int value;
    longint start;
    longint stop;
    value = RESET_AGE_LIMIT;
    start = 0;
    foreach (limit_log[i]) begin
      if (limit_log[i].accept > horizon)
        break;
      stop = (limit_log[i].word < 0 || limit_log[i].word > horizon) ? horizon : limit_log[i].word;
      if (stop >= start && stop >= entry.accept && time_high_at[stop] - entry.stamp_low > value)
        return 1'b1;
      start = limit_log[i].accept;
      value = limit_log[i].new_value;
    end
    return horizon >= entry.accept && time_high_at[horizon] - entry.stamp_low > value;
  endfunction

  function automatic int stash_required(longint horizon);
    int held;
    held = 0;
    foreach (member_list[i])
      if (entries.exists(member_list[i]) && !entry_removable(entries[member_list[i]], horizon))
        held++;
    return (held > BUCKET_SLOTS) ? held - BUCKET_SLOTS : 0;
  endfunction

  function automatic void insert_entry(signature_t sig, longint low, longint high, longint accept);
    entry_t entry;
    logic [31:0] index;
    bit full;
    entry.stamp_low = low;
    entry.stamp_high = high;
    entry.accept = accept;
    index = index_word(sig);
    if (is_member(sig)) begin
      if (!entries.exists(sig))
        member_list.push_back(sig);
      member_inserts++;
    end else begin
      if (group_active && shares_bucket(sig))
        shared_inserts++;
      full = 1'b1;
      for (int b = 0; b < 4; b++)
        if (bucket_count[b][index[8 * b +: 8]] < SLOTS)
          full = 1'b0;
      if (full)
        full_inserts++;
    end
    for (int b = 0; b < 4; b++)
      bucket_count[b][index[8 * b +: 8]]++;
    entries[sig] = entry;
    if (stash_bound() > 0)
      stash_ever = 1'b1;
  endfunction

  // a stamp read back from a slot against the bounds of its entry, across the wrap
  function automatic bit stamp_within(logic [14:0] stamp, entry_t entry);
    return 15'(stamp - 15'(entry.stamp_low)) <= 15'(entry.stamp_high - entry.stamp_low);
  endfunction

  // VERDICT CHECKS
  function automatic void check_probe(packet_t packet, logic [31:0] word);
    signature_t sig;
    entry_t entry;
    longint snapshot_low;
    longint snapshot_high;
    longint window_end;
    longint age_low;
    longint age_high;
    bit may_duplicate;
    bit may_new;
    bit member;
    string where;
    where = $sformatf("probe tag %04h accepted at %0d", packet.desc[15:0], packet.accept);
    if (word[29:16] != 0 || word[15:0] != packet.desc[15:0]) begin
      fail($sformatf("%s: word %08h has wrong misframed, zero or tag bits", where, word));
      return;
    end
    if (!model_control) begin
      expect_true(word[31:30] == 2'b00, $sformatf("%s: word %08h with the filter disabled", where, word));
      return;
    end
    count_packets++;
    looked_at++;
    sig = signature_of(packet.window & profile_model[packet.desc[27:22]]);
    window_end = packet.accept + SNAPSHOT_WINDOW;
    if (packet.offer < window_end)
      window_end = packet.offer;
    snapshot_low = time_low_at[packet.accept];
    if (snapshot_low < last_snapshot_low)
      snapshot_low = last_snapshot_low;
    last_snapshot_low = snapshot_low;
    snapshot_high = time_high_at[window_end];
    may_duplicate = 1'b0;
    may_new = 1'b1;
    if (entries.exists(sig)) begin
      entry = entries[sig];
      age_low = snapshot_low - entry.stamp_high;
      if (age_low < 0)
        age_low = 0;
      age_high = snapshot_high - entry.stamp_low;
      may_duplicate = (age_low <= model_age_limit);
      may_new = (age_high > model_age_limit) || entry_removable(entry, packet.offer);
    end
    if (may_duplicate != may_new)
      strict_probes++;
    if (word[31] && !word[30]) begin
      fail($sformatf("%s: duplicate without recorded (%08h)", where, word));
      return;
    end
    if (word[31]) begin
      if (!may_duplicate)
        fail($sformatf("%s: signature %012h reported duplicate but it was not recorded or is expired", where, sig));
      count_duplicates++;
      return;
    end
    if (!may_new)
      fail($sformatf("%s: signature %012h reported new but its entry is fresh", where, sig));
    count_new++;
    member = is_member(sig);
    if (word[30]) begin
      if (member && stash_required(packet.offer) >= DROP_LEVEL)
        fail($sformatf("%s: member %012h recorded while the stash must be full", where, sig));
      count_inserts++;
      insert_entry(sig, snapshot_low, snapshot_high, packet.accept);
    end else begin
      if (stash_bound() < DROP_LEVEL)
        fail($sformatf("%s: insert of %012h dropped while the stash cannot be full (at most %0d held)",
                       where, sig, stash_bound()));
      count_drops++;
      model_status[0] = 1'b1;
    end
  endfunction

  function automatic void check_register_read(packet_t packet, logic [31:0] word);
    logic [7:0] address;
    logic [31:0] expected;
    logic [31:0] status_mask;
    int level;
    int value_low;
    int value_high;
    bit in_range;
    string where;
    address = packet.window[7:0];
    where = $sformatf("read of register %02h accepted at %0d", address, packet.accept);
    if (keep_register_results)
      register_results.push_back(word);
    case (address)
      ADDRESS_ID: expected = DESIGN_ID;
      ADDRESS_CONTROL: expected = {31'b0, model_control};
      ADDRESS_AGE_LIMIT: expected = 32'(model_age_limit);
      ADDRESS_PRESCALE: expected = 32'(model_prescale);
      ADDRESS_PACKETS: expected = count_packets;
      ADDRESS_DUPLICATES: expected = count_duplicates;
      ADDRESS_INSERTS: expected = count_inserts;
      ADDRESS_DROPS: expected = count_drops;
      ADDRESS_STATUS: begin
        status_mask = CHAIN_STATUS ? 32'hFFFF_FFFB : 32'hFFFF_FFFF;
        expect_true((word & status_mask) == {30'b0, model_status},
                    $sformatf("%s: STATUS %08h, expected %08h", where, word, {30'b0, model_status}));
        model_status = 2'b00;
        return;
      end
      ADDRESS_TIME: begin
        value_low = time_low_at[packet.accept];
        value_high = time_high_at[packet.offer];
        in_range = 1'b0;
        for (int v = value_low; v <= value_high; v++)
          if (word == 32'(v % 32768))
            in_range = 1'b1;
        expect_true(in_range, $sformatf("%s: TIME %0d outside %0d to %0d", where, word, value_low, value_high));
        return;
      end
      ADDRESS_STASH_LEVEL: begin
        level = int'(word);
        expect_true(word[31:5] == 0 && level <= stash_bound() && level >= stash_required(packet.accept),
                    $sformatf("%s: STASH_LEVEL %0d outside %0d to %0d", where, word,
                              stash_required(packet.accept), stash_bound()));
        return;
      end
      ADDRESS_STASH_INSERTS: begin
        expect_true(word >= last_stash_inserts && (stash_ever || word == 0),
                    $sformatf("%s: STASH_INS %0d after %0d (stash used: %0d)", where, word, last_stash_inserts, stash_ever));
        expect_true(word >= 32'(stash_required(packet.accept)),
                    $sformatf("%s: STASH_INS %0d below the stash level", where, word));
        last_stash_inserts = word;
        return;
      end
      ADDRESS_KICKS: begin
        expect_true(word >= last_kicks && (stash_ever || word == 0),
                    $sformatf("%s: KICKS %0d after %0d (stash used: %0d)", where, word, last_kicks, stash_ever));
        last_kicks = word;
        return;
      end
      default: expected = 32'h0;
    endcase
    expect_true(word == expected, $sformatf("%s: %08h, expected %08h", where, word, expected));
  endfunction

  function automatic void check_config(packet_t packet, logic [31:0] word);
    logic [5:0] opcode;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    slot_result_t result;
    int profile;
    opcode = packet.desc[21:16];
    profile = packet.desc[27:22];
    address = packet.window[7:0];
    data = packet.window[63:32];
    expected = 32'h0;
    case (opcode)
      OPCODE_READ: begin
        check_register_read(packet, word);
        return;
      end
      OPCODE_WRITE: begin
        case (address)
          ADDRESS_CONTROL: model_control = data[0];
          ADDRESS_AGE_LIMIT: begin
            model_age_limit = int'(data[13:0]);
            if (packet.log_index >= 0 && packet.log_index < limit_log.size())
              limit_log[packet.log_index].word = packet.offer;
          end
          ADDRESS_PRESCALE: begin
            model_prescale = int'(data[7:0]);
            prescale_answered(packet.prescale_before, model_prescale);
          end
          default: ;
        endcase
      end
      OPCODE_FLUSH: clear_table();
      OPCODE_PROFILE_WRITE: profile_model[profile] = packet.window;
      OPCODE_PROFILE_READ: expected = profile_model[profile][32 * packet.window[3:0] +: 32];
      OPCODE_SLOT_READ: begin
        result.index = packet.window[7:0];
        result.bank = packet.window[9:8];
        result.slot = packet.window[18:16];
        result.half = packet.window[24];
        result.value = word;
        if (int'(result.slot) < SLOTS) begin
          slot_results.push_back(result);
          return;
        end
      end
      default: ;
    endcase
    expect_true(word == expected, $sformatf("configuration opcode %02h tag %04h accepted at %0d: %08h, expected %08h",
                                            opcode, packet.desc[15:0], packet.accept, word, expected));
  endfunction

  function automatic void check_word(packet_t packet, logic [31:0] word);
    logic [31:0] expected;
    if (packet.beats != 2) begin
      expected = {3'b001, 13'b0, packet.desc[15:0]};
      expect_true(word == expected, $sformatf("misframed packet of %0d beats accepted at %0d: %08h, expected %08h",
                                              packet.beats, packet.accept, word, expected));
      model_status[1] = 1'b1;
    end else if (packet.desc[31:28] == CONFIG_CLASS) begin
      check_config(packet, word);
    end else begin
      check_probe(packet, word);
    end
  endfunction

  // DRIVER
  bit     head_fresh;
  int     idle_left;
  int     gap_percent;
  int     withdraw_percent;
  int     ready_percent;
  int     ready_low_left;

  function automatic void drive_idle();
    hdr_valid = 1'b0;
    hdr_last = $urandom_range(1);
    hdr_desc = $urandom;
    hdr_data[31:0] = $urandom;
  endfunction

  always @(negedge clk) begin
    if (stimulus::beats.size() > 0) begin
      if (head_fresh) begin
        idle_left = 0;
        if ($urandom_range(99) < gap_percent)
          idle_left = 1 + $urandom_range(3);
        head_fresh = 1'b0;
      end
      if (idle_left > 0) begin
        idle_left--;
        drive_idle();
      end else if ($urandom_range(99) < withdraw_percent) begin
        drive_idle();
      end else begin
        hdr_valid = 1'b1;
        hdr_data = stimulus::beats[0].data;
        hdr_desc = stimulus::beats[0].desc;
        hdr_last = stimulus::beats[0].last;
      end
    end else begin
      drive_idle();
      head_fresh = 1'b1;
    end
    if (ready_low_left > 0) begin
      ready_low_left--;
      vrd_ready = 1'b0;
    end else begin
      vrd_ready = ($urandom_range(99) < ready_percent);
    end
  end

  // MONITOR
  packet_t     outstanding [$];
  window_t     frame_window;
  logic [31:0] frame_desc;
  int          frame_beats;
  int          reset_low_count;
  bit          judging;
  bit          waiting_ready;
  longint      release_cycle;
  bit          first_ready_offered;
  longint      flush_block_until;
  longint      last_take;
  longint      last_config_offer;
  bit          hold_pending;
  logic [31:0] hold_data;
  longint      accepted_probes;
  longint      words_taken;
  int          max_outstanding;
  longint      last_progress;

  function automatic void complete_packet();
    packet_t packet;
    logic [31:0] data;
    packet.window = frame_window;
    packet.desc = frame_desc;
    packet.beats = frame_beats;
    packet.accept = cycle;
    packet.offer = -1;
    packet.log_index = -1;
    packet.prescale_before = 0;
    data = frame_window[63:32];
    if (frame_beats == 2 && frame_desc[31:28] == CONFIG_CLASS) begin
      if (frame_desc[21:16] == OPCODE_WRITE && frame_window[7:0] == ADDRESS_AGE_LIMIT) begin
        limit_log.push_back('{accept: cycle, word: -1, new_value: int'(data[13:0])});
        packet.log_index = limit_log.size() - 1;
        shadow_age_limit = int'(data[13:0]);
      end
      if (frame_desc[21:16] == OPCODE_WRITE && frame_window[7:0] == ADDRESS_PRESCALE) begin
        packet.prescale_before = shadow_prescale;
        shadow_prescale = int'(data[7:0]);
        prescale_accepted(shadow_prescale);
      end
      if (frame_desc[21:16] == OPCODE_FLUSH)
        flush_block_until = cycle + TABLE_CLEAR_CYCLES;
    end else if (frame_beats == 2) begin
      accepted_probes++;
    end
    outstanding.push_back(packet);
    if (outstanding.size() > max_outstanding)
      max_outstanding = outstanding.size();
    if (outstanding.size() > CREDITS)
      fail($sformatf("%0d packets accepted and not answered", outstanding.size()));
  endfunction

  function automatic void watch_reset();
    if (!rst_n) begin
      reset_low_count++;
      if (reset_low_count == VALID_RESET_CYCLES + 1) begin
        judging = 1'b1;
        outstanding.delete();
        frame_beats = 0;
        core_active = 1'b0;
        flush_block_until = 0;
        hold_pending = 1'b0;
        reset_model();
      end
      if (reset_low_count > READY_RESET_CYCLES && judging && hdr_ready)
        fail("hdr_ready high more than 6 cycles into a core reset");
      if (reset_low_count > VALID_RESET_CYCLES && judging && vrd_valid)
        fail("vrd_valid high more than 7 cycles into a core reset");
    end else if (reset_low_count > 0) begin
      reset_low_count = 0;
      waiting_ready = 1'b1;
      release_cycle = cycle;
      first_ready_offered = 1'b0;
      start_core_time();
    end
    if (waiting_ready && rst_n && judging) begin
      if (hdr_ready) begin
        waiting_ready = 1'b0;
        first_ready_offered = hdr_valid;
      end else if (cycle - release_cycle > RESET_READY_CYCLES) begin
        fail("hdr_ready still low 400 cycles after the core reset");
        waiting_ready = 1'b0;
      end
    end
  endfunction

  function automatic void watch_verdicts();
    packet_t packet;
    longint deadline;
    bit quiet;
    quiet = rst_n && reset_low_count == 0;
    if (hold_pending && quiet) begin
      if (!vrd_valid)
        fail("vrd_valid fell before the word was taken");
      else if (vrd_data != hold_data)
        fail($sformatf("vrd_data changed from %08h to %08h before the word was taken", hold_data, vrd_data));
    end
    hold_pending = vrd_valid && !vrd_ready && quiet;
    hold_data = vrd_data;
    if (vrd_valid && outstanding.size() > 0 && outstanding[0].offer < 0) begin
      outstanding[0].offer = cycle;
      if (outstanding[0].beats == 2 && outstanding[0].desc[31:28] == CONFIG_CLASS)
        last_config_offer = cycle;
    end
    if (vrd_valid && outstanding.size() == 0) begin
      if (reset_low_count == 0)
        fail($sformatf("word %08h offered with no packet outstanding", vrd_data));
      return;
    end
    if (vrd_valid && vrd_ready) begin
      last_progress = cycle;
      packet = outstanding.pop_front();
      check_word(packet, vrd_data);
      last_take = cycle;
      words_taken++;
    end
    if (outstanding.size() > 0 && !vrd_valid && quiet) begin
      packet = outstanding[0];
      if (!(packet.beats == 2 && packet.desc[31:28] == CONFIG_CLASS)) begin
        deadline = packet.accept + VERDICT_LATENCY;
        if (last_take + 4 > deadline)
          deadline = last_take + 4;
        if (last_config_offer + VERDICT_LATENCY > deadline)
          deadline = last_config_offer + VERDICT_LATENCY;
        if (cycle == deadline + 1)
          fail($sformatf("no word for the packet tag %04h accepted at %0d", packet.desc[15:0], packet.accept));
      end
    end
  endfunction

  function automatic void watch_header();
    if (!(hdr_valid && hdr_ready))
      return;
    last_progress = cycle;
    if (stimulus::beats.size() > 0)
      void'(stimulus::beats.pop_front());
    head_fresh = 1'b1;
    if (cycle < flush_block_until)
      fail($sformatf("beat accepted %0d cycles after a flush", cycle - (flush_block_until - TABLE_CLEAR_CYCLES)));
    if (frame_beats == 0) begin
      frame_desc = hdr_desc;
      frame_window = '0;
      frame_window[255:0] = hdr_data;
    end else if (frame_beats == 1) begin
      frame_window[511:256] = hdr_data;
    end
    frame_beats++;
    if (hdr_last) begin
      complete_packet();
      frame_beats = 0;
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running", test_name));
      finish_run();
    end
    if (stimulus::beats.size() == 0 && outstanding.size() == 0)
      last_progress = cycle;
    if (cycle - last_progress > 5000) begin
      fail("no beat accepted and no word taken for 5000 cycles");
      finish_run();
    end
    advance_time();
    watch_reset();
    if (judging) begin
      watch_verdicts();
      watch_header();
    end else if (hdr_valid && hdr_ready) begin
      if (stimulus::beats.size() > 0)
        void'(stimulus::beats.pop_front());
      head_fresh = 1'b1;
    end
  end

  // STIMULUS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_room(int limit);
    while (stimulus::beats.size() >= limit)
      @(posedge clk);
  endtask

  task automatic wait_drained(int timeout);
    int waited;
    waited = 0;
    while (stimulus::beats.size() != 0 || outstanding.size() != 0 || frame_beats != 0) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("not drained after %0d cycles: %0d beats queued, %0d packets outstanding",
                       timeout, stimulus::beats.size(), outstanding.size()));
        return;
      end
    end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    repeat (2) @(posedge clk);
    while (waiting_ready || !rst_n) begin
      @(posedge clk);
      waited++;
      if (waited > RESET_READY_CYCLES + 50) begin
        fail("hdr_ready never rose");
        finish_run();
      end
    end
  endtask

  task automatic pulse_core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_timebase_reset(int cycles);
    @(negedge tb_clk);
    tb_rst_n = 1'b0;
    repeat (cycles) @(negedge tb_clk);
    tb_rst_n = 1'b1;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    tb_rst_n = 1'b0;
    repeat (TIMEBASE_RESET_CYCLES + 2) @(negedge tb_clk);
    tb_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
  endtask

  // waits for the negedge nearest to a tick end plus an offset in clk cycles
  task automatic wait_tick_offset(int offset);
    real target;
    target = last_tick_edge + TICK_PERIOD + offset * clk_period;
    while (target < $realtime + 2.0 * clk_period)
      target += TICK_PERIOD;
    while ($realtime < target)
      @(negedge clk);
  endtask

  task automatic wait_time(int target);
    while (time_low < target)
      @(posedge clk);
  endtask

  // The timebase runs fast only while the table is empty, to bring the coarse time near its wrap in a short run.
  // Ticks are then 8 core cycles apart, still more than the tick synchronizer needs.
  task automatic run_time_to(int target);
    tb_clk_period = 8.0 * clk_period / TICK_DIVIDE;
    while (time_high < target)
      @(posedge clk);
    tb_clk_period = TB_CLK_PERIOD;
  endtask

  // COLLISION SETS
  function automatic window_t background_window();
    window_t window;
    logic [31:0] index;
    bit clash;
    do begin
      window = random_window();
      index = index_word(signature_of(window));
      clash = 1'b0;
      for (int b = 0; b < 4; b++)
        if (group_active && index[8 * b +: 8] == group_index[8 * b +: 8])
          clash = 1'b1;
    end while (clash);
    return window;
  endfunction

  // BUCKET MODEL
  // Exact only while no insert meets four full buckets, because the engine then has nothing to move.
  typedef struct packed {
    signature_t   sig;
    logic [31:0]  index;
    logic [1:0]   bank;
  } placement_t;

  int          bucket_level [4][256];
  bit          bucket_used [4][256];
  placement_t  placements [$];

  function automatic void clear_buckets();
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 256; i++) begin
        bucket_level[b][i] = 0;
        bucket_used[b][i] = 1'b0;
      end
  endfunction

  function automatic logic [7:0] fresh_index(int bank);
    logic [7:0] index;
    do
      index = 8'($urandom);
    while (bucket_used[bank][index]);
    bucket_used[bank][index] = 1'b1;
    return index;
  endfunction

  function automatic logic [31:0] fresh_buckets();
    logic [31:0] index;
    for (int b = 0; b < 4; b++)
      index[8 * b +: 8] = fresh_index(b);
    return index;
  endfunction

  // most free slots, ties to the lowest bank
  function automatic int place_entry(logic [31:0] index);
    int best;
    best = 0;
    for (int b = 1; b < 4; b++)
      if (bucket_level[b][index[8 * b +: 8]] < bucket_level[best][index[8 * best +: 8]])
        best = b;
    bucket_level[best][index[8 * best +: 8]]++;
    return best;
  endfunction

  function automatic signature_t send_new(logic [31:0] index, output int bank);
    window_t window;
    window = hash_solver::with_index(index);
    stimulus::send_probe(window, 0);
    bank = place_entry(index);
    return signature_of(window);
  endfunction

  // a group's members fill its four buckets in turn
  task automatic fill_bucket(int bank, logic [7:0] index, int level);
    logic [31:0] group;
    int placed;
    group = fresh_buckets();
    group[8 * bank +: 8] = index;
    while (bucket_level[bank][index] < level) begin
      wait_room(16);
      void'(send_new(group, placed));
    end
  endtask

  // insert, then probes right behind it
  task automatic send_behind(logic [31:0] first, int bank, int distance);
    int placed;
    void'(send_new(first, placed));
    expect_true(placed == bank, $sformatf("bucket model: first insert went to bank %0d, not %0d", placed, bank));
    for (int i = 1; i < distance; i++)
      void'(send_new(fresh_buckets(), placed));
  endtask

  // The last probe wins its tie for the bank only while the first insert, still in flight, counts as one slot.
  task automatic send_tie(int bank, int distance);
    logic [31:0] target;
    logic [31:0] first;
    signature_t sig;
    int level;
    int placed;
    target = fresh_buckets();
    for (int b = 0; b < 4; b++) begin
      if (bank == 3)
        level = (b < 2) ? 3 : (b == 2) ? 2 : 0;
      else
        level = (b < bank) ? 2 : (b == bank) ? 0 : 1;
      fill_bucket(b, target[8 * b +: 8], level);
    end
    first = fresh_buckets();
    for (int b = 0; b <= bank; b++)
      first[8 * b +: 8] = target[8 * b +: 8];
    wait_room(4);
    send_behind(first, bank, distance);
    sig = send_new(target, placed);
    expect_true(placed == bank, $sformatf("bucket model: tie went to bank %0d, not %0d", placed, bank));
    placements.push_back('{sig: sig, index: target, bank: 2'(bank)});
  endtask

  // A group of 4 * SLOTS fills every slot of its four buckets, all with one stamp.
  task automatic send_full_set(int stamp_bits);
    logic [31:0] group;
    signature_t sig;
    int placed;
    int previous;
    wait_drained(3000);
    do begin
      previous = time_low;
      @(posedge clk);
    end while (time_low == previous || time_low % 64 != stamp_bits);
    group = fresh_buckets();
    for (int m = 0; m < 4 * SLOTS; m++)
      sig = send_new(group, placed);
    placements.push_back('{sig: sig, index: group, bank: 2'(placed)});
  endtask

  // every slot of four fresh buckets, in the order that the bucket model places them
  function automatic void send_group(ref window_t members [$]);
    logic [31:0] group;
    window_t window;
    int placed;
    group = fresh_buckets();
    for (int m = 0; m < 4 * SLOTS; m++) begin
      window = hash_solver::with_index(group);
      stimulus::send_probe(window, 0);
      members.push_back(window);
      placed = place_entry(group);
    end
    placements.push_back('{sig: signature_of(window), index: group, bank: 2'(placed)});
  endfunction

  task automatic check_placements();
    logic [31:0] low_half [int];
    logic [31:0] high_half [int];
    logic [7:0] index;
    signature_t sig;
    logic [14:0] stamp;
    int key;
    int valid_slots;
    int found;
    slot_results.delete();
    foreach (placements[i])
      for (int b = 0; b < 4; b++)
        for (int s = 0; s < SLOTS; s++)
          for (int half = 0; half < 2; half++) begin
            wait_room(32);
            stimulus::read_slot(b, placements[i].index[8 * b +: 8], s, half);
          end
    wait_drained(20000);
    foreach (slot_results[i]) begin
      key = {slot_results[i].bank, slot_results[i].index, slot_results[i].slot};
      if (slot_results[i].half)
        high_half[key] = slot_results[i].value;
      else
        low_half[key] = slot_results[i].value;
    end
    foreach (placements[i])
      for (int b = 0; b < 4; b++) begin
        index = placements[i].index[8 * b +: 8];
        valid_slots = 0;
        found = 0;
        for (int s = 0; s < SLOTS; s++) begin
          key = {2'(b), index, 3'(s)};
          if (high_half.exists(key) && low_half.exists(key) && high_half[key][31]) begin
            sig = {high_half[key][15:0], low_half[key]};
            stamp = high_half[key][30:16];
            valid_slots++;
            if (sig == placements[i].sig)
              found++;
            expect_true(entries.exists(sig) && stamp_within(stamp, entries[sig]),
                        $sformatf("placement: bank %0d bucket %02h slot %0d holds %012h with stamp %0d",
                                  b, index, s, sig, stamp));
          end
        end
        expect_true(valid_slots == bucket_level[b][index],
                    $sformatf("placement: bank %0d bucket %02h holds %0d entries, expected %0d",
                              b, index, valid_slots, bucket_level[b][index]));
        expect_true(found == ((b == placements[i].bank) ? 1 : 0),
                    $sformatf("placement: %012h found %0d times in bank %0d, expected in bank %0d",
                              placements[i].sig, found, b, placements[i].bank));
      end
  endtask

  // TESTS
  window_t pool [$];

  function automatic void fill_pool(int size);
    pool.delete();
    for (int i = 0; i < size; i++)
      pool.push_back(random_window());
  endfunction

  function automatic window_t pool_pick();
    return pool[$urandom_range(pool.size() - 1)];
  endfunction

  task automatic test_smoke();
    window_t partial;
    partial = random_data::mask(50);
    stimulus::read_register(ADDRESS_ID);
    stimulus::read_register(ADDRESS_CONTROL);
    stimulus::read_register(ADDRESS_AGE_LIMIT);
    stimulus::read_register(ADDRESS_PRESCALE);
    stimulus::read_register(ADDRESS_STATUS);
    stimulus::read_register(ADDRESS_PACKETS);
    stimulus::read_profile(5, 3);
    stimulus::write_profile(0, '1);
    stimulus::write_profile(5, partial);
    stimulus::write_profile(63, {256'(0), {256{1'b1}}} ^ {random_beat(), 256'(0)});
    stimulus::read_profile(5, 0);
    stimulus::read_profile(5, 15);
    stimulus::read_profile(63, 9);
    stimulus::write_register(ADDRESS_AGE_LIMIT, 500);
    stimulus::read_register(ADDRESS_AGE_LIMIT);
    wait_drained(2000);
    fill_pool(60);
    ready_percent = 90;
    gap_percent = 20;
    withdraw_percent = 10;
    for (int i = 0; i < 300; i++) begin
      wait_room(16);
      case ($urandom_range(3))
        0: stimulus::send_probe(pool_pick(), 5);
        1: stimulus::send_probe(pool_pick(), 63);
        default: stimulus::send_probe(pool_pick(), 0);
      endcase
      if (i % 100 == 50)
        stimulus::read_counters();
    end
    wait_drained(2000);
    stimulus::read_counters();
    wait_drained(2000);
    expect_true(count_packets == 300, $sformatf("smoke: %0d probes counted", count_packets));
    expect_true(count_duplicates > 60 && count_inserts > 50, "smoke: too few duplicates or inserts");
  endtask

  // pairs one signature bit apart, and identical pairs
  task automatic send_near_pairs(int bit_number, int distance);
    signature_t flip;
    window_t low_window;
    window_t high_window;
    flip = signature_t'(1) << bit_number;
    for (int pair = 0; pair < 4; pair++) begin
      low_window = random_window();
      if ((signature_of(low_window) & flip) != 0)
        low_window = low_window ^ hash_solver::change(0, flip);
      high_window = low_window ^ hash_solver::change(0, flip);
      stimulus::send_probe((pair == 0 || pair == 3) ? low_window : high_window, 0);
      for (int i = 1; i < distance; i++)
        stimulus::send_probe(random_window(), 0);
      stimulus::send_probe((pair == 1 || pair == 3) ? low_window : high_window, 0);
    end
  endtask

  // extreme signature behind a write to its bucket
  task automatic send_extreme(signature_t sig, int bank, int distance);
    logic [31:0] own;
    logic [31:0] first;
    window_t window;
    stimulus::send_flush();
    clear_buckets();
    own = index_word(sig);
    for (int b = 0; b < 4; b++)
      bucket_used[b][own[8 * b +: 8]] = 1'b1;
    first = fresh_buckets();
    first[8 * bank +: 8] = own[8 * bank +: 8];
    for (int b = 0; b < bank; b++)
      fill_bucket(b, first[8 * b +: 8], 1);
    window = hash_solver::with_signature(sig);
    wait_room(4);
    send_behind(first, bank, distance);
    stimulus::send_probe(window, 0);
    stimulus::send_probe(random_window(), 0);
    stimulus::send_probe(window, 0);
  endtask

  task automatic test_collide();
    window_t base;
    window_t window;
    int members;
    int capacity;
    stimulus::write_profile(0, '1);
    collision_set::choose_bits(42);
    stimulus::write_profile(1, collision_set::mask);
    wait_drained(2000);
    ready_percent = 100;
    gap_percent = 0;

    // pairs two cycles apart
    for (int i = 0; i < 30; i++) begin
      window = random_window();
      stimulus::send_probe(window, 0);
      stimulus::send_probe(window, 0);
    end
    for (int offset = -6; offset <= 10; offset++) begin
      wait_drained(500);
      wait_tick_offset(offset);
      window = random_window();
      stimulus::send_probe(window, 0);
      stimulus::send_probe(window, 0);
    end
    wait_drained(1000);

    // signatures one bit apart, one to three packets apart
    for (int bit_number = 0; bit_number < 48; bit_number++)
      for (int distance = 1; distance <= 3; distance++) begin
        wait_room(8);
        send_near_pairs(bit_number, distance);
      end
    wait_drained(3000);

    // extreme signatures against a write to their bucket
    stimulus::write_register(ADDRESS_AGE_LIMIT, MAX_AGE_LIMIT);
    for (int bank = 0; bank < 4; bank++)
      for (int distance = 1; distance <= 4; distance++) begin
        send_extreme('0, bank, distance);
        send_extreme('1, bank, distance);
      end
    stimulus::write_register(ADDRESS_AGE_LIMIT, RESET_AGE_LIMIT);
    stimulus::send_flush();
    wait_drained(3000);

    // shared buckets in some banks
    for (int pattern = 0; pattern < 4; pattern++) begin
      logic [3:0] banks;
      banks = (pattern == 0) ? 4'b0001 : (pattern == 1) ? 4'b0110 : (pattern == 2) ? 4'b1011 : 4'b1111;
      collision_set::share_buckets(banks);
      base = random_window();
      members = (pattern == 3) ? BUCKET_SLOTS + 4 : 12;
      for (int m = 0; m < members; m++) begin
        stimulus::send_probe(collision_set::window(base, m + 1), 1);
        stimulus::send_probe(random_window(), 0);
      end
      for (int m = 0; m < members; m++) begin
        wait_room(16);
        stimulus::send_probe(collision_set::window(base, m + 1), 1);
      end
      wait_drained(3000);
    end
    stimulus::read_register(ADDRESS_STASH_LEVEL);
    stimulus::read_register(ADDRESS_STASH_INSERTS);
    stimulus::send_flush();
    wait_drained(2000);

    // one bucket in every bank, filled past the stash
    collision_set::share_buckets(4'b1111);
    expect_true(collision_set::kernel.size() >= 8, $sformatf("collision kernel of %0d vectors", collision_set::kernel.size()));
    base = random_window();
    start_group(index_word(signature_of(base & collision_set::mask)));
    capacity = BUCKET_SLOTS + DROP_LEVEL;
    for (int m = 1; m <= capacity + 8; m++) begin
      wait_room(12);
      stimulus::send_probe(collision_set::window(base, m), 1);
      if (m % 3 == 0)
        stimulus::send_probe(background_window(), 0);
    end
    wait_drained(3000);
    wait_cycles(200);
    stimulus::write_register(ADDRESS_STATUS, 32'h0);
    stimulus::read_register(ADDRESS_STATUS);
    stimulus::read_register(ADDRESS_DROPS);
    stimulus::read_register(ADDRESS_STASH_LEVEL);
    stimulus::read_register(ADDRESS_STASH_INSERTS);
    stimulus::read_register(ADDRESS_KICKS);
    stimulus::read_register(ADDRESS_STATUS);
    wait_drained(2000);
    expect_true(count_drops == 8, $sformatf("collide: %0d inserts dropped, expected 8", count_drops));

    // every recorded member is still found, the dropped ones are dropped again
    for (int m = capacity + 8; m >= 1; m--) begin
      wait_room(12);
      stimulus::send_probe(collision_set::window(base, m), 1);
      if (m % 4 == 0)
        stimulus::send_probe(background_window(), 0);
    end
    wait_drained(3000);
    stimulus::read_counters();
    wait_drained(2000);
    expect_true(count_drops == 16, $sformatf("collide: %0d inserts dropped, expected 16", count_drops));

    // enough dropped members to carry DROPS past bit 6
    for (int m = capacity + 9; m <= capacity + 72; m++) begin
      wait_room(12);
      stimulus::send_probe(collision_set::window(base, m), 1);
    end
    stimulus::read_register(ADDRESS_DROPS);
    stimulus::read_register(ADDRESS_STATUS);
    wait_drained(3000);
    expect_true(count_drops == 80, $sformatf("collide: %0d inserts dropped, expected 80", count_drops));

    // expiry with the scrubber running: nothing expired may match
    stimulus::write_register(ADDRESS_AGE_LIMIT, 1);
    wait_drained(500);
    wait_cycles(int'(3.2 * TICK_PERIOD / clk_period));

    // The engine frees an expired stash entry within a few hundred cycles, so an idle stash is empty by now.
    wait_cycles(1000);
    keep_register_results = 1'b1;
    register_results.delete();
    stimulus::read_register(ADDRESS_STASH_LEVEL);
    wait_drained(500);
    keep_register_results = 1'b0;
    expect_true(register_results.size() == 1 && register_results[0] == 0,
                $sformatf("collide: %0d stash entries held long after they expired", register_results[0]));
    for (int m = 1; m <= capacity; m++) begin
      wait_room(12);
      stimulus::send_probe(collision_set::window(base, m), 1);
    end
    for (int m = 1; m <= capacity; m++) begin
      wait_room(12);
      stimulus::send_probe(collision_set::window(base, m), 1);
    end
    wait_drained(3000);
    stimulus::write_register(ADDRESS_AGE_LIMIT, RESET_AGE_LIMIT);
    stimulus::send_flush();
    for (int m = 1; m <= capacity; m++) begin
      wait_room(12);
      stimulus::send_probe(collision_set::window(base, m), 1);
    end
    wait_drained(3000);
    stimulus::read_counters();
    wait_drained(2000);
  endtask

  task automatic test_stash();
    window_t base;
    int capacity;
    collision_set::choose_bits(40);
    stimulus::write_profile(2, collision_set::mask);
    collision_set::share_buckets(4'b1111);
    base = random_window();
    start_group(index_word(signature_of(base & collision_set::mask)));
    capacity = BUCKET_SLOTS + DROP_LEVEL;
    wait_drained(1000);
    for (int m = 1; m <= capacity + 3; m++) begin
      stimulus::send_probe(collision_set::window(base, m), 2);
      wait_drained(500);
      wait_cycles(60);
      stimulus::read_register(ADDRESS_STASH_LEVEL);
      stimulus::read_register(ADDRESS_STATUS);
      if (m % 4 == 0) begin
        stimulus::read_register(ADDRESS_STASH_INSERTS);
        stimulus::read_register(ADDRESS_KICKS);
      end
      wait_drained(500);
    end
    expect_true(count_drops == 3, $sformatf("stash: %0d inserts dropped, expected 3", count_drops));
    stimulus::send_flush();
    stimulus::read_register(ADDRESS_STASH_LEVEL);
    slot_results.delete();
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < SLOTS; s++)
        for (int half = 0; half < 2; half++)
          stimulus::read_slot(b, group_index[8 * b +: 8], s, half);
    wait_drained(2000);
    expect_true(slot_results.size() == 8 * SLOTS, "stash: slot reads lost");
    foreach (slot_results[i])
      expect_true(slot_results[i].value == 0, $sformatf("stash: bank %0d slot %0d reads %08h after the flush",
                                                        slot_results[i].bank, slot_results[i].slot, slot_results[i].value));
    for (int m = 1; m <= capacity; m++)
      stimulus::send_probe(collision_set::window(base, m), 2);
    wait_drained(3000);
    stimulus::read_counters();
    wait_drained(1000);
  endtask

  task automatic test_config();
    window_t base;
    window_t partial;
    int choice;
    stimulus::write_profile(0, '1);
    partial = random_data::mask(30);
    stimulus::write_profile(9, partial);
    collision_set::choose_bits(40);
    stimulus::write_profile(3, collision_set::mask);
    fill_pool(60);
    wait_drained(2000);
    ready_percent = 85;
    gap_percent = 15;
    withdraw_percent = 10;

    // configuration mixed into traffic
    for (int i = 0; i < 400; i++) begin
      wait_room(20);
      stimulus::send_probe(pool_pick(), ($urandom_range(3) == 0) ? 9 : 0);
      if ($urandom_range(3) == 0) begin
        choice = $urandom_range(11);
        case (choice)
          0: stimulus::write_register(ADDRESS_AGE_LIMIT, 32'($urandom_range(200, 3000)) | ($urandom << 14));
          1: stimulus::write_register(ADDRESS_CONTROL, ($urandom_range(4) == 0) ? 32'hFFFF_FFFE : $urandom | 1);
          2: stimulus::read_register(8'($urandom_range(15)));
          3: stimulus::read_register(ADDRESS_STATUS);
          4: stimulus::send_misframed(1, 4'($urandom_range(14)));
          5: stimulus::read_profile(9, $urandom_range(15));
          6: stimulus::write_profile(9, random_data::mask(30));
          7: stimulus::read_slot($urandom_range(3), $urandom_range(255), $urandom_range(7), $urandom_range(1));
          8: stimulus::send_config(6'($urandom_range(7, 63)), $urandom_range(63), random_beat(), random_beat());
          9: stimulus::write_register(8'($urandom_range(4, 255)), $urandom);
          10: stimulus::read_register(8'($urandom_range(16, 255)));
          default: stimulus::read_register(ADDRESS_TIME);
        endcase
      end
    end
    stimulus::write_register(ADDRESS_CONTROL, 1);
    wait_drained(3000);
    stimulus::read_counters();

    // flush in traffic, then at once the same signatures
    for (int i = 0; i < 30; i++)
      stimulus::send_probe(pool[i], 0);
    stimulus::send_flush();
    for (int i = 0; i < 30; i++)
      stimulus::send_probe(pool[i], 0);
    for (int i = 0; i < 30; i++)
      stimulus::send_probe(pool[i], 0);
    wait_drained(3000);

    // drop and framing events against STATUS reads
    collision_set::share_buckets(4'b1111);
    base = random_window();
    start_group(index_word(signature_of(base & collision_set::mask)));
    for (int m = 1; m <= BUCKET_SLOTS + DROP_LEVEL + 4; m++) begin
      wait_room(12);
      stimulus::send_probe(collision_set::window(base, m), 3);
      if (m % 5 == 0)
        stimulus::read_register(ADDRESS_STATUS);
      if (m % 7 == 0)
        stimulus::send_misframed(1, 4'hF);
    end
    stimulus::read_register(ADDRESS_STATUS);
    stimulus::read_register(ADDRESS_STATUS);
    stimulus::read_register(ADDRESS_DROPS);
    wait_drained(3000);

    // flush while the stash holds members
    stimulus::send_flush();
    for (int m = 1; m <= BUCKET_SLOTS + 6; m++)
      stimulus::send_probe(collision_set::window(base, m), 3);
    wait_drained(3000);
    stimulus::read_register(ADDRESS_STASH_LEVEL);
    stimulus::send_flush();
    stimulus::read_register(ADDRESS_STASH_LEVEL);
    for (int m = 1; m <= BUCKET_SLOTS + 6; m++)
      stimulus::send_probe(collision_set::window(base, m), 3);
    for (int i = 0; i < 30; i++)
      stimulus::send_probe(pool[i], 0);
    wait_drained(3000);

    // filter off and on: the table is kept
    stimulus::write_register(ADDRESS_CONTROL, 0);
    for (int i = 0; i < 30; i++)
      stimulus::send_probe(pool[i], 0);
    stimulus::read_register(ADDRESS_PACKETS);
    stimulus::write_register(ADDRESS_CONTROL, 1);
    for (int i = 0; i < 30; i++)
      stimulus::send_probe(pool[i], 0);
    stimulus::read_counters();
    wait_drained(3000);
    for (int p = 0; p < 16; p++)
      stimulus::read_profile(9, p);
    wait_drained(2000);
  endtask

  task automatic test_backpressure();
    int long_stalls;
    stimulus::write_profile(0, '1);
    fill_pool(150);
    wait_drained(2000);
    ready_percent = 50;
    gap_percent = 0;
    long_stalls = 0;
    for (int i = 0; i < 500; i++) begin
      wait_room(8);
      stimulus::send_probe(pool_pick(), 0);
      if (i % 37 == 0)
        stimulus::read_register(ADDRESS_INSERTS);
      if (i % 100 == 40) begin
        // the input must take exactly 16 packets while no word is taken
        wait_cycles(3);
        @(negedge clk);
        ready_low_left = 120 + $urandom_range(100);
        for (int k = 0; k < 24; k++)
          stimulus::send_probe(pool_pick(), 0);
        wait_cycles(110);
        expect_true(outstanding.size() == CREDITS,
                    $sformatf("backpressure: %0d packets outstanding after a long stall", outstanding.size()));
        long_stalls++;
      end
      if (i % 100 == 80)
        ready_percent = 5 + $urandom_range(90);
    end
    ready_percent = 100;
    wait_drained(3000);
    stimulus::read_counters();
    wait_drained(2000);
    expect_true(long_stalls == 5 && max_outstanding == CREDITS, "backpressure: credit limit not reached");
  endtask

  task automatic test_reset_core();
    window_t recorded [$];
    window_t partial;
    logic [31:0] index;
    partial = random_data::mask(60);
    stimulus::write_profile(0, '1);
    stimulus::write_profile(2, partial);
    stimulus::write_register(ADDRESS_AGE_LIMIT, 77);
    stimulus::write_register(ADDRESS_PRESCALE, 0);
    fill_pool(80);
    wait_drained(2000);
    gap_percent = 0;
    withdraw_percent = 0;
    ready_percent = 70;

    for (int round = 0; round < 2; round++) begin
      // traffic, then a core reset with the input held valid
      for (int i = 0; i < 60; i++) begin
        recorded.push_back(pool[i]);
        stimulus::send_probe(pool[i], (i % 3 == 0) ? 2 : 0);
      end
      wait_cycles(40 + $urandom_range(30));
      pulse_core_reset(CORE_RESET_CYCLES + round * 17);

      // profiles first, so the access in the first ready cycle is a configuration packet
      stimulus::beats.delete();
      stimulus::write_profile(0, '1);
      stimulus::write_profile(2, partial);
      stimulus::read_profile(2, 1);
      stimulus::read_register(ADDRESS_AGE_LIMIT);
      for (int i = 0; i < 60; i++)
        stimulus::send_probe(recorded[i], (i % 3 == 0) ? 2 : 0);
      wait_ready();
      expect_true(first_ready_offered, "reset_core: no beat offered in the first ready cycle");
      wait_drained(3000);
      expect_true(count_inserts >= 55, "reset_core: recorded signatures were not new after the reset");
      stimulus::read_counters();
      wait_drained(2000);
      recorded.delete();
    end

    // the buckets of the signatures written before the reset read back empty
    for (int i = 0; i < 8; i++) begin
      index = index_word(signature_of(pool[i]));
      for (int b = 0; b < 4; b++)
        for (int s = 0; s < SLOTS; s++)
          stimulus::read_slot(b, index[8 * b +: 8], s, 1);
    end
    slot_results.delete();
    pulse_core_reset(CORE_RESET_CYCLES);
    stimulus::beats.delete();
    for (int i = 0; i < 8; i++) begin
      index = index_word(signature_of(pool[i]));
      for (int b = 0; b < 4; b++)
        for (int s = 0; s < SLOTS; s++)
          stimulus::read_slot(b, index[8 * b +: 8], s, 1);
    end
    wait_ready();
    wait_drained(3000);
    foreach (slot_results[i])
      expect_true(slot_results[i].value == 0,
                  $sformatf("reset_core: bank %0d bucket %02h slot %0d not zero after the reset",
                            slot_results[i].bank, slot_results[i].index, slot_results[i].slot));
    expect_true(slot_results.size() == 8 * 4 * SLOTS, "reset_core: slot reads lost");

    // a reset between the two beats of a packet
    stimulus::write_profile(0, '1);
    wait_drained(2000);
    stimulus::push_beat(pool[0][255:0], stimulus::probe_desc(0), 1'b0);
    while (stimulus::beats.size() != 0)
      @(posedge clk);
    wait_cycles(3);
    pulse_core_reset(CORE_RESET_CYCLES);
    stimulus::push_beat(pool[0][511:256], stimulus::probe_desc(0), 1'b1);
    stimulus::read_register(ADDRESS_STATUS);
    stimulus::read_register(ADDRESS_STATUS);
    stimulus::write_profile(0, '1);
    stimulus::send_probe(pool[0], 0);
    stimulus::send_probe(pool[0], 0);
    wait_ready();
    wait_drained(2000);
    expect_true(count_duplicates == 1 && count_inserts == 1, "reset_core: traffic after the split packet");
    stimulus::read_counters();
    wait_drained(2000);
  endtask

  task automatic test_reset_timebase();
    stimulus::write_profile(0, '1);
    fill_pool(200);
    wait_drained(2000);
    stimulus::write_register(ADDRESS_AGE_LIMIT, 3);
    ready_percent = 90;
    gap_percent = 10;
    for (int round = 0; round < 6; round++) begin
      fork
        begin
          for (int i = 0; i < 120; i++) begin
            wait_room(16);
            stimulus::send_probe(pool_pick(), 0);
            if (i % 10 == 0)
              stimulus::read_register(ADDRESS_TIME);
          end
        end
        begin
          wait_cycles(60 + $urandom_range(100));
          pulse_timebase_reset((round == 2) ? 150 : TIMEBASE_RESET_CYCLES + $urandom_range(3));
        end
      join
      wait_drained(3000);
    end
    stimulus::read_counters();
    wait_drained(2000);
    expect_true(count_duplicates > 100, "reset_timebase: too few duplicates");
  endtask

  task automatic scramble_state();
    stimulus::write_register(ADDRESS_AGE_LIMIT, $urandom);
    stimulus::write_register(ADDRESS_PRESCALE, $urandom_range(3));
    stimulus::write_register(ADDRESS_CONTROL, $urandom_range(3) != 0);
    stimulus::write_profile($urandom_range(1, 63), random_window());
    for (int i = 0; i < 6; i++)
      stimulus::send_probe(random_window(), $urandom_range(63));
  endtask

  task automatic test_reset_min();
    window_t window;
    int kind;
    fill_pool(20);
    stimulus::write_profile(0, '1);
    wait_drained(2000);
    gap_percent = 0;
    withdraw_percent = 0;
    ready_percent = 80;
    for (kind = 0; kind < 3; kind++) begin
      for (int offset = -4; offset <= 24; offset++) begin
        scramble_state();
        wait_drained(2000);
        scramble_state();
        for (int i = 0; i < 4; i++)
          stimulus::send_probe(pool_pick(), 0);
        wait_tick_offset(offset);
        window = random_window();
        if (kind == 0 || kind == 2) begin
          fork
            pulse_core_reset(CORE_RESET_CYCLES);
            if (kind == 2)
              pulse_timebase_reset(TIMEBASE_RESET_CYCLES);
          join
          stimulus::beats.delete();
          stimulus::send_probe(window, $urandom_range(63));
          stimulus::send_probe(random_window(), $urandom_range(63));
          stimulus::read_register(ADDRESS_TIME);
          stimulus::read_register(ADDRESS_AGE_LIMIT);
          stimulus::read_register(ADDRESS_PRESCALE);
          stimulus::read_register(ADDRESS_CONTROL);
          stimulus::read_counters();
          wait_ready();
          expect_true(first_ready_offered, "reset_min: no beat offered in the first ready cycle");
        end else begin
          pulse_timebase_reset(TIMEBASE_RESET_CYCLES);
          stimulus::send_probe(window, 0);
          stimulus::send_probe(window, 0);
          stimulus::read_register(ADDRESS_TIME);
        end
        wait_drained(3000);
      end
    end
    stimulus::read_counters();
    wait_drained(2000);
  endtask

  task automatic send_pair(int gap);
    window_t window;
    window = random_window();
    stimulus::send_probe(window, 0);
    if (gap > 2) begin
      wait_drained(200);
      wait_cycles(gap - 2);
    end
    stimulus::send_probe(window, 0);
  endtask

  task automatic test_ages();
    window_t kept [$];
    window_t expired [$];
    window_t fresh_before [$];
    window_t fresh_after [$];
    stimulus::write_profile(0, '1);
    wait_drained(2000);
    ready_percent = 100;
    gap_percent = 0;

    // limit 0 around a tick boundary
    stimulus::write_register(ADDRESS_AGE_LIMIT, 0);
    wait_drained(500);
    for (int offset = -40; offset <= 30; offset += 10) begin
      wait_tick_offset(offset);
      send_pair(2);
      wait_drained(300);
    end
    for (int i = 0; i < 6; i++) begin
      send_pair(2);
      send_pair(30);
      send_pair(140);
      wait_drained(500);
    end

    // limit 1 over one and two ticks
    stimulus::write_register(ADDRESS_AGE_LIMIT, 1);
    wait_drained(500);
    for (int i = 0; i < 4; i++) begin
      send_pair(int'(TICK_PERIOD / clk_period) + 5 * i);
      send_pair(int'(2.0 * TICK_PERIOD / clk_period) + 30);
      wait_drained(500);
    end

    // the largest limit
    stimulus::write_register(ADDRESS_AGE_LIMIT, 32'hFFFF_FFFF);
    stimulus::read_register(ADDRESS_AGE_LIMIT);
    wait_drained(500);
    for (int i = 0; i < 20; i++) begin
      kept.push_back(random_window());
      stimulus::send_probe(kept[i], 0);
    end
    wait_cycles(int'(3.0 * TICK_PERIOD / clk_period));
    foreach (kept[i])
      stimulus::send_probe(kept[i], 0);
    wait_drained(1000);

    // prescale, read back through TIME and limit 0
    stimulus::write_register(ADDRESS_PRESCALE, 32'hFFFF_FF03);
    stimulus::read_register(ADDRESS_PRESCALE);
    stimulus::write_register(ADDRESS_AGE_LIMIT, 0);
    wait_drained(500);
    for (int i = 0; i < 10; i++) begin
      stimulus::read_register(ADDRESS_TIME);
      send_pair(int'(TICK_PERIOD / clk_period));
      wait_drained(300);
    end
    stimulus::write_register(ADDRESS_PRESCALE, 1);
    wait_drained(500);
    for (int i = 0; i < 6; i++) begin
      stimulus::read_register(ADDRESS_TIME);
      send_pair(int'(0.5 * TICK_PERIOD / clk_period));
      wait_drained(300);
    end
    stimulus::write_register(ADDRESS_PRESCALE, 0);

    // expired entries revived by a larger limit
    stimulus::write_register(ADDRESS_AGE_LIMIT, 2);
    kept.delete();
    for (int i = 0; i < 20; i++) begin
      kept.push_back(random_window());
      stimulus::send_probe(kept[i], 0);
    end
    wait_drained(500);
    wait_cycles(int'(4.0 * TICK_PERIOD / clk_period));
    stimulus::write_register(ADDRESS_AGE_LIMIT, 500);
    foreach (kept[i])
      stimulus::send_probe(kept[i], 0);
    foreach (kept[i])
      stimulus::send_probe(kept[i], 0);
    stimulus::read_counters();
    wait_drained(2000);

    // across the wrap of the coarse time, in every slot of one bucket in each bank
    stimulus::write_register(ADDRESS_AGE_LIMIT, 200);
    stimulus::send_flush();
    wait_drained(2000);
    clear_buckets();
    placements.delete();
    run_time_to(32768 - 180);
    wait_time(32768 - 168);
    send_group(expired);
    wait_time(32768 - 68);
    send_group(fresh_before);
    wait_drained(500);
    check_placements();
    wait_time(32768 + 10);
    send_group(fresh_after);
    wait_drained(500);

    // The coarse time is now below the limit, so the fresh window wraps through zero. The first group is at least
    // 208 units old and must miss in every slot.
    wait_time(32768 + 40);
    foreach (expired[i])
      stimulus::send_probe(expired[i], 0);
    foreach (fresh_before[i])
      stimulus::send_probe(fresh_before[i], 0);
    foreach (fresh_after[i])
      stimulus::send_probe(fresh_after[i], 0);
    wait_drained(1000);
    expect_true(time_high < 32768 + 200, "ages: the probes across the wrap came after the fresh window stopped wrapping");
    stimulus::read_register(ADDRESS_TIME);
    stimulus::read_counters();
    wait_drained(2000);
  endtask

  task automatic test_framing();
    window_t window;
    stimulus::write_profile(0, '1);
    fill_pool(40);
    wait_drained(2000);
    ready_percent = 100;
    gap_percent = 0;

    // one-beat, three-beat and long packets between good ones
    stimulus::send_probe(pool[0], 0);
    stimulus::send_misframed(1, 4'h2);
    stimulus::send_probe(pool[0], 0);
    stimulus::send_misframed(3, 4'h5);
    stimulus::send_probe(pool[1], 0);
    stimulus::send_misframed(20, 4'h0);
    stimulus::send_probe(pool[1], 0);
    stimulus::read_register(ADDRESS_STATUS);
    stimulus::read_register(ADDRESS_STATUS);
    wait_drained(1000);

    // a STATUS write neither clears nor sets the sticky bits
    stimulus::send_misframed(1, 4'h3);
    stimulus::write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    stimulus::read_register(ADDRESS_STATUS);
    stimulus::write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    stimulus::read_register(ADDRESS_STATUS);
    wait_drained(1000);

    // hdr_last on the wrong beat
    window = pool[2];
    stimulus::push_beat(window[255:0], stimulus::probe_desc(0), 1'b1);
    stimulus::push_beat(window[511:256], stimulus::probe_desc(0), 1'b0);
    stimulus::push_beat(window[255:0], $urandom, 1'b1);
    stimulus::send_probe(pool[2], 0);
    wait_drained(1000);

    // more misframed packets than credits, with and without stalls
    for (int i = 0; i < 40; i++)
      stimulus::send_misframed(1, 4'($urandom_range(15)));
    wait_drained(1000);
    ready_percent = 30;
    for (int i = 0; i < 60; i++)
      stimulus::send_misframed(1 + 2 * $urandom_range(2), 4'($urandom_range(15)));
    wait_drained(3000);
    ready_percent = 100;

    // misframed configuration packets do nothing
    stimulus::send_misframed(1, 4'hF);
    stimulus::push_beat(random_beat(), {CONFIG_CLASS, 6'd0, OPCODE_WRITE, stimulus::take_tag()}, 1'b1);
    stimulus::push_beat({192'(0), 32'd5, 24'(0), ADDRESS_AGE_LIMIT}, {CONFIG_CLASS, 6'd0, OPCODE_WRITE, stimulus::take_tag()}, 1'b0);
    stimulus::push_beat(random_beat(), $urandom, 1'b0);
    stimulus::push_beat(random_beat(), $urandom, 1'b1);
    stimulus::push_beat(random_beat(), {CONFIG_CLASS, 6'd0, OPCODE_FLUSH, stimulus::take_tag()}, 1'b0);
    stimulus::push_beat(random_beat(), $urandom, 1'b0);
    stimulus::push_beat(random_beat(), $urandom, 1'b1);
    stimulus::push_beat(256'(0), {CONFIG_CLASS, 6'd0, OPCODE_PROFILE_WRITE, stimulus::take_tag()}, 1'b1);
    stimulus::read_register(ADDRESS_AGE_LIMIT);
    stimulus::read_profile(0, 4);
    stimulus::send_probe(pool[0], 0);
    stimulus::send_probe(pool[1], 0);
    wait_drained(1000);

    // random mix
    ready_percent = 70;
    gap_percent = 20;
    withdraw_percent = 15;
    for (int i = 0; i < 200; i++) begin
      wait_room(16);
      case ($urandom_range(5))
        0: stimulus::send_misframed(1, 4'($urandom_range(15)));
        1: stimulus::send_misframed(3 + $urandom_range(3), 4'($urandom_range(15)));
        2: stimulus::read_register(ADDRESS_STATUS);
        default: stimulus::send_probe(pool_pick(), 0);
      endcase
    end
    wait_drained(3000);
    stimulus::read_counters();
    wait_drained(2000);
  endtask

  task automatic test_workload();
    int limit;
    longint window_start;
    longint window_end;
    longint probes_start;
    longint live;
    real occupancy;
    // one insert every two cycles stays live for about limit + 0.5 ticks
    limit = int'(0.9 * TABLE_SIZE * 2.0 * clk_period / TICK_PERIOD - 0.5);
    stimulus::write_profile(0, '1);
    stimulus::write_register(ADDRESS_AGE_LIMIT, limit);
    wait_drained(2000);
    ready_percent = 100;
    gap_percent = 0;
    withdraw_percent = 0;
    window_start = 0;
    window_end = 0;
    probes_start = 0;
    for (int i = 0; i < 10000; i++) begin
      wait_room(8);
      stimulus::send_probe(random_window(), 0);
      if (i == 6000) begin
        window_start = cycle;
        probes_start = accepted_probes;
      end
    end
    wait_room(1);
    window_end = cycle;
    live = 0;
    foreach (entries[sig])
      if (time_high - entries[sig].stamp_low <= limit)
        live++;
    occupancy = 100.0 * live / TABLE_SIZE;
    wait_drained(3000);
    $display("FIGURE packets_per_kcycle %0.1f", 1000.0 * (accepted_probes - probes_start) / (window_end - window_start));
    $display("FIGURE occupancy_pct %0.1f", occupancy);
    $display("FIGURE lost_inserts_ppm %0.1f", 1.0e6 * count_drops / ((count_new > 0) ? count_new : 1));
    $display("FIGURE steady_from_ns %0.1f", window_start * clk_period);
    $display("FIGURE steady_to_ns %0.1f", window_end * clk_period);
    expect_true(occupancy > 85.0, $sformatf("workload: occupancy %0.1f%%", occupancy));
    stimulus::read_counters();
    wait_drained(2000);
  endtask

  task automatic read_all_slots(int half);
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 256; i++)
        for (int s = 0; s < SLOTS; s++) begin
          wait_room(32);
          stimulus::read_slot(b, i, s, half);
        end
  endtask

  // The scrubber owes one bucket visit for each advance of the coarse time and never more than three at once.
  // Expired entries are therefore cleared no faster than the time advances, also while kick chains run.
  task automatic check_scrub_pace();
    localparam int CHURN_LIMIT = 40;
    logic [31:0] group;
    bit skipped [256];
    int placed;
    int cleared;
    int allowed;
    longint expired_from;
    stimulus::send_flush();
    clear_buckets();
    group = fresh_buckets();
    for (int i = 0; i < 256; i++)
      skipped[i] = 1'b0;
    for (int b = 0; b < 4; b++)
      skipped[group[8 * b +: 8]] = 1'b1;

    // fill the other buckets
    for (int i = 0; i < 256; i++)
      if (!skipped[i])
        for (int k = 0; k < 4 * SLOTS; k++) begin
          wait_room(16);
          void'(send_new({4{8'(i)}}, placed));
        end
    wait_drained(3000);
    wait_time(time_high + CHURN_LIMIT + 2);

    // younger group into the stash
    for (int m = 0; m < BUCKET_SLOTS + 4; m++)
      void'(send_new(group, placed));
    wait_drained(1000);
    expired_from = cycle;
    stimulus::write_register(ADDRESS_AGE_LIMIT, CHURN_LIMIT);
    wait_cycles(3000);

    // one slot of every filled bucket
    slot_results.delete();
    for (int i = 0; i < 256; i++)
      if (!skipped[i])
        for (int b = 0; b < 4; b++) begin
          wait_room(32);
          stimulus::read_slot(b, i, 0, 1);
        end
    wait_drained(20000);

    cleared = 0;
    foreach (slot_results[i])
      if (!slot_results[i].value[31])
        cleared++;
    allowed = time_high - time_low_at[expired_from] + 3;
    expect_true(cleared <= allowed, $sformatf("scrub pace: %0d buckets cleared over %0d advances of the coarse time",
                                              cleared, allowed - 3));
    $display("scrub pace: %0d of %0d buckets cleared, at most %0d allowed", cleared, slot_results.size(), allowed);
  endtask

  task automatic test_readback();
    signature_t sig;
    int found [signature_t];
    int valid_slots;
    logic [31:0] index;
    slot_result_t upper [$];
    stimulus::write_profile(0, '1);
    stimulus::write_register(ADDRESS_AGE_LIMIT, MAX_AGE_LIMIT);
    fill_pool(300);
    wait_drained(2000);
    ready_percent = 100;
    gap_percent = 0;
    foreach (pool[i]) begin
      wait_room(16);
      stimulus::send_probe(pool[i], 0);
    end
    wait_drained(2000);
    wait_cycles(300);

    // idle table: each entry once, in a bucket that its signature names
    slot_results.delete();
    read_all_slots(1);
    wait_drained(20000);
    upper = slot_results;
    slot_results.delete();
    foreach (upper[i])
      if (upper[i].value[31])
        stimulus::read_slot(upper[i].bank, upper[i].index, upper[i].slot, 0);
    keep_register_results = 1'b1;
    register_results.delete();
    stimulus::read_register(ADDRESS_STASH_LEVEL);
    wait_drained(5000);
    keep_register_results = 1'b0;
    valid_slots = 0;
    foreach (upper[i])
      if (!upper[i].value[31])
        expect_true(upper[i].value == 0, $sformatf("readback: empty slot %0d of bank %0d bucket %02h reads %08h",
                                                   upper[i].slot, upper[i].bank, upper[i].index, upper[i].value));
    foreach (upper[i])
      if (upper[i].value[31]) begin
        valid_slots++;
        foreach (slot_results[k])
          if (slot_results[k].bank == upper[i].bank && slot_results[k].index == upper[i].index
              && slot_results[k].slot == upper[i].slot) begin
            sig = {upper[i].value[15:0], slot_results[k].value};
            index = index_word(sig);
            expect_true(entries.exists(sig), $sformatf("readback: slot holds unknown signature %012h", sig));
            expect_true(index[8 * upper[i].bank +: 8] == upper[i].index,
                        $sformatf("readback: %012h in bank %0d bucket %02h", sig, upper[i].bank, upper[i].index));
            if (entries.exists(sig))
              expect_true(stamp_within(upper[i].value[30:16], entries[sig]),
                          $sformatf("readback: %012h has stamp %0d", sig, upper[i].value[30:16]));
            expect_true(!found.exists(sig), $sformatf("readback: %012h held twice", sig));
            found[sig] = 1;
          end
      end
    expect_true(register_results.size() == 1 && valid_slots + int'(register_results[0]) == entries.num(),
                $sformatf("readback: %0d slots valid and stash level %0d for %0d entries",
                          valid_slots, register_results[0], entries.num()));

    // bank choice with inserts in flight, and stamps in every slot
    stimulus::send_flush();
    clear_buckets();
    placements.delete();
    for (int bank = 0; bank < 4; bank++)
      for (int distance = 1; distance <= 4; distance++)
        send_tie(bank, distance);

    // low stamp bits all ones, then all zeros
    send_full_set(63);
    send_full_set(0);
    wait_drained(3000);
    wait_cycles(100);
    check_placements();

    check_scrub_pace();

    // core reset, then every slot reads back empty
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_ready();
    slot_results.delete();
    read_all_slots(1);
    wait_drained(20000);
    expect_true(slot_results.size() == TABLE_SIZE, "readback: slot reads lost");
    foreach (slot_results[i])
      if (slot_results[i].value != 0)
        fail($sformatf("readback: bank %0d bucket %02h slot %0d not zero after the reset",
                       slot_results[i].bank, slot_results[i].index, slot_results[i].slot));
    stimulus::write_profile(0, '1);
    for (int i = 0; i < 100; i++)
      stimulus::send_probe(pool[i], 0);
    wait_drained(2000);
    expect_true(count_inserts == 100, "readback: signatures from before the reset were found");
  endtask

  // MAIN
  initial begin
    cycle = 0;
    error_count = 0;
    max_errors = 5;
    clk_period = 0.84;
    tb_clk_period = TB_CLK_PERIOD;
    test_name = "smoke";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    watchdog_cycles = 200000;
    time_low_at = new[MAX_CYCLES];
    time_high_at = new[MAX_CYCLES];

    // bench state
    tick_count = 0;
    period_tick = 0;
    tb_running = 1'b0;
    tb_index = 0;
    last_tick_edge = 0.0;
    core_active = 1'b0;
    high_base = 0;
    high_count = 0;
    high_prescale = 0;
    low_base = 0;
    low_count = 0;
    low_prescale = 0;
    low_first = 0;
    low_frozen = 1'b0;
    prescale_pending = 0;
    low_start = 0.0;
    for (int i = 0; i < 16; i++) begin
      tick_seen[i] = 1'b0;
      tick_late_known[i] = 1'b0;
      tick_early[i] = 0.0;
      tick_late[i] = 0.0;
    end
    reset_model();
    clear_buckets();
    placements.delete();
    group_active = 1'b0;
    group_index = '0;
    count_new = 0;
    strict_probes = 0;
    looked_at = 0;
    keep_register_results = 1'b0;
    head_fresh = 1'b1;
    idle_left = 0;
    gap_percent = 0;
    withdraw_percent = 0;
    ready_percent = 100;
    ready_low_left = 0;
    stimulus::tag = 16'($urandom);
    frame_beats = 0;
    frame_desc = '0;
    frame_window = '0;
    reset_low_count = 0;
    judging = 1'b0;
    waiting_ready = 1'b0;
    release_cycle = 0;
    first_ready_offered = 1'b0;
    flush_block_until = 0;
    last_take = 0;
    last_config_offer = 0;
    hold_pending = 1'b0;
    hold_data = '0;
    accepted_probes = 0;
    words_taken = 0;
    max_outstanding = 0;
    last_progress = 0;
    hash_model::build();
    hash_solver::build();
    check_hash();

    // ports and clocks
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    tb_rst_n = 1'b0;
    vrd_ready = 1'b0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    hdr_desc = '0;
    hdr_last = 1'b0;
    clk = 1'b0;
    tb_clk = 1'b0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(0.37 + 0.01 * (seed % 50));
        forever #(tb_clk_period / 2.0) tb_clk = ~tb_clk;
      end
    join_none

    case (test_name)
      "ages": watchdog_cycles = 400000;
      "reset_min", "workload": watchdog_cycles = 80000;
      "readback": watchdog_cycles = 250000;
      default: watchdog_cycles = 40000;
    endcase
    start_up();
    case (test_name)
      "smoke": test_smoke();
      "collide": test_collide();
      "config": test_config();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_timebase": test_reset_timebase();
      "reset_min": test_reset_min();
      "ages": test_ages();
      "framing": test_framing();
      "workload": test_workload();
      "readback": test_readback();
      "stash": test_stash();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained(5000);
    finish_run();
  end

endmodule
