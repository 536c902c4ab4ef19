module ddf_bank_tb;
  import ddf_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BUCKETS = 1 << INDEX_BITS;
  localparam int LATENCY = 4;            // sampled at the end of cycle c, response in cycle c + 4
  localparam int RESET_DEPTH = 2;        // stages 2 and 3 lie behind the rst_n port
  // The pin minimum is 8 cycles. A late resolution of the synchronizer on the fall alone
  // shortens the pulse at stage 1 by one cycle, so 7 is the shortest the bank can see.
  localparam int RESET_CYCLES = 7;
  localparam int POOL_INDEXES = 8;
  localparam int POOL_SIGNATURES = 6;
  localparam logic [LIMIT_BITS-1:0] MAX_LIMIT = '1;

  typedef logic [ENTRY_BITS-1:0] entry_t;

  typedef struct packed {
    logic                  valid;
    logic                  write;
    logic [INDEX_BITS-1:0] index;
    logic [SLOTS-1:0]      slot_we;
    entry_t                entry;
    logic [SLOT_BITS-1:0]  pick;
    logic [SLOTS-1:0]      forward_near;
    logic [SLOTS-1:0]      forward_far;
    logic [STAMP_BITS-1:0] now;
    logic [LIMIT_BITS-1:0] limit;
  } request_t;

  typedef struct packed {
    logic                         valid;
    logic [INDEX_BITS-1:0]        index;
    logic [SIG_BITS-1:0]          sig;
    logic [STAMP_BITS-1:0]        now;
    logic [LIMIT_BITS-1:0]        limit;
    logic [SLOT_BITS-1:0]         pick;
    logic [SLOTS-1:0][ENTRY_BITS-1:0] entry;
    logic [SLOTS-1:0]             known;
  } read_t;

  // PORTS
  real                   clk_period;
  logic                  clk;
  logic                  rst_n;
  logic                  scan_en;
  logic                  scan_in;
  logic                  scan_out;
  request_t              request;
  logic                  rsp_valid;
  logic [SLOTS-1:0]      rsp_hit;
  logic [SLOTS-1:0]      rsp_live;
  logic [SLOTS-1:0]      rsp_stale;
  logic [ENTRY_BITS-1:0] rsp_entry;

  ddf_bank dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .req_valid        (request.valid),
    .req_write        (request.write),
    .req_index        (request.index),
    .req_slot_we      (request.slot_we),
    .req_entry        (request.entry),
    .req_pick         (request.pick),
    .req_forward_near (request.forward_near),
    .req_forward_far  (request.forward_far),
    .age_now          (request.now),
    .age_limit        (request.limit),
    .rsp_valid        (rsp_valid),
    .rsp_hit          (rsp_hit),
    .rsp_live         (rsp_live),
    .rsp_stale        (rsp_stale),
    .rsp_entry        (rsp_entry)
  );

  // BENCH STATE
  string                 test_name;
  int                    seed;
  int                    error_count;
  int                    max_errors;
  longint                cycle;
  longint                watchdog_cycles;
  longint                responses;
  longint                forwarded;
  bit                    checking;

  logic [SLOTS-1:0][ENTRY_BITS-1:0] table_entry [BUCKETS];
  logic [SLOTS-1:0]                 table_known [BUCKETS];
  read_t                            stage [LATENCY];  // stage n holds the read sampled n edges ago
  logic                             reset_stage2_n;
  logic                             reset_stage3_n;
  bit                               hold_known;   // a response since the last reset
  logic [3*SLOTS+ENTRY_BITS-1:0]    held;

  logic [INDEX_BITS-1:0] index_pool [POOL_INDEXES];
  logic [SIG_BITS-1:0]   signature_pool [POOL_SIGNATURES];
  logic [STAMP_BITS-1:0] base_time;
  int                    read_percent;
  int                    write_percent;
  int                    forward_percent;
  int                    wide_index_percent;

  // REPORTING
  function automatic void fail(string message);
    error_count++;
    if (error_count <= max_errors)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test %s with %0d errors", test_name, error_count);
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running", test_name));
      finish_run();
    end
  end

  // REFERENCE MODEL
  function automatic logic is_fresh(logic [STAMP_BITS-1:0] now,
                                    logic [STAMP_BITS-1:0] stamp,
                                    logic [LIMIT_BITS-1:0] limit);
    logic [STAMP_BITS-1:0] age;
    age = now - stamp;
    return age <= STAMP_BITS'(limit);
  endfunction

  // One rising edge: the bank takes the request on the ports when its logic was out of
  // reset before the edge, and a reset drops every read still in flight.
  function automatic void model_edge(request_t sampled, logic sampled_rst_n);
    logic taken;
    taken = reset_stage3_n;

    for (int n = LATENCY - 1; n > 0; n--)
      stage[n] = stage[n - 1];
    stage[0] = '0;

    if (taken && sampled.valid && !sampled.write) begin
      stage[0].valid = 1'b1;
      stage[0].index = sampled.index;
      stage[0].sig = sampled.entry[SIG_BITS-1:0];
      stage[0].now = sampled.now;
      stage[0].limit = sampled.limit;
      stage[0].pick = sampled.pick;
      stage[0].entry = table_entry[sampled.index];
      stage[0].known = table_known[sampled.index];
    end

    // a write lands before any later read, and replaces the named slots of the two reads before it
    if (taken && sampled.valid && sampled.write) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (sampled.slot_we[s]) begin
          table_entry[sampled.index][s] = sampled.entry;
          table_known[sampled.index][s] = 1'b1;
        end
        if (sampled.forward_near[s]) begin
          stage[1].entry[s] = sampled.entry;
          stage[1].known[s] = 1'b1;
        end
        if (sampled.forward_far[s]) begin
          stage[2].entry[s] = sampled.entry;
          stage[2].known[s] = 1'b1;
        end
      end
      if (|sampled.forward_near || |sampled.forward_far)
        forwarded++;
    end

    if (!taken)
      for (int n = 0; n < LATENCY; n++)
        stage[n].valid = 1'b0;

    reset_stage3_n = reset_stage2_n;
    reset_stage2_n = sampled_rst_n;
  endfunction

  function automatic void check_response();
    read_t expected;
    logic  fresh;
    logic  valid;
    expected = stage[LATENCY - 1];
    if (rsp_valid !== expected.valid) begin
      fail($sformatf("rsp_valid %b, expected %b", rsp_valid, expected.valid));
      return;
    end
    if (!expected.valid)
      return;

    responses++;
    for (int s = 0; s < SLOTS; s++) begin
      if (!expected.known[s])
        continue;
      valid = expected.entry[s][ENTRY_VALID];
      fresh = is_fresh(expected.now, expected.entry[s][ENTRY_STAMP_LSB +: STAMP_BITS], expected.limit);
      if (rsp_live[s] !== (valid & fresh))
        fail($sformatf("bucket %02x slot %0d: rsp_live %b, expected %b (entry %016x, now %0d, limit %0d)",
                       expected.index, s, rsp_live[s], valid & fresh, expected.entry[s], expected.now,
                       expected.limit));
      if (rsp_stale[s] !== (valid & ~fresh))
        fail($sformatf("bucket %02x slot %0d: rsp_stale %b, expected %b (entry %016x, now %0d, limit %0d)",
                       expected.index, s, rsp_stale[s], valid & ~fresh, expected.entry[s], expected.now,
                       expected.limit));
      if (rsp_hit[s] !== (valid & fresh & (expected.entry[s][SIG_BITS-1:0] == expected.sig)))
        fail($sformatf("bucket %02x slot %0d: rsp_hit %b for signature %012x (entry %016x, now %0d, limit %0d)",
                       expected.index, s, rsp_hit[s], expected.sig, expected.entry[s], expected.now,
                       expected.limit));
    end
    if (expected.known[expected.pick] && rsp_entry !== expected.entry[expected.pick])
      fail($sformatf("bucket %02x pick %0d: rsp_entry %016x, expected %016x", expected.index, expected.pick,
                     rsp_entry, expected.entry[expected.pick]));
  endfunction

  // The ports hold from one falling edge to the next, so the rising edge between samples them.
  // Between responses the rsp_ data ports must hold the last response taken out of reset.
  task automatic next_cycle();
    logic was_taken;
    @(negedge clk);
    was_taken = reset_stage3_n;
    model_edge(request, rst_n);
    if (!was_taken)
      hold_known = 0;
    if (checking) begin
      check_response();
      if (rsp_valid) begin
        held = {rsp_hit, rsp_live, rsp_stale, rsp_entry};
        hold_known = was_taken;
      end else if (hold_known && held !== {rsp_hit, rsp_live, rsp_stale, rsp_entry}) begin
        fail("rsp_ data changed between responses");
      end
    end
  endtask

  // STIMULUS
  function automatic logic [SLOTS-1:0] random_subset(logic [SLOTS-1:0] slots);
    return SLOTS'($urandom) & slots;
  endfunction

  function automatic logic [LIMIT_BITS-1:0] random_limit();
    case ($urandom_range(7))
      0: return '0;
      1: return MAX_LIMIT;
      2: return MAX_LIMIT - 1;
      3: return LIMIT_BITS'($urandom_range(63));
      default: return LIMIT_BITS'($urandom);
    endcase
  endfunction

  function automatic logic [STAMP_BITS-1:0] random_stamp();
    if ($urandom_range(3) == 0)
      return STAMP_BITS'($urandom);
    return base_time + STAMP_BITS'($urandom_range(80)) - STAMP_BITS'(40);
  endfunction

  function automatic logic [SIG_BITS-1:0] random_signature();
    if ($urandom_range(7) == 0)
      return SIG_BITS'({$urandom, $urandom});
    return signature_pool[$urandom_range(POOL_SIGNATURES - 1)];
  endfunction

  function automatic logic [INDEX_BITS-1:0] random_index();
    if ($urandom_range(99) < wide_index_percent)
      return INDEX_BITS'($urandom);
    return index_pool[$urandom_range(POOL_INDEXES - 1)];
  endfunction

  function automatic entry_t random_entry();
    entry_t entry;
    entry[SIG_BITS-1:0] = random_signature();
    entry[ENTRY_STAMP_LSB +: STAMP_BITS] = random_stamp();
    entry[ENTRY_VALID] = $urandom_range(3) != 0;
    return entry;
  endfunction

  // An entry aimed at one read, with its age on either side of that read's limit.
  function automatic entry_t entry_for(read_t target);
    entry_t entry;
    entry = random_entry();
    if ($urandom_range(1) == 0)
      entry[SIG_BITS-1:0] = target.sig;
    case ($urandom_range(5))
      0, 1: entry[ENTRY_STAMP_LSB +: STAMP_BITS] = target.now - STAMP_BITS'(target.limit)
                                                    - STAMP_BITS'($urandom_range(2)) + STAMP_BITS'(1);
      2: entry[ENTRY_STAMP_LSB +: STAMP_BITS] = target.now - STAMP_BITS'($urandom_range(1));
      3: entry[ENTRY_STAMP_LSB +: STAMP_BITS] = target.now + STAMP_BITS'(1);
      default: ;
    endcase
    return entry;
  endfunction

  // Unused fields carry noise, so the bank must ignore them.
  function automatic request_t idle_request();
    request_t noise;
    noise.valid = 1'b0;
    noise.write = 1'($urandom_range(1));
    noise.index = random_index();
    noise.slot_we = SLOTS'($urandom);
    noise.entry = random_entry();
    noise.pick = SLOT_BITS'($urandom);
    noise.forward_near = SLOTS'($urandom);
    noise.forward_far = SLOTS'($urandom);
    noise.now = STAMP_BITS'($urandom);
    noise.limit = LIMIT_BITS'($urandom);
    return noise;
  endfunction

  // A read whose age snapshot often puts one known slot at its limit, one under or one over.
  function automatic request_t read_request(logic [INDEX_BITS-1:0] index);
    request_t read;
    int       slot;
    read = idle_request();
    read.valid = 1'b1;
    read.write = 1'b0;
    read.index = index;
    read.entry[SIG_BITS-1:0] = random_signature();
    read.limit = random_limit();
    read.now = random_stamp();
    slot = $urandom_range(SLOTS - 1);
    if (table_known[index][slot] && $urandom_range(3) != 0) begin
      read.now = table_entry[index][slot][ENTRY_STAMP_LSB +: STAMP_BITS] + STAMP_BITS'(read.limit)
                 + STAMP_BITS'($urandom_range(2)) - STAMP_BITS'(1);
      if ($urandom_range(1) == 0)
        read.entry[SIG_BITS-1:0] = table_entry[index][slot][SIG_BITS-1:0];
    end
    return read;
  endfunction

  // A write that forwards to the reads sampled one and two cycles before it, when there are any.
  function automatic request_t write_request(int near_percent, int far_percent);
    request_t write;
    write = idle_request();
    write.valid = 1'b1;
    write.write = 1'b1;
    write.slot_we = SLOTS'($urandom);
    write.forward_near = '0;
    write.forward_far = '0;
    if (stage[0].valid && $urandom_range(99) < near_percent) begin
      write.slot_we = write.slot_we | SLOTS'($urandom);
      write.forward_near = random_subset(write.slot_we);
      write.entry = entry_for(stage[0]);
      if ($urandom_range(3) != 0)
        write.index = stage[0].index;
    end
    if (stage[1].valid && $urandom_range(99) < far_percent) begin
      write.slot_we = write.slot_we | SLOTS'($urandom);
      write.forward_far = random_subset(write.slot_we);
      if (write.forward_near == '0) begin
        write.entry = entry_for(stage[1]);
        if ($urandom_range(3) != 0)
          write.index = stage[1].index;
      end
    end
    return write;
  endfunction

  function automatic request_t random_request();
    int choice;
    choice = $urandom_range(99);
    if (choice < read_percent)
      return read_request(random_index());
    if (choice < read_percent + write_percent)
      return write_request(forward_percent, forward_percent);
    return idle_request();
  endfunction

  task automatic run_traffic(int count);
    repeat (count) begin
      request = random_request();
      next_cycle();
    end
  endtask

  task automatic drain();
    repeat (LATENCY + 2) begin
      request = idle_request();
      next_cycle();
    end
  endtask

  // Every slot of the pool's buckets gets a known entry.
  task automatic fill_pool();
    for (int i = 0; i < POOL_INDEXES; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        request = write_request(0, 0);
        request.index = index_pool[i];
        request.slot_we = SLOTS'(1) << s;
        next_cycle();
      end
    end
  endtask

  // Requests keep coming through the reset. Those that the logic takes before it enters reset
  // are real, and later ones are noise with req_valid set at random. The last cycle before the
  // logic leaves reset carries a read or a write, which must be ignored.
  task automatic pulse_reset(int length);
    rst_n = 1'b0;
    repeat (length) begin
      request = random_request();
      if (!reset_stage3_n)
        request.valid = 1'($urandom_range(1));
      next_cycle();
    end
    rst_n = 1'b1;
    repeat (RESET_DEPTH - 1) begin
      request = random_request();
      next_cycle();
    end
    request = $urandom_range(1) == 1 ? read_request(random_index()) : write_request(0, 0);
    next_cycle();
    if (!reset_stage3_n)
      fail("bank logic still in reset after the release");
  endtask

  // TESTS
  task automatic test_random();
    read_percent = 40;
    write_percent = 35;
    forward_percent = 50;
    wide_index_percent = 10;
    fill_pool();
    for (int burst = 0; burst < 6; burst++) begin
      run_traffic(2500);
      pulse_reset(RESET_CYCLES + $urandom_range(4));
    end
    run_traffic(2500);
  endtask

  // Read, write and write in a row, with every pair of near and far masks on the one read,
  // then the same pair with a second read between, where the last write forwards to both.
  task automatic test_forward();
    request_t first_read;
    wide_index_percent = 0;
    fill_pool();
    for (int near_mask = 0; near_mask < (1 << SLOTS); near_mask++) begin
      for (int far_mask = 0; far_mask < (1 << SLOTS); far_mask++) begin
        for (int pick = 0; pick < SLOTS; pick++) begin
          first_read = read_request(random_index());
          first_read.pick = SLOT_BITS'(pick);
          request = first_read;
          next_cycle();
          request = write_request(0, 0);
          request.index = first_read.index;
          request.slot_we = SLOTS'(near_mask) | SLOTS'($urandom);
          request.forward_near = SLOTS'(near_mask);
          request.entry = entry_for(stage[0]);
          next_cycle();
          request = write_request(0, 0);
          request.index = $urandom_range(1) == 1 ? first_read.index : random_index();
          request.slot_we = SLOTS'(far_mask) | SLOTS'($urandom);
          request.forward_far = SLOTS'(far_mask);
          request.entry = entry_for(stage[1]);
          next_cycle();

          request = read_request(random_index());
          request.pick = SLOT_BITS'(pick);
          next_cycle();
          request = read_request(random_index());
          next_cycle();
          request = write_request(0, 0);
          request.slot_we = SLOTS'(near_mask | far_mask) | SLOTS'($urandom);
          request.forward_near = SLOTS'(near_mask);
          request.forward_far = SLOTS'(far_mask);
          request.entry = $urandom_range(1) == 1 ? entry_for(stage[0]) : entry_for(stage[1]);
          next_cycle();
          if ($urandom_range(1) == 0) begin
            request = idle_request();
            next_cycle();
          end
        end
      end
    end

    // probe reads in even cycles and writes in odd ones, as the top issues them
    read_percent = 50;
    write_percent = 50;
    for (int n = 0; n < 3000; n++) begin
      request = read_request(random_index());
      next_cycle();
      request = $urandom_range(3) == 0 ? idle_request() : write_request(70, 70);
      next_cycle();
    end
  endtask

  // Resets at the shortest length, each in mid-traffic at a new phase, with a read or
  // write in the first cycle the bank takes requests again.
  task automatic test_reset();
    read_percent = 45;
    write_percent = 40;
    forward_percent = 60;
    wide_index_percent = 0;
    fill_pool();
    for (int n = 0; n < 60; n++) begin
      run_traffic($urandom_range(12, 40));
      pulse_reset(n % 3 == 0 ? RESET_CYCLES + $urandom_range(8) : RESET_CYCLES);
      for (int i = 0; i < 4; i++) begin
        request = random_request();
        if (i == 0 || $urandom_range(1) == 0)
          request = read_request(random_index());
        next_cycle();
      end
    end
    run_traffic(200);
  endtask

  // MAIN
  initial begin
    cycle = 0;
    error_count = 0;
    max_errors = 10;
    responses = 0;
    forwarded = 0;
    checking = 1'b0;
    clk_period = 0.84;
    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    watchdog_cycles = 100000;

    for (int i = 0; i < BUCKETS; i++) begin
      table_entry[i] = '0;
      table_known[i] = '0;
    end
    for (int n = 0; n < LATENCY; n++)
      stage[n] = '0;
    reset_stage2_n = 1'b0;
    reset_stage3_n = 1'b0;
    for (int i = 0; i < POOL_INDEXES; i++)
      index_pool[i] = INDEX_BITS'($urandom);
    // neighbours that differ from the first signature in one bit
    signature_pool[0] = SIG_BITS'({$urandom, $urandom});
    signature_pool[1] = SIG_BITS'({$urandom, $urandom});
    for (int i = 2; i < POOL_SIGNATURES; i++)
      signature_pool[i] = signature_pool[0] ^ (SIG_BITS'(1) << $urandom_range(SIG_BITS - 1));
    base_time = STAMP_BITS'($urandom);
    read_percent = 40;
    write_percent = 35;
    forward_percent = 50;
    wide_index_percent = 10;

    // ports and clock
    scan_en = 1'b0;
    scan_in = 1'b0;
    rst_n = 1'b0;
    request = idle_request();
    clk = 1'b0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
    join_none

    // power-on reset, checked once the logic has taken it
    repeat (RESET_DEPTH + 1) begin
      request = idle_request();
      request.valid = 1'($urandom_range(1));
      next_cycle();
    end
    checking = 1'b1;
    pulse_reset(RESET_CYCLES - RESET_DEPTH - 1);

    case (test_name)
      "random": test_random();
      "forward": test_forward();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();

    if (responses == 0)
      fail("no response checked");
    $display("test %s: %0d cycles, %0d responses checked, %0d forwarding writes", test_name, cycle, responses,
             forwarded);
    finish_run();
  end

endmodule
