  // BASIC STEPS

  // What a test pushes after cycle_done is driven at the next falling edge.
  task automatic cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  function automatic logic [32:0] new_tag();
    logic [63:0] value;
    tag_counter++;
    value = mix64(64'(tag_counter) ^ (64'(seed) << 32) ^ 64'h7a9_0000_0000);
    return value[32:0];
  endfunction

  function automatic logic [7:0] free_set();
    logic [7:0] set;
    set = 8'(stimulus.range(0, 255));
    while (reserved_set.exists(set)) begin
      set = 8'(stimulus.range(0, 255));
    end
    return set;
  endfunction

  function automatic int fetch(logic [7:0] set, logic [32:0] tag, logic [1:0] sector,
                               bit redirect = 0, expect_t expectation = EXPECT_ANY);
    fetch_command_t command;
    command.set = set;
    command.tag = tag;
    command.sector = sector;
    command.redirect = redirect;
    command.expectation = expectation;
    command.ticket = next_ticket++;
    predictor.push(command);
    return command.ticket;
  endfunction

  function automatic int prefetch(logic [7:0] set, logic [32:0] tag);
    prefetch_command_t command;
    command.set = set;
    command.tag = tag;
    command.ticket = next_ticket++;
    prefetcher.push(command);
    return command.ticket;
  endfunction

  task automatic wait_accepted(int ticket, int limit = 400);
    int waited;
    waited = 0;
    while (!model.accepted_at.exists(ticket) && !model.squashed_ticket.exists(ticket) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      report_error($sformatf("fetch #%0d not accepted within %0d cycles", ticket, limit));
    end
  endtask

  task automatic wait_prefetch_accepted(int ticket, int limit = 400);
    int waited;
    waited = 0;
    while (!prefetcher.accepted_at.exists(ticket) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      report_error($sformatf("prefetch #%0d not accepted within %0d cycles", ticket, limit));
    end
  endtask

  task automatic wait_done(int ticket, int limit = 1000);
    int waited;
    waited = 0;
    while (!model.done(ticket) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      report_error($sformatf("fetch #%0d not delivered within %0d cycles", ticket, limit));
    end
  endtask

  // Fetch one line and wait until it has been delivered and refilled.
  task automatic load(logic [7:0] set, logic [32:0] tag, expect_t expectation = EXPECT_ANY);
    int ticket;
    ticket = fetch(set, tag, 2'(stimulus.range(0, 3)), 0, expectation);
    wait_done(ticket);
    cycles(24);
  endtask

  // Everything delivered, nothing owed, and time for the last refills, which go one at a time.
  task automatic wait_quiet(int limit = 4000);
    int waited;
    waited = 0;
    while (waited < limit && !(predictor.idle() && prefetcher.idle() && model.idle() && l2.idle()
                               && fetch_queue.idle() && !bp_inval_busy)) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      report_error($sformatf("bench did not drain within %0d cycles: %0d fetches pending, %0d grants owed, busy %b",
                             limit, model.pending.size(), l2.grants_active(), bp_inval_busy));
    end
    cycles(24 + 10 * l2.done_since(cycle - 200));
  endtask

  task automatic wait_l2_requests(int count, int limit = 300);
    int waited;
    waited = 0;
    while (l2.grants_active() < count && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      report_error($sformatf("only %0d of %0d L2 requests outstanding", l2.grants_active(), count));
    end
  endtask

  task automatic wait_requested(logic [7:0] set, logic [32:0] tag, longint since, int limit = 100);
    int waited;
    waited = 0;
    while (!l2.requested_since(tag, set, since) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      report_error($sformatf("no L2 request for set %02h tag %09h within %0d cycles", set, tag, limit));
    end
  endtask

  task automatic invalidate();
    int waited;
    waited = 0;
    while (bp_inval_busy && waited < 2000) begin
      cycles(1);
      waited++;
    end
    predictor.inval_request = 1;
    cycles(3);
    waited = 0;
    while (bp_inval_busy && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 2000) begin
      report_error("bp_inval_busy did not fall after an invalidate");
    end
  endtask

  // RING

  task automatic ring_transfer(bit write, logic [7:0] index, logic [7:0] value, logic [7:0] hop,
                               output ring_packet_t response);
    ring_wait(ring.push(write, index, value, hop), hop, response);
  endtask

  task automatic ring_wait(int ticket, logic [7:0] hop, output ring_packet_t response);
    int waited;
    waited = 0;
    while (!ring.responses.exists(ticket) && waited < 3000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 3000) begin
      report_error($sformatf("ring packet %0d did not come back", ticket));
      response.write = 0;
      response.hop = hop;
      response.operation = '0;
      response.index = '0;
      response.data = '0;
      response.ticket = ticket;
      return;
    end
    response = ring.responses[ticket];
    ring.responses.delete(ticket);
    if (response.hop != hop - 8'd1) begin
      report_error($sformatf("ring packet came back with hop %02h, expected %02h", response.hop, hop - 8'd1));
    end
    if (response.operation != ({7'b0, response.write} | (hop == 0 ? 8'h80 : 8'h00))) begin
      report_error($sformatf("ring packet came back with operation %02h", response.operation));
    end
  endtask

  task automatic ring_write(logic [7:0] index, logic [7:0] value, bit settle = 1);
    ring_packet_t response;
    ring_transfer(1, index, value, 8'h00, response);
    if (response.data != value) begin
      report_error($sformatf("ring write of %02h to register %02h came back with %02h", value, index, response.data));
    end
    if (settle) begin
      cycles(int'(SETTINGS_SETTLE_RING * ring_period_ns / period_ns) + 4);
    end
  endtask

  // Kept high bytes of the five counters as far as the bench knows them. A low-byte read keeps a
  // byte that the next high-byte read shows, every later high-byte read must show it again, and
  // a ring reset clears all five.
  localparam int COUNTERS = 5;

  bit         kept_known[COUNTERS];
  logic [7:0] kept_byte[COUNTERS];

  function automatic void take_ring_reset();
    if (ring.kept_cleared) begin
      for (int i = 0; i < COUNTERS; i++) begin
        kept_known[i] = 1;
        kept_byte[i] = 8'h00;
      end
      ring.kept_cleared = 0;
    end
  endfunction

  task automatic ring_read(logic [7:0] index, output logic [7:0] value);
    ring_packet_t response;
    int           counter;
    ring_transfer(0, index, 8'h00, 8'h00, response);
    value = response.data;

    take_ring_reset();
    if (index >= REG_CORRECTED && index < REG_CORRECTED + 8'(2 * COUNTERS)) begin
      counter = int'(index - REG_CORRECTED) / 2;
      if (!index[0]) begin
        kept_known[counter] = 0;
      end
      else begin
        if (kept_known[counter] && value != kept_byte[counter]) begin
          report_error($sformatf("high byte %02h reads %02h, but the byte kept by the last low-byte read is %02h",
                                 index, value, kept_byte[counter]));
        end
        kept_known[counter] = 1;
        kept_byte[counter] = value;
      end
    end
  endtask

  task automatic read_counter(logic [7:0] index, output int value);
    logic [7:0] low;
    logic [7:0] high;
    ring_read(index, low);
    ring_read(index + 8'd1, high);
    value = int'({high, low});
  endtask

  // The read of the prefetch limit after a reset tells the bench MISS_ENTRIES.
  task automatic learn_miss_entries();
    logic [7:0] limit;
    ring_read(REG_PF_LIMIT, limit);
    miss_entries = int'(limit) + DEMAND_ENTRIES;
    if (miss_entries < 12 || miss_entries > 24) begin
      report_error($sformatf("PF_LIMIT reads %0d after reset, so MISS_ENTRIES would be %0d", limit, miss_entries));
      miss_entries = 16;
    end
    ring.miss_entries = miss_entries;
    ring.shadow_limit = 8'(miss_entries - DEMAND_ENTRIES);
    ring.limit_known = 1;
    l2.miss_entries = miss_entries;
  endtask

  // RESETS

  task automatic wait_running(int limit = 2000);
    int waited;
    waited = 0;
    while ((bp_inval_busy || !rst_n) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      report_error("bp_inval_busy did not fall after reset");
    end
  endtask

  // Raise the ring reset pin right after a ring step, so that the first byte the node takes is
  // known to the cycle.
  task automatic ring_release();
    @(ring_done);
    ring_rst_n = 1;
    ring.note_release(ring_cycle);
  endtask

  // The reference encoder against the check bytes of the interface specification.
  task automatic check_encoder();
    logic [63:0] word[6];
    logic [7:0]  check[6];
    word = '{64'h0000000000000000, 64'h0000000000000001, 64'h8000000000000000,
             64'hFFFFFFFFFFFFFFFF, 64'h0123456789ABCDEF, 64'hDEADBEEFCAFEF00D};
    check = '{8'h00, 8'h83, 8'hC7, 8'hFF, 8'h9C, 8'hB8};
    for (int i = 0; i < 6; i++) begin
      if (secded_check(word[i]) != check[i]) begin
        report_error($sformatf("bench encoder gives %02h for %016h, the interface gives %02h",
                               secded_check(word[i]), word[i], check[i]));
      end
    end
    if (data_position(0) != 3 || data_position(10) != 15 || data_position(26) != 33 || data_position(63) != 71) begin
      report_error("bench data bit positions differ from the interface");
    end
  endtask

  task automatic start_up();
    check_encoder();
    rst_n = 0;
    ring_rst_n = 0;
    cycles(30);
    ring_release();
    cycles(10);
    rst_n = 1;
    wait_running();
    learn_miss_entries();
  endtask

  task automatic core_reset(int length);
    rst_n = 0;
    cycles(length);
    rst_n = 1;
  endtask

  task automatic ring_reset(int ring_cycles);
    longint end_cycle;
    ring_rst_n = 0;
    end_cycle = ring_cycle + ring_cycles;
    while (ring_cycle < end_cycle) begin
      @(ring_done);
    end
    ring_release();
  endtask

  // TEST FRAME

  task automatic begin_test(string name, string covers);
    test_name = name;
    test_errors_before = error_count;
    note($sformatf("start (%s)", covers));
  endtask

  task automatic end_test();
    int errors;
    errors = error_count - test_errors_before;
    tests_run++;
    if (errors == 0) begin
      $display("TEST %s PASS at cycle %0d", test_name, cycle);
    end
    else begin
      tests_failed++;
      failed_tests = {failed_tests, " ", test_name};
      $display("TEST %s FAIL with %0d errors", test_name, errors);
    end
  endtask

  task automatic default_knobs();
    l2.a_ready_percent = 100;
    l2.hold_a = 0;
    l2.hold_d = 0;
    l2.hold_prefetch_d = 0;
    l2.latency_min = 4;
    l2.latency_max = 20;
    l2.second_gap_max = 2;
    l2.d_idle_percent = 0;
    l2.single_percent = 0;
    l2.garbage_percent = 50;
    foreach (l2.beat_limit[source]) begin
      l2.beat_limit[source] = 2;
    end
    fetch_queue.delay_min = 1;
    fetch_queue.delay_max = 1;
    fetch_queue.stall = 0;
    predictor.gap_percent = 0;
    prefetcher.gap_percent = 0;
    memory.poison_percent = 0;
  endtask

  // RANDOM TRAFFIC

  typedef struct {
    int length;              // cycles
    int lines;               // pool of lines that recur
    int sets;                // sets the pool is spread over
    int fresh_percent;       // fetches of a line never seen before
    int fetch_percent;
    int prefetch_percent;
    int redirect_percent;
    int synonym_percent;
    int flush_permille;
    int inval_permille;
    int ring_permille;       // random settings writes
    int hold_permille;       // start holding every grant for a while
    int stall_permille;      // start holding every credit for a while
  } traffic_t;

  function automatic traffic_t quiet_traffic(int length);
    traffic_t traffic;
    traffic.length = length;
    traffic.lines = 32;
    traffic.sets = 12;
    traffic.fresh_percent = 10;
    traffic.fetch_percent = 70;
    traffic.prefetch_percent = 0;
    traffic.redirect_percent = 0;
    traffic.synonym_percent = 0;
    traffic.flush_permille = 0;
    traffic.inval_permille = 0;
    traffic.ring_permille = 0;
    traffic.hold_permille = 0;
    traffic.stall_permille = 0;
    return traffic;
  endfunction

  task automatic run_traffic(traffic_t traffic);
    logic [7:0]  pool_set[$];
    logic [32:0] pool_tag[$];
    logic [7:0]  sets[$];
    int          hold_left;
    int          stall_left;
    hold_left = 0;
    stall_left = 0;

    for (int i = 0; i < traffic.sets; i++) begin
      sets.push_back(free_set());
    end
    for (int i = 0; i < traffic.lines; i++) begin
      if (i > 0 && stimulus.chance(traffic.synonym_percent)) begin
        int         other;
        logic [7:0] set;
        other = stimulus.range(0, i - 1);
        set = {pool_set[other][7:6] + 2'(stimulus.range(1, 3)), pool_set[other][5:0]};
        if (reserved_set.exists(set)) begin
          set = pool_set[other];
        end
        pool_set.push_back(set);
        pool_tag.push_back(pool_tag[other]);
      end
      else begin
        pool_set.push_back(sets[stimulus.range(0, traffic.sets - 1)]);
        pool_tag.push_back(new_tag());
      end
    end

    for (int step = 0; step < traffic.length; step++) begin
      if (!rst_n) begin
        cycles(1);
        continue;
      end

      // Fetch
      if (predictor.waiting() < 3 && stimulus.chance(traffic.fetch_percent)) begin
        logic [7:0]  set;
        logic [32:0] tag;
        int          pick;
        if (stimulus.chance(traffic.fresh_percent)) begin
          set = sets[stimulus.range(0, traffic.sets - 1)];
          tag = new_tag();
        end
        else begin
          pick = stimulus.range(0, traffic.lines - 1);
          set = pool_set[pick];
          tag = pool_tag[pick];
        end
        void'(fetch(set, tag, 2'(stimulus.range(0, 3)), stimulus.chance(traffic.redirect_percent)));
      end

      // Prefetch
      if (prefetcher.commands.size() < 3 && stimulus.chance(traffic.prefetch_percent)) begin
        int pick;
        if (stimulus.chance(traffic.fresh_percent * 2)) begin
          void'(prefetch(sets[stimulus.range(0, traffic.sets - 1)], new_tag()));
        end
        else begin
          pick = stimulus.range(0, traffic.lines - 1);
          void'(prefetch(pool_set[pick], pool_tag[pick]));
        end
      end

      // Control
      if (stimulus.range(0, 999) < traffic.flush_permille) begin
        predictor.flush_request = 1;
      end
      if (stimulus.range(0, 999) < traffic.inval_permille && !bp_inval_busy && !ports.inval_open
          && cycle > predictor.last_inval + 40) begin
        predictor.inval_request = 1;
      end
      if (stimulus.range(0, 999) < traffic.ring_permille && ring.idle()) begin
        case (stimulus.range(0, 3))
          0: void'(ring.push(1, REG_WAY_EN, 8'(stimulus.range(0, 15)), 8'h00));
          1: void'(ring.push(1, REG_WAY_EN, 8'h0f, 8'h00));
          2: void'(ring.push(1, REG_PF_LIMIT, 8'(stimulus.range(0, 31)), 8'h00));
          default: void'(ring.push(1, REG_CONTROL, {6'b0, stimulus.chance(80), 1'b1}, 8'h00));
        endcase
      end

      // Held grants and credits
      if (hold_left > 0) begin
        hold_left--;
        if (hold_left == 0) begin
          l2.hold_d = 0;
        end
      end
      else if (stimulus.range(0, 999) < traffic.hold_permille) begin
        hold_left = stimulus.range(20, 150);
        l2.hold_d = 1;
      end
      if (stall_left > 0) begin
        stall_left--;
        if (stall_left == 0) begin
          fetch_queue.stall = 0;
        end
      end
      else if (stimulus.range(0, 999) < traffic.stall_permille) begin
        stall_left = stimulus.range(5, 40);
        fetch_queue.stall = 1;
      end

      cycles(1);
    end
    l2.hold_d = 0;
    fetch_queue.stall = 0;
  endtask

  // Lines that stay resident for a test: distinct sets, each loaded once.
  logic [7:0]  warm_set[$];
  logic [32:0] warm_tag[$];

  task automatic warm_up(int count);
    int tickets[$];
    warm_set.delete();
    warm_tag.delete();
    for (int i = 0; i < count; i++) begin
      logic [7:0] set;
      set = free_set();
      warm_set.push_back(set);
      warm_tag.push_back(new_tag());
      reserved_set[set] = 1;
    end
    for (int i = 0; i < count; i++) begin
      tickets.push_back(fetch(warm_set[i], warm_tag[i], 2'(stimulus.range(0, 3))));
    end
    foreach (tickets[i]) begin
      wait_done(tickets[i], 4000);
    end
    wait_quiet();
  endtask

  function automatic int fetch_warm(int index, bit redirect = 0, expect_t expectation = EXPECT_HIT);
    return fetch(warm_set[index], warm_tag[index], 2'(stimulus.range(0, 3)), redirect, expectation);
  endfunction

  // Four demand misses, each followed by a redirect, and a redirect to a resident line after
  // the last, so that every demand entry is live and the pipeline runs on.
  task automatic fill_demand_entries();
    for (int i = 0; i < DEMAND_ENTRIES; i++) begin
      logic [7:0]  set;
      logic [32:0] tag;
      longint      since;
      set = free_set();
      tag = new_tag();
      since = cycle;
      void'(fetch(set, tag, 2'(stimulus.range(0, 3)), i > 0));
      wait_requested(set, tag, since, 200);
    end
    void'(fetch_warm(0, 1));
  endtask

  task automatic fill_prefetch_entries();
    for (int i = 0; i < miss_entries - DEMAND_ENTRIES; i++) begin
      void'(prefetch(free_set(), new_tag()));
    end
  endtask

  task automatic wait_window(int limit = 4000);
    int waited;
    waited = 0;
    while (!(model.window_open && cycle >= model.window_start + model.window_length) && waited < limit) begin
      cycles(1);
      waited++;
    end
    model.window_armed = 0;
    if (waited >= limit) begin
      report_error("throughput window never closed");
    end
  endtask

  task automatic wait_ready_low(int limit = 300);
    int waited;
    waited = 0;
    while (!(!bp_req_ready && predictor.presenting) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      report_error("bp_req_ready never fell, so a redirect without ready could not be tried");
    end
  endtask

  // Drop what the predictor still offers, as it does when its path changes.
  function automatic void withdraw();
    predictor.commands.delete();
    predictor.presenting = 0;
  endfunction

  function automatic bit lines_in_order(int first, line_t expected[$]);
    if (l2.line_log.size() < first + expected.size()) begin
      return 0;
    end
    foreach (expected[i]) begin
      if (l2.line_log[first + i] != expected[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string logged_lines(int first);
    string text;
    text = "";
    for (int i = first; i < l2.line_log.size(); i++) begin
      text = {text, $sformatf(" %010h", l2.line_log[i])};
    end
    return text;
  endfunction

  // A fresh line that no random poisoning touches.
  function automatic logic [32:0] clean_tag(logic [7:0] set);
    logic [32:0] tag;
    tag = new_tag();
    while (memory.poison(line_of(tag, set))) begin
      tag = new_tag();
    end
    return tag;
  endfunction

  // WORKLOAD
  // Architecture, Verification and flow: every entry live with its grant held, then 1,000
  // cycles of bank hits with a credit back in the cycle after each transfer.
  task automatic test_workload();
    begin_test("workload_dr14", "workload, DR-14, DR-12");
    warm_up(48);
    for (int i = 0; i < 48; i++) begin
      void'(fetch_warm(i));
    end
    wait_quiet();

    l2.hold_d = 1;
    fill_demand_entries();
    fill_prefetch_entries();
    wait_l2_requests(miss_entries);
    cycles(10);
    note($sformatf("live entries %0d of %0d", l2.grants_active(), miss_entries));
    if (l2.grants_active() != miss_entries) begin
      report_error($sformatf("%0d entries live before the hit stream, expected %0d", l2.grants_active(), miss_entries));
    end

    model.arm_window(1000);
    for (int i = 0; i < 1100; i++) begin
      void'(fetch_warm(stimulus.range(0, 47)));
    end
    wait_window();
    $display("FIGURE hit_blocks_per_kcycle %0d", model.window_blocks);
    // The window in ns, for a power run that takes only the hit stream.
    $display("FIGURE hit_window_start_ns %0d", longint'(model.window_start * period_ns));
    $display("FIGURE hit_window_end_ns %0d", longint'((model.window_start + model.window_length) * period_ns));
    if (model.window_blocks < 1000) begin
      report_error($sformatf("%0d hit blocks in 1000 cycles with %0d fills outstanding, expected one a cycle",
                             model.window_blocks, miss_entries));
    end
    if (l2.grants_active() != miss_entries) begin
      report_error("grants stopped being outstanding during the hit stream");
    end

    l2.hold_d = 0;
    wait_quiet();
    credit_probe("after the workload");
    end_test();
  endtask

  // MISS AND MERGE STORM
  task automatic test_miss_storm();
    traffic_t traffic;
    begin_test("miss_merge_storm", "miss and merge storm with synonyms and prefetches");
    l2.latency_min = 1;
    l2.latency_max = 30;
    l2.a_ready_percent = 70;
    l2.d_idle_percent = 10;
    l2.second_gap_max = 4;
    fetch_queue.delay_max = 3;
    traffic = quiet_traffic(8000);
    traffic.lines = 40;
    traffic.sets = 8;
    traffic.fresh_percent = 15;
    traffic.fetch_percent = 85;
    traffic.prefetch_percent = 40;
    traffic.synonym_percent = 10;
    run_traffic(traffic);
    wait_quiet();
    default_knobs();
    end_test();
  endtask

  // DR-2
  // Fetches of lines whose grants have just come back, so that fill-buffer reads, waiting
  // fetches and refill writes meet in the same cycles.
  task automatic test_fill_buffer_refills();
    logic [7:0]  sets[4];
    logic [7:0]  line_set[$];
    logic [32:0] line_tag[$];
    begin_test("fill_buffer_refills_dr2", "DR-2");
    l2.latency_min = 1;
    l2.latency_max = 6;
    l2.second_gap_max = 3;
    for (int i = 0; i < 4; i++) begin
      sets[i] = free_set();
    end
    for (int i = 0; i < 90; i++) begin
      line_set.push_back(sets[i % 4]);
      line_tag.push_back(new_tag());
      void'(fetch(line_set[i], line_tag[i], 2'(stimulus.range(0, 3))));
      if (i >= 1) begin
        void'(fetch(line_set[i - 1], line_tag[i - 1], 2'(stimulus.range(0, 3))));
      end
      void'(fetch(line_set[i], line_tag[i], 2'(stimulus.range(0, 3))));
      if (i >= 2) begin
        void'(fetch(line_set[i - 2], line_tag[i - 2], 2'(stimulus.range(0, 3))));
      end
      void'(prefetch(sets[(i + 1) % 4], new_tag()));
      cycles(stimulus.range(0, 6));
      while (predictor.waiting() > 4) begin
        cycles(1);
      end
    end
    wait_quiet();
    default_knobs();
    end_test();
  endtask

  // DR-7 AND SR-1
  task automatic test_demand_entry_wait();
    logic [7:0]  waiting_set;
    logic [32:0] waiting_tag;
    logic [7:0]  prefetch_set[3];
    logic [32:0] prefetch_tag[3];
    int          prefetches[3];
    int          waiting;
    longint      since;
    begin_test("demand_entry_wait_dr7_sr1", "DR-7, SR-1");
    l2.hold_d = 1;
    fill_demand_entries();
    wait_l2_requests(DEMAND_ENTRIES);
    cycles(10);

    waiting_set = free_set();
    waiting_tag = new_tag();
    since = cycle;
    waiting = fetch(waiting_set, waiting_tag, 2'd1, 1);
    wait_accepted(waiting);
    cycles(12);
    if (l2.requested_since(waiting_tag, waiting_set, since)) begin
      report_error("a fifth demand miss was requested while four demand entries were live");
    end

    for (int i = 0; i < 3; i++) begin
      prefetch_set[i] = free_set();
      prefetch_tag[i] = new_tag();
      prefetches[i] = prefetch(prefetch_set[i], prefetch_tag[i]);
    end
    for (int i = 0; i < 3; i++) begin
      wait_prefetch_accepted(prefetches[i], 60);
    end
    cycles(20);
    for (int i = 0; i < 3; i++) begin
      if (l2.requested_since(prefetch_tag[i], prefetch_set[i], since)) begin
        report_error("a prefetch was allocated while a demand waited in M (SR-1 drops it)");
      end
    end

    l2.hold_d = 0;
    wait_done(waiting, 800);
    wait_quiet();
    end_test();
  endtask

  // DR-4
  task automatic test_promoted_prefetch();
    logic [7:0]  set[6];
    logic [32:0] tag[6];
    int          prefetches[6];
    int          demand;
    int          first;
    line_t       expected[$];
    begin_test("promoted_prefetch_dr4", "DR-4, and a second demand into the promoted entry");
    l2.hold_a = 1;
    for (int i = 0; i < 6; i++) begin
      set[i] = free_set();
      tag[i] = new_tag();
      prefetches[i] = prefetch(set[i], tag[i]);
    end
    for (int i = 0; i < 6; i++) begin
      wait_prefetch_accepted(prefetches[i]);
    end
    cycles(10);
    if (!(l2_a_valid && l2_a_address[44:6] == line_of(tag[0], set[0]))) begin
      report_error("the first prefetch is not waiting on the A pins");
    end

    demand = fetch(set[3], tag[3], 2'd2);
    wait_accepted(demand);
    cycles(10);

    // A second demand merges into the entry already marked demand, which must not queue it
    // again.
    demand = fetch(set[3], tag[3], 2'd0, 1);
    wait_accepted(demand);
    cycles(10);

    first = l2.line_log.size();
    l2.hold_d = 1;
    l2.hold_a = 0;
    wait_l2_requests(6);
    cycles(40);
    expected = '{line_of(tag[0], set[0]), line_of(tag[3], set[3]), line_of(tag[1], set[1]),
                 line_of(tag[2], set[2]), line_of(tag[4], set[4]), line_of(tag[5], set[5])};
    if (!lines_in_order(first, expected) || l2.line_log.size() != first + 6) begin
      report_error({"L2 requests after promotion:", logged_lines(first)});
    end

    l2.hold_d = 0;
    wait_done(demand);
    wait_quiet();
    for (int i = 0; i < 6; i++) begin
      void'(fetch(set[i], tag[i], 2'(stimulus.range(0, 3)), 0, EXPECT_HIT));
    end
    wait_quiet();
    end_test();
  endtask

  // DR-4 for every prefetch entry: a demand held on the A pins keeps every prefetch entry
  // unissued, and two demands for each prefetch line (the second redirected into the entry
  // already marked demand) must leave exactly one request per line.
  task automatic test_promote_every_entry();
    logic [7:0]  set[$];
    logic [32:0] tag[$];
    logic [7:0]  held_set;
    logic [32:0] held_tag;
    int          prefetch_entries;
    int          first;
    int          ticket;
    begin_test("promote_every_entry_dr4", "DR-4 and a second demand for each prefetch entry");
    prefetch_entries = miss_entries - DEMAND_ENTRIES;
    wait_quiet();
    l2.hold_a = 1;
    first = l2.line_log.size();
    held_set = free_set();
    held_tag = new_tag();
    ticket = fetch(held_set, held_tag, 2'd1);
    wait_accepted(ticket);
    cycles(10);
    if (!(l2_a_valid && l2_a_address[44:6] == line_of(held_tag, held_set))) begin
      report_error("the demand is not waiting on the A pins");
    end

    for (int i = 0; i < prefetch_entries; i++) begin
      int prefetch_ticket;
      set.push_back(free_set());
      tag.push_back(new_tag());
      prefetch_ticket = prefetch(set[i], tag[i]);
      wait_prefetch_accepted(prefetch_ticket);
    end
    cycles(10);
    foreach (set[i]) begin
      void'(fetch(set[i], tag[i], 2'(stimulus.range(0, 3)), 1));
      cycles(6);
      ticket = fetch(set[i], tag[i], 2'(stimulus.range(0, 3)), 1);
      cycles(6);
    end

    l2.hold_d = 1;
    l2.hold_a = 0;
    wait_l2_requests(prefetch_entries + 1);
    cycles(60);
    if (l2.line_log.size() != first + prefetch_entries + 1) begin
      report_error($sformatf("%0d L2 requests for %0d lines after two demands into each prefetch entry:%s",
                             l2.line_log.size() - first, prefetch_entries + 1, logged_lines(first)));
    end
    l2.hold_d = 0;
    wait_done(ticket);
    wait_quiet();
    default_knobs();
    end_test();
  endtask

  task automatic test_demand_priority();
    logic [7:0]  set[6];
    logic [32:0] tag[6];
    int          tickets[6];
    int          first;
    line_t       expected[$];
    begin_test("demand_priority", "demand ahead of prefetch, oldest demand first");
    for (int i = 0; i < 6; i++) begin
      set[i] = free_set();
      tag[i] = new_tag();
    end
    l2.hold_a = 1;
    l2.hold_d = 1;
    for (int i = 0; i < 4; i++) begin
      tickets[i] = prefetch(set[i], tag[i]);
    end
    for (int i = 0; i < 4; i++) begin
      wait_prefetch_accepted(tickets[i]);
    end
    cycles(8);
    tickets[4] = fetch(set[4], tag[4], 2'd1);
    wait_accepted(tickets[4]);
    cycles(8);
    tickets[5] = fetch(set[5], tag[5], 2'd3, 1);
    wait_accepted(tickets[5]);
    cycles(8);
    void'(fetch_warm(1, 1));
    cycles(8);

    first = l2.line_log.size();
    l2.hold_a = 0;
    wait_l2_requests(6);
    cycles(10);
    expected = '{line_of(tag[0], set[0]), line_of(tag[4], set[4]), line_of(tag[5], set[5]),
                 line_of(tag[1], set[1]), line_of(tag[2], set[2]), line_of(tag[3], set[3])};
    if (!lines_in_order(first, expected)) begin
      report_error({"L2 request order with two demands behind four prefetches:", logged_lines(first)});
    end
    l2.hold_d = 0;
    wait_quiet();
    end_test();
  endtask

  // SR-3
  task automatic test_hot_fill_loop();
    logic [7:0]  set[2];
    logic [32:0] tag[2];
    int          tickets[$];
    int          whole;
    begin_test("hot_fill_loop_sr3", "SR-3");
    l2.latency_min = 6;
    l2.latency_max = 6;
    for (int i = 0; i < 2; i++) begin
      set[i] = free_set();
      tag[i] = clean_tag(set[i]);
    end
    for (int i = 0; i < 400; i++) begin
      tickets.push_back(fetch(set[i % 2], tag[i % 2], 2'(stimulus.range(0, 3))));
    end
    wait_done(tickets[399], 4000);
    whole = 0;
    for (int i = 300; i < 400; i++) begin
      if (model.whole_block.exists(tickets[i]) && model.whole_block[tickets[i]]) begin
        whole++;
      end
    end
    note($sformatf("last 100 fetches of the loop: %0d bank hits, delivered over %0d cycles", whole,
                   model.done_at[tickets[399]] - model.done_at[tickets[300]] + 1));
    if (whole != 100 || model.done_at[tickets[399]] - model.done_at[tickets[300]] != 99) begin
      report_error("a loop on two fill-buffer lines did not return to one block a cycle");
    end
    wait_quiet();
    default_knobs();
    end_test();
  endtask

  // PREFETCH BUFFER
  // Prefetches accepted while a stream of fetch hits holds the banks wait in the buffer. No
  // reason for a drop applies to a fresh line with entries free, so every one of them must be
  // requested once the stream ends.
  task automatic test_prefetch_buffer();
    logic [7:0]  set[3];
    logic [32:0] tag[3];
    int          tickets[3];
    longint      since;
    begin_test("prefetch_buffer", "two prefetches held in the buffer behind fetch hits");
    for (int round = 0; round < 4; round++) begin
      wait_quiet();
      since = cycle;
      for (int i = 0; i < 40; i++) begin
        void'(fetch_warm(i % 16));
      end
      cycles(6 + round);
      for (int i = 0; i < 3; i++) begin
        set[i] = free_set();
        tag[i] = new_tag();
        tickets[i] = prefetch(set[i], tag[i]);
      end
      wait_prefetch_accepted(tickets[1]);
      if (predictor.commands.size() < 8) begin
        report_error("the fetch stream ended before two prefetches were held");
      end
      wait_quiet();
      for (int i = 0; i < 3; i++) begin
        if (!l2.requested_since(tag[i], set[i], since)) begin
          report_error($sformatf("prefetch %0d of 3 accepted during fetch hits (set %02h tag %09h) was never requested",
                                 i + 1, set[i], tag[i]));
        end
      end
    end
    end_test();
  endtask

  // DR-3
  task automatic redirect_after(int first, int delay, int target);
    wait_accepted(first);
    cycles(delay - 1);
    void'(fetch_warm(target, 1));
  endtask

  task automatic test_redirect_phases();
    int first;
    begin_test("redirect_phases_dr3", "DR-3, DR-13, redirect in every pipeline phase");

    // one hit in flight
    for (int delay = 1; delay <= 7; delay++) begin
      first = fetch_warm(delay % 16, 0, EXPECT_ANY);
      redirect_after(first, delay, (delay + 5) % 16);
      wait_quiet();
    end

    // a stream of hits in flight
    for (int delay = 1; delay <= 8; delay++) begin
      first = fetch_warm(0, 0, EXPECT_ANY);
      for (int i = 1; i < 8; i++) begin
        void'(fetch_warm(i, 0, EXPECT_ANY));
      end
      redirect_after(first, delay, 9);
      wait_quiet();
    end

    // a miss: before M, waiting, bypass, between the halves, refill
    l2.latency_min = 8;
    l2.latency_max = 8;
    l2.second_gap_max = 0;
    for (int delay = 1; delay <= 20; delay++) begin
      first = fetch(free_set(), new_tag(), 2'(stimulus.range(0, 3)));
      void'(fetch_warm(3, 0, EXPECT_ANY));
      redirect_after(first, delay, 4);
      wait_quiet();
    end

    // halves far apart
    l2.second_gap_max = 10;
    for (int delay = 10; delay <= 28; delay += 2) begin
      first = fetch(free_set(), new_tag(), 2'(stimulus.range(0, 3)));
      redirect_after(first, delay, 5);
      wait_quiet();
    end

    // a fill-buffer hit behind its own miss
    l2.second_gap_max = 2;
    for (int delay = 1; delay <= 6; delay++) begin
      logic [7:0]  set;
      logic [32:0] tag;
      set = free_set();
      tag = new_tag();
      first = fetch(set, tag, 2'd0);
      wait_done(first);
      first = fetch(set, tag, 2'd3);
      redirect_after(first, delay, 6);
      wait_quiet();
    end

    // credits held
    for (int delay = 1; delay <= 4; delay++) begin
      fetch_queue.stall = 1;
      first = fetch_warm(7, 0, EXPECT_ANY);
      for (int i = 0; i < 11; i++) begin
        void'(fetch_warm(i, 0, EXPECT_ANY));
      end
      cycles(20);
      withdraw();
      void'(fetch_warm(12, 1));
      cycles(delay);
      fetch_queue.stall = 0;
      wait_quiet();
    end
    default_knobs();
    end_test();
  endtask

  // With every credit held back, a stream of hits shows how many credits the DUT holds.
  task automatic credit_probe(string when);
    longint seen_before;
    int     transfers;
    wait_quiet();
    fetch_queue.stall = 1;
    seen_before = fetch_queue.seen;
    for (int i = 0; i < 2 * FQ_CREDITS; i++) begin
      void'(fetch_warm(i % warm_set.size(), 0, EXPECT_ANY));
    end
    cycles(60);
    transfers = int'(fetch_queue.seen - seen_before);
    note($sformatf("credits %s: %0d of %0d", when, transfers, FQ_CREDITS));
    if (transfers != FQ_CREDITS) begin
      report_error($sformatf("%0d transfers with every credit held back %s, expected %0d", transfers, when, FQ_CREDITS));
    end
    fetch_queue.stall = 0;
    wait_quiet();
  endtask

  // DR-1
  task automatic test_redirect_storm();
    traffic_t traffic;
    begin_test("redirect_storm_dr1", "DR-1");
    credit_probe("before the storm");
    l2.latency_min = 2;
    l2.latency_max = 15;
    fetch_queue.delay_max = 2;
    traffic = quiet_traffic(4000);
    traffic.lines = 24;
    traffic.sets = 8;
    traffic.fresh_percent = 25;
    traffic.fetch_percent = 90;
    traffic.redirect_percent = 35;
    traffic.prefetch_percent = 10;
    run_traffic(traffic);
    wait_quiet();
    fetch_queue.delay_max = 1;
    credit_probe("after the storm");

    model.arm_window(300);
    for (int i = 0; i < 360; i++) begin
      void'(fetch_warm(stimulus.range(0, 15)));
    end
    wait_window();
    note($sformatf("hit blocks in 300 cycles after the storm: %0d", model.window_blocks));
    if (model.window_blocks < 300) begin
      report_error($sformatf("hit stream after the redirect storm reached %0d blocks in 300 cycles", model.window_blocks));
    end
    wait_quiet();
    default_knobs();
    end_test();
  endtask

  // SR-4
  task automatic test_redirect_without_ready();
    int target;
    begin_test("redirect_without_ready_sr4", "SR-4");

    // credits held
    fetch_queue.stall = 1;
    for (int i = 0; i < 14; i++) begin
      void'(fetch_warm(i, 0, EXPECT_ANY));
    end
    wait_ready_low();
    withdraw();
    target = fetch_warm(14, 1);
    cycles(1);
    if (!model.accepted_at.exists(target) || predictor.last_accept_ready) begin
      report_error("a redirect was not accepted in the cycle it came with bp_req_ready low (credits held)");
    end
    cycles(5);
    fetch_queue.stall = 0;
    wait_quiet();

    // a fetch waiting on a miss
    l2.hold_d = 1;
    void'(fetch(free_set(), new_tag(), 2'd2));
    for (int i = 0; i < 6; i++) begin
      void'(fetch_warm(i, 0, EXPECT_ANY));
    end
    wait_ready_low();
    withdraw();
    target = fetch_warm(15, 1);
    cycles(1);
    if (!model.accepted_at.exists(target) || predictor.last_accept_ready) begin
      report_error("a redirect was not accepted in the cycle it came with bp_req_ready low (miss wait)");
    end
    wait_done(target);
    l2.hold_d = 0;
    wait_quiet();
    end_test();
  endtask

  // DR-8
  task automatic test_redirect_during_burst();
    int offsets[4];
    int target;
    int timed_before;
    begin_test("redirect_during_burst_dr8", "DR-8, DR-15, latency bound (a)");
    offsets = '{0, 3, 9, 17};
    l2.latency_min = 2;
    l2.latency_max = 4;
    l2.second_gap_max = 0;
    foreach (offsets[k]) begin
      // An entry is free only after its line is written, and 16 refills take a while.
      cycles(200);
      l2.hold_d = 1;
      fill_demand_entries();
      fill_prefetch_entries();
      wait_l2_requests(miss_entries);
      cycles(12);
      timed_before = model.hit_bound_checks;
      l2.hold_d = 0;
      cycles(offsets[k]);
      target = fetch_warm(8 + k, 1);
      wait_done(target);
      if (model.hit_bound_checks == timed_before) begin
        report_error("the redirected hit during the burst was not timed: no credit was free");
      end
      wait_quiet();
    end
    default_knobs();
    end_test();
  endtask

  // FLUSH
  task automatic test_flush_storm();
    traffic_t traffic;
    begin_test("flush_storm", "flush in mid-traffic, prefetch arrival order");
    l2.a_ready_percent = 60;
    l2.latency_min = 2;
    l2.latency_max = 25;
    traffic = quiet_traffic(6000);
    traffic.lines = 40;
    traffic.sets = 10;
    traffic.fresh_percent = 30;
    traffic.fetch_percent = 50;
    traffic.prefetch_percent = 60;
    traffic.redirect_percent = 10;
    traffic.flush_permille = 15;
    run_traffic(traffic);
    wait_quiet();
    default_knobs();
    end_test();
  endtask

  // DR-6
  task automatic test_flush_held_request();
    logic [7:0]  held_set;
    logic [32:0] held_tag;
    logic [7:0]  next_set;
    logic [32:0] next_tag;
    logic [4:0]  held_source;
    int          ticket;
    begin_test("flush_held_request_dr6", "DR-6 with a flush");
    l2.garbage_percent = 100;
    l2.hold_a = 1;
    held_set = free_set();
    held_tag = new_tag();
    ticket = prefetch(held_set, held_tag);
    wait_prefetch_accepted(ticket);
    cycles(8);
    if (!(l2_a_valid && l2_a_address[44:6] == line_of(held_tag, held_set))) begin
      report_error("the prefetch is not waiting on the A pins");
    end
    held_source = l2_a_source;
    predictor.flush_request = 1;
    cycles(8);
    if (!(l2_a_valid && l2_a_address[44:6] == line_of(held_tag, held_set) && l2_a_source == held_source)) begin
      report_error("the request left the A pins after a flush without l2_a_ready");
    end

    next_set = free_set();
    next_tag = new_tag();
    ticket = prefetch(next_set, next_tag);
    wait_prefetch_accepted(ticket);
    cycles(8);
    l2.hold_d = 1;
    l2.hold_a = 0;
    wait_l2_requests(2);
    if (l2.request_source.exists(line_of(next_tag, next_set)) && l2.request_source[line_of(next_tag, next_set)] == int'(held_source)) begin
      report_error("the flushed entry's index was reused while its request was outstanding");
    end
    l2.hold_d = 0;
    wait_quiet();

    void'(fetch(held_set, held_tag, 2'd1, 0, EXPECT_MISS));
    void'(fetch(next_set, next_tag, 2'd2, 0, EXPECT_HIT));
    wait_quiet();
    void'(fetch(held_set, held_tag, 2'd3, 0, EXPECT_HIT));
    wait_quiet();
    default_knobs();
    end_test();
  endtask

  task automatic test_inval_held_request();
    logic [7:0]  set;
    logic [32:0] tag;
    int          ticket;
    int          waited;
    begin_test("inval_held_request_dr6", "DR-6 with an invalidate, bp_inval_busy and readies");
    l2.garbage_percent = 100;
    l2.hold_a = 1;
    set = free_set();
    tag = new_tag();
    ticket = fetch(set, tag, 2'd1);
    wait_accepted(ticket);
    cycles(8);
    if (!(l2_a_valid && l2_a_address[44:6] == line_of(tag, set))) begin
      report_error("the demand is not waiting on the A pins");
    end
    predictor.inval_request = 1;
    cycles(30);
    if (!bp_inval_busy) begin
      report_error("bp_inval_busy low while an invalidated request waits on the A pins");
    end
    l2.hold_a = 0;
    waited = 0;
    while (bp_inval_busy && waited < 600) begin
      cycles(1);
      waited++;
    end
    if (waited >= 600) begin
      report_error("bp_inval_busy did not fall after the held request completed");
    end
    void'(fetch(set, tag, 2'd2, 0, EXPECT_MISS));
    wait_quiet();
    void'(fetch(set, tag, 2'd0, 0, EXPECT_HIT));
    wait_quiet();
    default_knobs();
    end_test();
  endtask

  // SR-2
  task automatic test_discard_no_merge();
    logic [7:0]  set;
    logic [32:0] tag;
    int          ticket;
    longint      since;
    begin_test("discard_no_merge_sr2", "SR-2");
    l2.garbage_percent = 100;
    l2.hold_d = 1;
    set = free_set();
    tag = new_tag();
    since = cycle;
    ticket = prefetch(set, tag);
    wait_requested(set, tag, since);
    cycles(3);
    predictor.flush_request = 1;
    cycles(6);

    l2.latency_min = 30;
    l2.latency_max = 30;
    since = cycle;
    ticket = fetch(set, tag, 2'd2);
    wait_requested(set, tag, since, 60);
    if (!l2.request_source.exists(line_of(tag, set)) || l2.request_source[line_of(tag, set)] >= DEMAND_ENTRIES) begin
      report_error("a demand for a discarded prefetch line did not get its own demand entry");
    end
    l2.hold_d = 0;
    wait_done(ticket);
    wait_quiet();
    void'(fetch(set, tag, 2'd1, 0, EXPECT_HIT));
    wait_quiet();
    default_knobs();
    end_test();
  endtask

  // SR-2 for every prefetch entry: with every prefetch entry issued and then flushed, a demand
  // for each of their lines matches no entry and gets its own demand request and data.
  task automatic test_discard_every_entry();
    logic [7:0]  set[$];
    logic [32:0] tag[$];
    int          prefetch_entries;
    int          requests_before;
    begin_test("discard_every_entry_sr2", "SR-2 for each prefetch entry");
    prefetch_entries = miss_entries - DEMAND_ENTRIES;
    wait_quiet();
    l2.garbage_percent = 100;
    l2.hold_prefetch_d = 1;
    requests_before = l2.prefetch_requests;
    for (int i = 0; i < prefetch_entries; i++) begin
      set.push_back(free_set());
      tag.push_back(clean_tag(set[i]));
      void'(prefetch(set[i], tag[i]));
    end
    wait_l2_requests(prefetch_entries);
    if (l2.prefetch_requests - requests_before != prefetch_entries) begin
      report_error($sformatf("%0d of %0d prefetches requested with every prefetch entry free",
                             l2.prefetch_requests - requests_before, prefetch_entries));
    end
    cycles(4);
    predictor.flush_request = 1;
    cycles(6);

    foreach (set[i]) begin
      line_t  line;
      longint since;
      int     ticket;
      int     flushed_source;
      line = line_of(tag[i], set[i]);
      flushed_source = l2.request_source.exists(line) ? l2.request_source[line] : -1;
      since = cycle;
      ticket = fetch(set[i], tag[i], 2'(stimulus.range(0, 3)));
      wait_requested(set[i], tag[i], since, 100);
      if (!l2.requested_since(tag[i], set[i], since) || l2.request_source[line] >= DEMAND_ENTRIES) begin
        report_error($sformatf("a demand for the line of flushed prefetch entry %0d got no demand request of its own", flushed_source));
      end
      wait_done(ticket, 300);
    end
    l2.hold_prefetch_d = 0;
    wait_quiet();
    foreach (set[i]) begin
      void'(fetch(set[i], tag[i], 2'(stimulus.range(0, 3)), 0, EXPECT_HIT));
    end
    wait_quiet();
    default_knobs();
    end_test();
  endtask

  // INVALIDATE
  task automatic test_inval_phases();
    traffic_t traffic;
    begin_test("inval_phases", "invalidate in every phase of a miss and in traffic, squash of t and t+1");
    l2.latency_min = 6;
    l2.latency_max = 10;
    for (int delay = 0; delay <= 18; delay++) begin
      logic [7:0]  set;
      logic [32:0] tag;
      int          ticket;
      set = free_set();
      tag = new_tag();
      ticket = fetch(set, tag, 2'(stimulus.range(0, 3)));
      for (int i = 0; i < 4; i++) begin
        void'(fetch(free_set(), new_tag(), 2'(stimulus.range(0, 3))));
      end
      wait_accepted(ticket);
      cycles(delay);
      predictor.inval_request = 1;
      cycles(3);
      wait_quiet();
      // Nothing written before or during the invalidate may hit afterwards.
      void'(fetch(set, tag, 2'(stimulus.range(0, 3)), 0, EXPECT_MISS));
      wait_quiet();
    end

    traffic = quiet_traffic(6000);
    traffic.lines = 30;
    traffic.sets = 8;
    traffic.fresh_percent = 20;
    traffic.prefetch_percent = 30;
    traffic.redirect_percent = 10;
    traffic.flush_permille = 5;
    traffic.inval_permille = 6;
    run_traffic(traffic);
    wait_quiet();
    default_knobs();
    end_test();
  endtask

  // ERRORS
  task automatic test_error_each_beat();
    int first;
    int second;
    begin_test("error_each_beat_dr9", "DR-9, corrupt flag and uncorrectable words on each beat");
    for (int kind = 1; kind < FAULT_KINDS; kind++) begin
      for (int sector = 0; sector < 4; sector += 2) begin
        logic [7:0]  set;
        logic [32:0] tag;
        set = free_set();
        tag = new_tag();
        memory.forced[line_of(tag, set)] = fault_t'(kind);
        first = fetch(set, tag, 2'(sector));
        wait_done(first);
        cycles(20);
        second = fetch(set, tag, 2'(3 - sector), 0, EXPECT_MISS);
        wait_done(second);
        wait_quiet();
      end
    end

    // a second fetch merged into a line whose second beat is corrupt
    l2.latency_min = 20;
    l2.latency_max = 20;
    for (int kind = 1; kind < FAULT_KINDS; kind++) begin
      logic [7:0]  set;
      logic [32:0] tag;
      set = free_set();
      tag = new_tag();
      memory.forced[line_of(tag, set)] = fault_t'(kind);
      void'(fetch(set, tag, 2'd0));
      void'(fetch(set, tag, 2'd3));
      void'(prefetch(set, tag));
      wait_quiet();
    end
    default_knobs();
    end_test();
  endtask

  task automatic test_single_errors();
    logic [7:0]  set[$];
    logic [32:0] tag[$];
    begin_test("single_errors", "SEC-DED correction in data, check and parity bits");
    l2.single_percent = 100;
    for (int i = 0; i < 40; i++) begin
      set.push_back(free_set());
      tag.push_back(clean_tag(set[i]));
      void'(fetch(set[i], tag[i], 2'(stimulus.range(0, 3))));
    end
    wait_quiet();
    l2.single_percent = 0;
    for (int i = 0; i < 40; i++) begin
      void'(fetch(set[i], tag[i], 2'(stimulus.range(0, 3))));
    end
    wait_quiet();
    default_knobs();
    end_test();
  endtask

  task automatic test_error_storm();
    traffic_t traffic;
    begin_test("error_storm", "random corrupt and uncorrectable lines with single errors");
    l2.single_percent = 6;
    l2.latency_min = 2;
    l2.latency_max = 20;
    traffic = quiet_traffic(6000);
    traffic.lines = 40;
    traffic.sets = 12;
    traffic.fresh_percent = 25;
    traffic.prefetch_percent = 20;
    traffic.redirect_percent = 8;
    run_traffic(traffic);
    wait_quiet();
    l2.single_percent = 0;
    end_test();
  endtask

  int expected_tag_parity;

  task automatic test_tag_parity();
    logic [7:0] parity_set;
    logic [7:0] alias_set;
    begin_test("tag_parity", "tag parity check and its enable");
    if (!parity_fault_on || !alias_fault_on) begin
      report_error("this test needs +tag_fault_parity and +tag_fault_alias");
      end_test();
      return;
    end
    parity_set = 8'he1;
    alias_set = 8'he2;
    memory.forced[line_of(parity_fault_tag, parity_set)] = FAULT_NONE;
    memory.forced[line_of(alias_fault_tag, alias_set)] = FAULT_NONE;
    memory.forced[line_of(alias_fault_tag ^ 33'd1, alias_set)] = FAULT_NONE;

    // The faulty word goes to each way in turn, behind clean lines in the lower ways.
    for (int way = 0; way < 4; way++) begin
      if (way > 0) begin
        invalidate();
        for (int i = 0; i < way; i++) begin
          load(parity_set, clean_tag(parity_set), EXPECT_MISS);
        end
      end

      // check disabled: a word with a bad parity bit still hits
      ring_write(REG_CONTROL, 8'h01);
      load(parity_set, parity_fault_tag, EXPECT_MISS);
      load(parity_set, parity_fault_tag, EXPECT_HIT);

      // check enabled: the same word now misses every time
      ring_write(REG_CONTROL, 8'h03);
      load(parity_set, parity_fault_tag, EXPECT_MISS);
      load(parity_set, parity_fault_tag, EXPECT_MISS);
      expected_tag_parity += 2;
    end

    // a flipped tag bit must not hit for the line it now names
    load(alias_set, alias_fault_tag, EXPECT_MISS);
    load(alias_set, alias_fault_tag ^ 33'd1, EXPECT_MISS);
    load(alias_set, alias_fault_tag ^ 33'd1, EXPECT_HIT);
    expected_tag_parity += 1;
    end_test();
  endtask

  task automatic test_stray_beats();
    logic [7:0]  set[4];
    logic [32:0] tag[4];
    begin_test("stray_beats", "beats with no live entry");
    wait_quiet();
    l2.send_stray(0);
    l2.send_stray(7);
    l2.send_stray(miss_entries - 1);
    l2.send_stray(31);
    cycles(20);
    for (int i = 0; i < 4; i++) begin
      set[i] = free_set();
      tag[i] = clean_tag(set[i]);
      void'(fetch(set[i], tag[i], 2'(i)));
    end
    wait_quiet();
    for (int i = 0; i < 4; i++) begin
      void'(fetch(set[i], tag[i], 2'(3 - i), 0, EXPECT_HIT));
    end
    wait_quiet();
    end_test();
  endtask

  task automatic check_counter(string name, logic [7:0] index, int expected);
    int value;
    read_counter(index, value);
    note($sformatf("%s counter %0d, expected %0d", name, value, expected));
    if (value != expected) begin
      report_error($sformatf("%s counter reads %0d, expected %0d", name, value, expected));
    end
  endtask

  // Every beat that is not stray counts its words, discarded lines included, so the bench's
  // counts are exact after any traffic without a reset in between.
  task automatic check_all_counters();
    wait_quiet();
    cycles(int'(12 * ring_period_ns / period_ns));
    check_counter("corrected words", REG_CORRECTED, l2.corrected);
    check_counter("uncorrectable words", REG_UNCORRECTABLE, l2.uncorrectable);
    check_counter("corrupt lines", REG_CORRUPT, l2.corrupt_lines);
    check_counter("tag parity errors", REG_TAG_PARITY, expected_tag_parity);
    check_counter("stray beats", REG_STRAY, l2.stray_beats);
  endtask

  // Every counter is taken past 255 and its high byte read before its low byte, so the read
  // must return the byte kept by the last low-byte read and not the counter's own high byte.
  task automatic test_counter_high_bytes();
    logic [7:0] value;
    int         expected[COUNTERS];
    int         kind;
    begin_test("counter_high_bytes", "kept high byte of each of the five counters past 255");
    wait_quiet();
    for (int i = 0; i < 256; i++) begin
      l2.send_stray(miss_entries + i % (32 - miss_entries));
    end

    // corrupt prefetched lines, one uncorrectable word each
    kind = 0;
    while (l2.corrupt_lines < 256 || l2.uncorrectable < 256) begin
      logic [7:0]  set;
      logic [32:0] tag;
      set = free_set();
      tag = new_tag();
      memory.forced[line_of(tag, set)] = (kind % 2 == 0) ? FAULT_DOUBLE_FIRST : FAULT_WIDE_SECOND;
      void'(prefetch(set, tag));
      kind++;
      cycles(2);
      if (kind > 2000) begin
        report_error($sformatf("only %0d corrupt lines after %0d prefetches", l2.corrupt_lines, kind));
        break;
      end
    end
    wait_quiet();
    cycles(int'(12 * ring_period_ns / period_ns));

    expected = '{l2.corrected, l2.uncorrectable, l2.corrupt_lines, expected_tag_parity, l2.stray_beats};
    take_ring_reset();
    for (int i = 0; i < COUNTERS; i++) begin
      if (expected[i] < 256) begin
        report_error($sformatf("counter %02h expected at %0d, below 256, so its high byte tells nothing",
                               REG_CORRECTED + 8'(2 * i), expected[i]));
      end
      if (!kept_known[i] || kept_byte[i] == 8'(expected[i] >> 8)) begin
        report_error($sformatf("counter %02h: the kept byte is unknown or equals the counter's high byte", REG_CORRECTED + 8'(2 * i)));
      end
      ring_read(REG_CORRECTED + 8'(2 * i + 1), value);
      note($sformatf("high byte %02h reads %02h with the counter at %0d", REG_CORRECTED + 8'(2 * i + 1), value, expected[i]));
    end
    end_test();
  endtask

  task automatic test_counters();
    begin_test("status_counters", "status counters over the ring");
    check_all_counters();
    end_test();
  endtask

  // SETTINGS RING
  task automatic expect_register(logic [7:0] index, logic [7:0] expected);
    logic [7:0] value;
    ring_read(index, value);
    if (value != expected) begin
      report_error($sformatf("register %02h reads %02h, expected %02h", index, value, expected));
    end
  endtask

  task automatic test_ring_registers();
    ring_packet_t response;
    begin_test("ring_registers", "ring packet, register map, forwarding");
    expect_register(REG_CONTROL, 8'h03);
    expect_register(REG_PF_LIMIT, 8'(miss_entries - DEMAND_ENTRIES));
    expect_register(REG_WAY_EN, 8'h0f);
    for (int index = 8'h10; index <= 8'h19; index++) begin
      expect_register(8'(index), 8'h00);
    end
    expect_register(8'h05, 8'h00);
    expect_register(8'h1a, 8'h00);
    ring_write(8'h05, 8'h5a, 0);
    expect_register(8'h05, 8'h00);
    ring_write(REG_STRAY, 8'h77, 0);
    expect_register(REG_STRAY, 8'h00);

    ring_write(REG_CONTROL, 8'h02, 0);
    expect_register(REG_CONTROL, 8'h02);
    ring_write(REG_CONTROL, 8'hff, 0);
    expect_register(REG_CONTROL, 8'h03);
    ring_write(REG_PF_LIMIT, 8'h07, 0);
    expect_register(REG_PF_LIMIT, 8'h07);
    ring_write(REG_PF_LIMIT, 8'hff, 0);
    expect_register(REG_PF_LIMIT, 8'h1f);
    ring_write(REG_WAY_EN, 8'hf5, 0);
    expect_register(REG_WAY_EN, 8'h05);

    // a packet for a node further on is forwarded and not executed
    ring_transfer(1, REG_WAY_EN, 8'h00, 8'h03, response);
    if (response.data != 8'h00 || response.index != REG_WAY_EN) begin
      report_error("a packet for another node came back changed");
    end
    expect_register(REG_WAY_EN, 8'h05);

    // a frame in the middle of a packet starts a new one
    ring.push_truncated(8'h00);
    expect_register(REG_WAY_EN, 8'h05);
    expect_register(REG_CONTROL, 8'h03);

    ring_write(REG_PF_LIMIT, 8'(miss_entries - DEMAND_ENTRIES), 0);
    ring_write(REG_WAY_EN, 8'h0f);
    end_test();
  endtask

  // DR-5
  // Lines A to D fill ways 0 to 3 of one set after an invalidate, because a refill takes the
  // lowest invalid enabled way.
  function automatic int sibling(int way);
    return way ^ 1;
  endfunction

  task automatic test_way_disable();
    logic [7:0]  set;
    logic [32:0] tag[4];
    logic [32:0] extra;
    int          other;
    begin_test("way_disable_dr5", "DR-5, each way disabled, mask change clears the changed way");
    set = free_set();
    reserved_set[set] = 1;
    for (int way = 0; way < 4; way++) begin
      invalidate();
      for (int i = 0; i < 4; i++) begin
        tag[i] = clean_tag(set);
        load(set, tag[i], EXPECT_MISS);
      end

      // disabling and enabling a way clears it
      ring_write(REG_WAY_EN, 8'(4'hf & ~(4'b1 << way)));
      ring_write(REG_WAY_EN, 8'h0f);
      load(set, tag[way], EXPECT_MISS);
      for (int i = 0; i < 4; i++) begin
        if (i != way) begin
          load(set, tag[i], EXPECT_HIT);
        end
      end

      // Touch the line of the way, one of the other pair, its sibling and the other pair
      // again, so that the tree points at this way.
      other = (way + 2) % 4;
      load(set, tag[way], EXPECT_HIT);
      load(set, tag[sibling(other)], EXPECT_HIT);
      load(set, tag[sibling(way)], EXPECT_HIT);
      load(set, tag[other], EXPECT_HIT);

      // with the way disabled a new line must land in an enabled way
      ring_write(REG_WAY_EN, 8'(4'hf & ~(4'b1 << way)));
      extra = clean_tag(set);
      load(set, extra, EXPECT_MISS);
      load(set, extra, EXPECT_HIT);
      load(set, tag[way], EXPECT_MISS);
      load(set, tag[way], EXPECT_HIT);
      ring_write(REG_WAY_EN, 8'h0f);
    end
    reserved_set.delete(set);
    end_test();
  endtask

  // LINE STATE SWEEP
  // Every way of every set holds a known line, so hits, PLRU victims and the clears of an
  // invalidate or a way mask change are predicted exactly for each of the 256 sets.
  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int SWEEP_GAP = 6;    // cycles between prefetches, about one refill

  logic [32:0] sweep_tag [SETS][WAYS];

  // Prefetch every line and send again those that got no L2 request, because a prefetch finds
  // every entry busy now and then. A line that is never requested is still in the cache.
  task automatic prefetch_until_requested(logic [7:0] sets[$], logic [32:0] tags[$], string what);
    int left[$];
    for (int i = 0; i < sets.size(); i++) begin
      left.push_back(i);
    end
    for (int attempt = 0; attempt < 4 && left.size() > 0; attempt++) begin
      longint since;
      int     missing[$];
      since = cycle;
      foreach (left[j]) begin
        void'(prefetch(sets[left[j]], tags[left[j]]));
        cycles(SWEEP_GAP);
      end
      wait_quiet();
      foreach (left[j]) begin
        if (!l2.requested_since(tags[left[j]], sets[left[j]], since)) begin
          missing.push_back(left[j]);
        end
      end
      if (attempt > 0 || missing.size() > 0) begin
        note($sformatf("%s: %0d of %0d prefetches got no request in attempt %0d", what, missing.size(), left.size(), attempt));
      end
      left = missing;
    end
    if (left.size() > 0) begin
      report_error($sformatf("%s: %0d lines got no L2 request after four prefetches each, so they were still cached (first set %02h)",
                             what, left.size(), sets[left[0]]));
    end
  endtask

  task automatic prefetch_way(int way, string what);
    logic [7:0]  sets[$];
    logic [32:0] tags[$];
    for (int set = 0; set < SETS; set++) begin
      sets.push_back(8'(set));
      tags.push_back(sweep_tag[set][way]);
    end
    prefetch_until_requested(sets, tags, what);
  endtask

  // Fetch the lines of the ways in the mask in every set, way by way, as bank hits, with no
  // L2 request in the meantime.
  task automatic expect_resident(logic [3:0] ways, string what);
    int requests_before;
    int errors_before;
    requests_before = l2.requests();
    errors_before = error_count;
    for (int way = 0; way < WAYS; way++) begin
      if (ways[way]) begin
        for (int set = 0; set < SETS; set++) begin
          void'(fetch(8'(set), sweep_tag[set][way], 2'(stimulus.range(0, 3)), 0, EXPECT_HIT));
        end
      end
    end
    wait_quiet();
    if (l2.requests() != requests_before) begin
      report_error($sformatf("%s: %0d L2 requests while every fetch should hit", what, l2.requests() - requests_before));
    end
    if (error_count != errors_before) begin
      note($sformatf("%s: lines of ways %b did not all hit", what, ways));
    end
  endtask

  // Refills take the lowest invalid way, so after an invalidate way w of every set is filled
  // in round w, and its Write 1 leaves the PLRU code 000 in every set.
  task automatic sweep_fill(bit new_lines, string what);
    for (int way = 0; way < WAYS; way++) begin
      if (new_lines) begin
        for (int set = 0; set < SETS; set++) begin
          sweep_tag[set][way] = clean_tag(8'(set));
        end
      end
      prefetch_way(way, $sformatf("%s, way %0d", what, way));
    end
  endtask

  // Hits on the victim's sibling and then on both ways of the other pair leave the victim
  // way v, whatever the code was before.
  task automatic sweep_victims(int round);
    logic [7:0]  sets[$];
    logic [32:0] tags[$];
    int          victim[SETS];
    int          requests_before;
    requests_before = l2.requests();
    for (int set = 0; set < SETS; set++) begin
      victim[set] = (set + round) % WAYS;
    end
    for (int step = 0; step < 3; step++) begin
      for (int set = 0; set < SETS; set++) begin
        int way;
        case (step)
          0: way = victim[set] ^ 1;
          1: way = victim[set] ^ ((round % 2 == 0) ? 2 : 3);
          default: way = victim[set] ^ ((round % 2 == 0) ? 3 : 2);
        endcase
        void'(fetch(8'(set), sweep_tag[set][way], 2'(stimulus.range(0, 3)), 0, EXPECT_HIT));
      end
    end
    wait_quiet();
    if (l2.requests() != requests_before) begin
      report_error($sformatf("PLRU round %0d: L2 requests while the steering fetches should hit", round));
    end

    for (int set = 0; set < SETS; set++) begin
      sets.push_back(8'(set));
      tags.push_back(clean_tag(8'(set)));
    end
    prefetch_until_requested(sets, tags, $sformatf("PLRU round %0d", round));
    for (int set = 0; set < SETS; set++) begin
      sweep_tag[set][victim[set]] = tags[set];
    end
    expect_resident(4'b1111, $sformatf("PLRU round %0d, new line in the victim way", round));
  endtask

  // A mask change clears the ways whose enable changes and nothing else.
  task automatic sweep_mask(logic [3:0] mask);
    ring_write(REG_WAY_EN, 8'(mask));
    expect_resident(mask, $sformatf("mask %b", mask));
    ring_write(REG_WAY_EN, 8'h0f);
    expect_resident(mask, $sformatf("mask %b and back to 1111", mask));
    for (int way = 0; way < WAYS; way++) begin
      if (!mask[way]) begin
        prefetch_way(way, $sformatf("way %0d cleared by mask %b", way, mask));
      end
    end
    expect_resident(4'b1111, $sformatf("refill after mask %b", mask));
  endtask

  // A mask change with a hit in every cycle: the hits of a few stream sets must touch only their
  // own PLRU codes. Way 3 is cleared and refilled, which leaves every set pointing at the pair of
  // ways 0 and 1, where the earlier touch of way 1 or the stream's hits of way 0 pick the victim.
  localparam int STREAM_SETS = 8;

  task automatic sweep_mask_under_hits();
    logic [7:0]  sets[$];
    logic [32:0] tags[$];
    int          victim;
    for (int set = 0; set < SETS; set++) begin
      void'(fetch(8'(set), sweep_tag[set][1], 2'(stimulus.range(0, 3)), 0, EXPECT_HIT));
    end
    wait_quiet();

    for (int i = 0; i < 600; i++) begin
      void'(fetch(8'(i % STREAM_SETS), sweep_tag[i % STREAM_SETS][0], 2'(stimulus.range(0, 3)), 0, EXPECT_HIT));
    end
    cycles(50);
    ring_write(REG_WAY_EN, 8'h07);
    if (predictor.idle()) begin
      report_error("the hit stream ended before the mask change had landed");
    end
    wait_quiet();
    ring_write(REG_WAY_EN, 8'h0f);
    prefetch_way(3, "way 3 cleared by mask 0111");

    for (int set = 0; set < SETS; set++) begin
      sets.push_back(8'(set));
      tags.push_back(clean_tag(8'(set)));
    end
    prefetch_until_requested(sets, tags, "victims after the mask change");
    for (int set = 0; set < SETS; set++) begin
      victim = (set < STREAM_SETS) ? 1 : 0;
      sweep_tag[set][victim] = tags[set];
    end
    expect_resident(4'b1111, "new line in way 0, or way 1 in a stream set");
  endtask

  task automatic test_line_state_sweep();
    begin_test("line_state_sweep", "valid bits, PLRU victims, invalidate and way mask in all 256 sets");
    invalidate();
    sweep_fill(1, "fill");
    expect_resident(4'b1111, "after the fill");
    for (int round = 0; round < WAYS; round++) begin
      sweep_victims(round);
    end

    invalidate();
    sweep_fill(0, "after an invalidate");
    expect_resident(4'b1111, "refilled after the invalidate");

    sweep_mask(4'b1010);
    sweep_mask_under_hits();
    invalidate();
    end_test();
  endtask

  // PARITY CLEARS IN ALL SETS
  // A lookup that finds a bad tag word clears that way in its own set and nowhere else. Every
  // set holds a clean line in way 0. In the source sets way 1 holds the faulty tag, and in the
  // target sets a clean line. A stream of hits on way 0 of the source sets, one a cycle, finds
  // a bad word in way 1 in every cycle, and it runs across refill writes of target sets and a
  // way mask change, at which every set loads. Every target set must keep its way 1 line.
  localparam int PARITY_REFILLS = 6;

  task automatic parity_clear_round(int round);
    logic [7:0]  sets[$];
    logic [32:0] tags[$];
    logic [32:0] line_a[SETS];
    logic [32:0] line_b[SETS];
    logic [32:0] line_new[SETS];
    bit          source[SETS];
    int          refilled[$];
    int          tickets[$];
    int          requests_before;
    int          sources;
    longint      stream_start;

    // odd sets are the targets in round 0, which takes 107 and 121 first
    sources = 0;
    for (int set = 0; set < SETS; set++) begin
      source[set] = (set % 2) == round;
      sources += source[set];
    end
    refilled = (round == 0) ? '{107, 121} : '{106, 120};
    while (refilled.size() < PARITY_REFILLS) begin
      int  set;
      bit  taken;
      set = stimulus.range(0, SETS - 1);
      taken = source[set];
      foreach (refilled[i]) begin
        taken |= refilled[i] == set;
      end
      if (!taken) begin
        refilled.push_back(set);
      end
    end

    invalidate();
    for (int set = 0; set < SETS; set++) begin
      line_a[set] = clean_tag(8'(set));
      sets.push_back(8'(set));
      tags.push_back(line_a[set]);
    end
    prefetch_until_requested(sets, tags, $sformatf("parity round %0d, way 0", round));

    sets.delete();
    tags.delete();
    for (int set = 0; set < SETS; set++) begin
      if (!source[set]) begin
        line_b[set] = clean_tag(8'(set));
        sets.push_back(8'(set));
        tags.push_back(line_b[set]);
      end
    end
    prefetch_until_requested(sets, tags, $sformatf("parity round %0d, way 1 of the targets", round));

    // The faulty tag is one line under four set values, so it is fetched, which is never dropped.
    l2.latency_min = 1;
    l2.latency_max = 4;
    for (int set = 0; set < SETS; set++) begin
      if (source[set]) begin
        memory.forced[line_of(parity_fault_tag, 8'(set))] = FAULT_NONE;
        tickets.push_back(fetch(8'(set), parity_fault_tag, 2'(stimulus.range(0, 3)), 0, EXPECT_MISS));
      end
    end
    wait_done(tickets[tickets.size() - 1], 8000);
    wait_quiet();

    // new lines for a few targets, held until the stream runs
    l2.hold_prefetch_d = 1;
    foreach (refilled[i]) begin
      line_new[refilled[i]] = clean_tag(8'(refilled[i]));
      void'(prefetch(8'(refilled[i]), line_new[refilled[i]]));
    end
    wait_l2_requests(PARITY_REFILLS);
    cycles(10);

    stream_start = cycle;
    for (int set = 0; set < SETS; set++) begin
      if (source[set]) begin
        void'(fetch(8'(set), line_a[set], 2'(stimulus.range(0, 3)), 0, EXPECT_HIT));
      end
    end
    cycles(8);
    l2.hold_prefetch_d = 0;
    ring_write(REG_WAY_EN, 8'h07, 0);
    note($sformatf("parity round %0d: mask change stored %0d cycles into the stream, %0d hits still to send",
                   round, cycle - stream_start, predictor.commands.size()));
    if (predictor.commands.size() < 24) begin
      report_error("the stream of parity errors ended before the way mask change could land");
    end
    wait_quiet();
    expected_tag_parity += sources;

    // Every line but the faulty ones still hits, and the new lines went to way 2.
    requests_before = l2.requests();
    for (int set = 0; set < SETS; set++) begin
      void'(fetch(8'(set), line_a[set], 2'(stimulus.range(0, 3)), 0, EXPECT_HIT));
      if (!source[set]) begin
        void'(fetch(8'(set), line_b[set], 2'(stimulus.range(0, 3)), 0, EXPECT_HIT));
      end
    end
    foreach (refilled[i]) begin
      void'(fetch(8'(refilled[i]), line_new[refilled[i]], 2'(stimulus.range(0, 3)), 0, EXPECT_HIT));
    end
    wait_quiet();
    if (l2.requests() != requests_before) begin
      report_error($sformatf("parity round %0d: %0d L2 requests while every fetch should hit", round, l2.requests() - requests_before));
    end
    ring_write(REG_WAY_EN, 8'h0f);
    default_knobs();
  endtask

  task automatic test_parity_clear_sets();
    begin_test("parity_clear_sets", "a tag parity clear lands in its own set only, all 256 sets");
    if (!parity_fault_on) begin
      report_error("this test needs +tag_fault_parity");
      end_test();
      return;
    end
    for (int round = 0; round < 2; round++) begin
      parity_clear_round(round);
    end
    invalidate();
    end_test();
  endtask

  // SR-6
  task automatic test_way_mask_zero();
    logic [7:0]  set[5];
    logic [32:0] tag[5];
    int          requests_before;
    begin_test("way_mask_zero_sr6", "SR-6, way enable mask 0000");
    ring_write(REG_WAY_EN, 8'h00);
    for (int i = 0; i < 5; i++) begin
      set[i] = free_set();
      tag[i] = clean_tag(set[i]);
    end
    requests_before = l2.demand_requests;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 5; i++) begin
        load(set[i], tag[i], EXPECT_MISS);
      end
    end
    if (l2.demand_requests - requests_before != 20) begin
      report_error($sformatf("%0d demand requests for 20 fetches with every way disabled", l2.demand_requests - requests_before));
    end
    for (int i = 0; i < 2 * miss_entries; i++) begin
      void'(prefetch(free_set(), new_tag()));
    end
    for (int i = 0; i < 5; i++) begin
      void'(fetch(set[i], tag[i], 2'(stimulus.range(0, 3)), 0, EXPECT_MISS));
    end
    wait_quiet();
    ring_write(REG_WAY_EN, 8'h0f);
    load(set[0], tag[0], EXPECT_MISS);
    load(set[0], tag[0], EXPECT_HIT);
    end_test();
  endtask

  task automatic prefetch_fresh(int count, ref logic [7:0] set[$], ref logic [32:0] tag[$]);
    set.delete();
    tag.delete();
    for (int i = 0; i < count; i++) begin
      set.push_back(free_set());
      tag.push_back(new_tag());
      void'(prefetch(set[i], tag[i]));
    end
  endtask

  task automatic test_prefetch_settings();
    logic [7:0]  set[$];
    logic [32:0] tag[$];
    int          requests_before;
    begin_test("prefetch_settings", "prefetch enable and prefetch entry limit");
    ring_write(REG_CONTROL, 8'h02);
    requests_before = l2.prefetch_requests;
    prefetch_fresh(4, set, tag);
    cycles(60);
    if (l2.prefetch_requests != requests_before) begin
      report_error("prefetches were requested with prefetch disabled");
    end

    ring_write(REG_CONTROL, 8'h03);
    ring_write(REG_PF_LIMIT, 8'd2);
    l2.hold_d = 1;
    requests_before = l2.prefetch_requests;
    prefetch_fresh(5, set, tag);
    cycles(60);
    if (l2.prefetch_requests - requests_before != 2) begin
      report_error($sformatf("%0d prefetches requested with a limit of 2", l2.prefetch_requests - requests_before));
    end
    l2.hold_d = 0;
    wait_quiet();

    ring_write(REG_PF_LIMIT, 8'd0);
    requests_before = l2.prefetch_requests;
    prefetch_fresh(3, set, tag);
    cycles(60);
    if (l2.prefetch_requests != requests_before) begin
      report_error("prefetches were requested with a limit of 0");
    end

    // above the number of prefetch entries the limit acts as that number
    ring_write(REG_PF_LIMIT, 8'd31);
    l2.hold_d = 1;
    requests_before = l2.prefetch_requests;
    prefetch_fresh(miss_entries, set, tag);
    cycles(80);
    if (l2.prefetch_requests - requests_before != miss_entries - DEMAND_ENTRIES) begin
      report_error($sformatf("%0d prefetches requested with a limit of 31", l2.prefetch_requests - requests_before));
    end
    l2.hold_d = 0;
    wait_quiet();
    ring_write(REG_PF_LIMIT, 8'(miss_entries - DEMAND_ENTRIES));
    end_test();
  endtask

  task automatic test_way_mask_traffic();
    traffic_t traffic;
    begin_test("way_mask_traffic_dr5", "DR-5, way mask changes in mid-traffic including 0000");
    l2.latency_min = 2;
    l2.latency_max = 15;
    traffic = quiet_traffic(8000);
    traffic.lines = 36;
    traffic.sets = 6;
    traffic.fresh_percent = 15;
    traffic.prefetch_percent = 25;
    traffic.redirect_percent = 10;
    traffic.ring_permille = 40;
    run_traffic(traffic);
    wait_quiet();
    ring_write(REG_WAY_EN, 8'h0f);
    ring_write(REG_CONTROL, 8'h03);
    ring_write(REG_PF_LIMIT, 8'(miss_entries - DEMAND_ENTRIES));
    default_knobs();
    end_test();
  endtask

  // CORE RESET
  task automatic test_core_reset_traffic();
    traffic_t    traffic;
    logic [7:0]  set;
    logic [32:0] tag[2];
    logic [7:0]  prefetch_set;
    logic [32:0] prefetch_tag;
    int          first;
    longint      released;
    begin_test("core_reset_traffic_dr10", "DR-10, core reset alone in mid-traffic, first access after it");
    ring_write(REG_CONTROL, 8'h02);
    ring_write(REG_WAY_EN, 8'h01);
    l2.latency_min = 2;
    l2.latency_max = 20;
    traffic = quiet_traffic(400);
    traffic.prefetch_percent = 30;
    traffic.redirect_percent = 10;
    run_traffic(traffic);

    rst_n = 0;
    cycles(10);
    set = free_set();
    tag[0] = clean_tag(set);
    tag[1] = clean_tag(set);
    first = fetch(set, tag[0], 2'd2);
    prefetch_set = free_set();
    prefetch_tag = new_tag();
    void'(prefetch(prefetch_set, prefetch_tag));
    l2.send_stray(2);
    cycles(10);
    rst_n = 1;
    released = cycle;
    wait_accepted(first, 2000);
    if (model.accepted_at.exists(first)) begin
      note($sformatf("fetch held through the reset accepted in cycle %0d, bp_inval_busy fell in cycle %0d",
                     model.accepted_at[first], ports.settings_wait_end));
    end
    wait_done(first);
    wait_quiet();

    // the settings written before the reset still act
    expect_register(REG_CONTROL, 8'h02);
    expect_register(REG_WAY_EN, 8'h01);
    if (l2.requested_since(prefetch_tag, prefetch_set, released)) begin
      report_error("a prefetch was requested after a core reset although prefetch stayed disabled");
    end
    load(set, tag[1], EXPECT_MISS);
    load(set, tag[0], EXPECT_MISS);
    load(set, tag[0], EXPECT_HIT);
    check_counter("stray beats", REG_STRAY, 1);

    ring_write(REG_CONTROL, 8'h03);
    ring_write(REG_WAY_EN, 8'h0f);
    default_knobs();
    end_test();
  endtask

  // SR-5
  task automatic test_short_core_reset();
    traffic_t traffic;
    int       first;
    begin_test("short_core_reset_sr5", "SR-5, core reset of 6 cycles");
    for (int round = 0; round < 3; round++) begin
      traffic = quiet_traffic(150 + 40 * round);
      traffic.prefetch_percent = 20;
      traffic.redirect_percent = 10;
      run_traffic(traffic);
      rst_n = 0;
      cycles(1);
      first = fetch(free_set(), new_tag(), 2'(round));
      void'(prefetch(free_set(), new_tag()));
      cycles(5);
      rst_n = 1;
      wait_accepted(first, 2000);
      wait_done(first);
      wait_quiet();
    end
    end_test();
  endtask

  task automatic test_core_reset_ring_held();
    int first;
    begin_test("core_reset_ring_held_sr5", "SR-5, core leaves reset before the ring");
    ring_write(REG_WAY_EN, 8'h03);
    ring_rst_n = 0;
    cycles(20);
    core_reset(12);
    first = fetch(free_set(), new_tag(), 2'd1);
    cycles(250);
    if (!bp_inval_busy || model.accepted_at.exists(first)) begin
      report_error("the core ran before the ring had left reset and sent the settings");
    end
    ring_release();
    wait_accepted(first, 2000);
    wait_done(first);
    wait_quiet();
    expect_register(REG_WAY_EN, 8'h0f);
    end_test();
  endtask

  // A core reset empties every entry and both order queues, so no request that waited behind
  // the held A port may come out after it.
  task automatic test_core_reset_queued_requests();
    logic [7:0]  set[6];
    logic [32:0] tag[6];
    line_t       line[6];
    int          ticket;
    int          first_log;
    int          tickets[$];
    longint      released;
    longint      quiet_until;
    bit          seen;
    begin_test("core_reset_queued_requests", "core reset with demand and prefetch requests queued behind l2_a_ready low");
    for (int i = 0; i < 6; i++) begin
      set[i] = free_set();
      reserved_set[set[i]] = 1;
      tag[i] = clean_tag(set[i]);
      line[i] = line_of(tag[i], set[i]);
    end

    // every demand entry live, the first on the A pins, the rest queued
    l2.hold_a = 1;
    for (int i = 0; i < DEMAND_ENTRIES; i++) begin
      ticket = fetch(set[i], tag[i], 2'(i), i > 0);
      wait_accepted(ticket);
      cycles(6);
    end
    for (int i = DEMAND_ENTRIES; i < 6; i++) begin
      ticket = prefetch(set[i], tag[i]);
      wait_prefetch_accepted(ticket);
    end
    cycles(10);
    if (!(l2_a_valid && l2_a_address[44:6] == line[0])) begin
      report_error("the first demand is not waiting on the A pins");
    end

    first_log = l2.line_log.size();
    rst_n = 0;
    cycles(8);
    l2.hold_a = 0;
    rst_n = 1;
    released = cycle;

    // Nothing is live until a request is taken after the reset, so the A pins must stay idle
    // through the settings wait and for a while after it.
    seen = 0;
    quiet_until = -1;
    while (quiet_until < 0 || cycle < quiet_until) begin
      if (l2_a_valid && !seen) begin
        bit earlier;
        earlier = 0;
        foreach (line[i]) begin
          earlier = earlier || l2_a_address[44:6] == line[i];
        end
        seen = 1;
        report_error($sformatf("L2 request %012h/%0d %0d cycles after a core reset with no request accepted since%s",
                               l2_a_address, l2_a_source, cycle - released,
                               earlier ? ", a request from before the reset" : ""));
      end
      if (quiet_until < 0 && !bp_inval_busy && cycle > released + 4) begin
        quiet_until = cycle + 16;
      end
      if (cycle > released + 2000) begin
        report_error("bp_inval_busy did not fall after the core reset");
        break;
      end
      cycles(1);
    end

    // the same lines again, each requested exactly once
    for (int i = 0; i < DEMAND_ENTRIES; i++) begin
      tickets.push_back(fetch(set[i], tag[i], 2'(3 - i), i > 0, EXPECT_MISS));
      cycles(4);
    end
    void'(prefetch(set[DEMAND_ENTRIES], tag[DEMAND_ENTRIES]));
    foreach (tickets[i]) begin
      wait_done(tickets[i]);
    end
    wait_quiet();
    for (int i = 0; i < 6; i++) begin
      int expected;
      expected = i < DEMAND_ENTRIES + 1 ? 1 : 0;
      if (requests_of(line[i], first_log) != expected) begin
        report_error($sformatf("line %010h requested %0d times after the core reset, expected %0d",
                               line[i], requests_of(line[i], first_log), expected));
      end
    end
    for (int i = 0; i < DEMAND_ENTRIES + 1; i++) begin
      void'(fetch(set[i], tag[i], 2'(i), 0, EXPECT_HIT));
    end
    wait_quiet();

    for (int i = 0; i < 6; i++) begin
      reserved_set.delete(set[i]);
    end
    default_knobs();
    end_test();
  endtask

  // RING RESET
  task automatic test_ring_reset_traffic();
    traffic_t    traffic;
    logic [7:0]  value;
    logic [7:0]  set;
    logic [32:0] tag;
    longint      since;
    int          ticket;
    int          read_ticket;
    ring_packet_t response;
    begin_test("ring_reset_traffic", "ring reset alone in mid-traffic, first ring access after it");
    ring_write(REG_CONTROL, 8'h02);
    ring_write(REG_WAY_EN, 8'h03);
    for (int i = 0; i < 8; i++) begin
      void'(fetch_warm(i, 0, EXPECT_ANY));
    end
    wait_quiet();
    for (int i = 0; i < 8; i++) begin
      void'(fetch_warm(i));
    end
    wait_quiet();
    l2.send_stray(9);
    cycles(10);

    traffic = quiet_traffic(200);
    traffic.redirect_percent = 10;
    fork
      run_traffic(traffic);
      begin
        cycles(60);
        ring_rst_n = 0;
        // Send a write once the node is surely in reset; it must not land.
        repeat (RESET_EDGES + 1) @(ring_done);
        ring.send_in_reset = 1;
        void'(ring.push(1, REG_CONTROL, 8'h00, 8'h00));
        while (!ring.idle_sender()) begin
          cycles(1);
        end
        ring.send_in_reset = 0;
        read_ticket = ring.push(0, REG_CONTROL, 8'h00, 8'h00);
        cycles(20);
        ring_release();
      end
    join
    ring_wait(read_ticket, 0, response);
    if (response.data != 8'h03) begin
      report_error($sformatf("CONTROL reads %02h after a ring reset, expected the default 03", response.data));
    end
    note($sformatf("first ring packet after the reset began in ring cycle %0d, the node was live from %0d",
                   ring.first_after_reset, ring.live_from));
    if (ring.first_after_reset != ring.live_from) begin
      report_error("the first packet after the ring reset was not sent in the first cycle");
    end
    wait_quiet();
    cycles(int'(SETTINGS_SETTLE_RING * ring_period_ns / period_ns));

    // the cache kept its lines and the defaults act again
    for (int i = 0; i < 8; i++) begin
      void'(fetch_warm(i));
    end
    wait_quiet();
    expect_register(REG_WAY_EN, 8'h0f);
    set = free_set();
    tag = new_tag();
    since = cycle;
    ticket = prefetch(set, tag);
    wait_requested(set, tag, since, 200);
    wait_quiet();
    check_counter("stray beats", REG_STRAY, 0);
    end_test();
  endtask

  task automatic test_short_ring_reset();
    traffic_t traffic;
    begin_test("short_ring_reset", "ring reset of one ring cycle in mid-traffic");
    ring_write(REG_PF_LIMIT, 8'd3);
    traffic = quiet_traffic(300);
    traffic.prefetch_percent = 20;
    fork
      run_traffic(traffic);
      begin
        cycles(100);
        ring_reset(1);
      end
    join
    wait_quiet();
    expect_register(REG_PF_LIMIT, 8'(miss_entries - DEMAND_ENTRIES));
    for (int i = 0; i < 8; i++) begin
      void'(fetch_warm(i));
    end
    wait_quiet();
    end_test();
  endtask

  // A low-byte read keeps the counter's high byte for the next high-byte read. The ring reset
  // clears the kept byte, and a core reset keeps it.
  task automatic test_counter_kept_byte();
    logic [7:0] value;
    int         count;
    begin_test("counter_kept_byte", "kept high byte of a status counter after a ring reset and a core reset");
    ring_reset(2);
    cycles(int'(SETTINGS_SETTLE_RING * ring_period_ns / period_ns) + 20);
    l2.single_percent = 100;
    for (int i = 0; i < 40; i++) begin
      logic [7:0] set;
      set = free_set();
      void'(fetch(set, clean_tag(set), 2'(stimulus.range(0, 3))));
    end
    wait_quiet();
    l2.single_percent = 0;
    cycles(int'(12 * ring_period_ns / period_ns));
    count = l2.corrected;
    if (count < 256) begin
      report_error($sformatf("only %0d corrected words, so the high byte stays 0 and tells nothing", count));
    end

    ring_read(REG_CORRECTED + 8'd1, value);
    if (value != 8'h00) begin
      report_error($sformatf("high byte of corrected words reads %02h with no low-byte read since the ring reset, expected the cleared kept byte", value));
    end
    ring_read(REG_CORRECTED, value);
    if (value != 8'(count)) begin
      report_error($sformatf("low byte of corrected words reads %02h, expected %02h", value, 8'(count)));
    end
    ring_read(REG_CORRECTED + 8'd1, value);
    if (value != 8'(count >> 8)) begin
      report_error($sformatf("high byte of corrected words reads %02h after the low byte, expected %02h", value, 8'(count >> 8)));
    end

    core_reset(10);
    wait_running();
    cycles(int'(12 * ring_period_ns / period_ns));
    ring_read(REG_CORRECTED + 8'd1, value);
    if (value != 8'(count >> 8)) begin
      report_error($sformatf("high byte of corrected words reads %02h after a core reset, expected the kept %02h", value, 8'(count >> 8)));
    end
    ring_read(REG_CORRECTED, value);
    ring_read(REG_CORRECTED + 8'd1, value);
    if (value != 8'h00) begin
      report_error($sformatf("high byte of corrected words reads %02h after a core reset and a low-byte read, expected 00", value));
    end
    end_test();
  endtask

  // RANDOM
  task automatic test_random();
    traffic_t traffic;
    begin_test($sformatf("random_seed_%0d", seed), "random mix of every request, error and setting");
    l2.latency_min = stimulus.range(1, 6);
    l2.latency_max = l2.latency_min + stimulus.range(2, 40);
    l2.a_ready_percent = stimulus.range(40, 100);
    l2.d_idle_percent = stimulus.range(0, 30);
    l2.second_gap_max = stimulus.range(0, 8);
    l2.single_percent = stimulus.range(0, 6);
    fetch_queue.delay_min = 1;
    fetch_queue.delay_max = stimulus.range(1, 6);
    predictor.gap_percent = stimulus.range(0, 30);
    prefetcher.gap_percent = stimulus.range(0, 50);
    traffic = quiet_traffic(50000);
    traffic.lines = stimulus.range(12, 60);
    traffic.sets = stimulus.range(2, 16);
    traffic.fresh_percent = stimulus.range(5, 40);
    traffic.fetch_percent = stimulus.range(50, 95);
    traffic.prefetch_percent = stimulus.range(0, 50);
    traffic.redirect_percent = stimulus.range(0, 25);
    traffic.synonym_percent = stimulus.range(0, 15);
    traffic.flush_permille = stimulus.range(0, 10);
    traffic.inval_permille = stimulus.range(0, 3);
    traffic.ring_permille = stimulus.range(0, 8);
    traffic.hold_permille = stimulus.range(0, 4);
    traffic.stall_permille = stimulus.range(0, 6);
    note($sformatf("latency %0d..%0d, A ready %0d%%, credits after 1..%0d, pool %0d lines in %0d sets, redirect %0d%%, prefetch %0d%%",
                   l2.latency_min, l2.latency_max, l2.a_ready_percent, fetch_queue.delay_max, traffic.lines, traffic.sets,
                   traffic.redirect_percent, traffic.prefetch_percent));
    run_traffic(traffic);
    wait_quiet(8000);
    default_knobs();
    end_test();
  endtask

  // MODEL COUNTEREXAMPLES

  function automatic int requests_of(line_t line, int first);
    int count;
    count = 0;
    for (int i = first; i < l2.line_log.size(); i++) begin
      if (l2.line_log[i] == line) begin
        count++;
      end
    end
    return count;
  endfunction

  // Two misses of one line a few cycles apart. Over the offsets one of them reaches M in the
  // cycle after the other allocated, and M must see that allocation.
  task automatic same_line_pair(bit second_prefetch, bit second_redirect, int offset, bit all_ways_off);
    logic [7:0]  set;
    logic [32:0] tag;
    int          first_log;
    int          first;
    int          second;
    expect_t     expectation;
    set = free_set();
    tag = clean_tag(set);
    first_log = l2.line_log.size();
    expectation = all_ways_off ? EXPECT_MISS : EXPECT_ANY;
    second = -1;

    // negative offsets put the prefetch first
    if (second_prefetch && offset < 0) begin
      void'(prefetch(set, tag));
      cycles(-offset);
      first = fetch(set, tag, 2'(stimulus.range(0, 3)), 1, expectation);
    end
    else begin
      first = fetch(set, tag, 2'(stimulus.range(0, 3)), 1, EXPECT_MISS);
      cycles(offset);
      if (second_prefetch) begin
        void'(prefetch(set, tag));
      end
      else begin
        second = fetch(set, tag, 2'(stimulus.range(0, 3)), second_redirect, expectation);
      end
    end
    wait_done(second >= 0 ? second : first);
    wait_quiet();

    if (requests_of(line_of(tag, set), first_log) != 1) begin
      report_error($sformatf("line %010h missed %0s at offset %0d: %0d L2 requests, expected 1",
                             line_of(tag, set), second_prefetch ? "by a fetch and a prefetch" : "by two fetches",
                             offset, requests_of(line_of(tag, set), first_log)));
    end
    load(set, tag, all_ways_off ? EXPECT_MISS : EXPECT_HIT);
  endtask

  task automatic test_same_line_misses();
    begin_test("same_line_misses_back_to_back", "merge stage and the allocation of the cycle before");
    l2.latency_min = 20;
    l2.latency_max = 20;
    for (int all_ways_off = 0; all_ways_off < 2; all_ways_off++) begin
      ring_write(REG_WAY_EN, all_ways_off ? 8'h00 : 8'h0f);
      same_line_pair(0, 0, 1, all_ways_off);
      for (int offset = 1; offset <= 4; offset++) begin
        same_line_pair(0, 1, offset, all_ways_off);
      end
      for (int offset = -4; offset <= 4; offset++) begin
        same_line_pair(1, 0, offset, all_ways_off);
      end
    end
    ring_write(REG_WAY_EN, 8'h0f);
    default_knobs();
    end_test();
  endtask

  task automatic fetch_all(logic [7:0] set[$], logic [32:0] tag[$], expect_t expectation);
    int tickets[$];
    foreach (set[i]) begin
      tickets.push_back(fetch(set[i], tag[i], 2'(stimulus.range(0, 3)), 0, expectation));
    end
    foreach (tickets[i]) begin
      wait_done(tickets[i], 4000);
    end
    wait_quiet();
  endtask

  // A way-mask change that lands in a train of refills. Lines written before it sit in way 0,
  // which the change disables, and later ones must go to an enabled way. No line may stay
  // cached where a lookup cannot see it, so every line must hit after one more fetch.
  task automatic mask_change_round(logic [3:0] mask, int delay, ref int hits, ref int misses);
    logic [7:0]  set[$];
    logic [32:0] tag[$];
    int          tickets[$];
    int          first_log;
    int          round_hits;
    longint      since;
    longint      landed;
    invalidate();
    l2.hold_prefetch_d = 1;
    since = cycle;
    for (int i = 0; i < 16; i++) begin
      set.push_back(free_set());
      tag.push_back(clean_tag(set[i]));
      reserved_set[set[i]] = 1;
      void'(prefetch(set[i], tag[i]));
    end
    foreach (set[i]) begin
      wait_requested(set[i], tag[i], since, 300);
    end

    l2.hold_prefetch_d = 0;
    cycles(delay);
    ring_write(REG_WAY_EN, 8'(mask), 0);
    landed = cycle + longint'(SETTINGS_SETTLE_RING * ring_period_ns / period_ns) + 4;
    wait_quiet();
    if (cycle < landed) begin
      cycles(int'(landed - cycle));
    end
    first_log = l2.line_log.size();
    round_hits = hits;

    // first pass
    foreach (set[i]) begin
      tickets.push_back(fetch(set[i], tag[i], 2'(stimulus.range(0, 3)), 0, mask == 4'b0000 ? EXPECT_MISS : EXPECT_ANY));
    end
    foreach (tickets[i]) begin
      wait_done(tickets[i], 4000);
    end
    wait_quiet();
    foreach (tickets[i]) begin
      if (mask == 4'b0000) begin
        continue;
      end
      if (model.whole_block.exists(tickets[i]) && model.whole_block[tickets[i]]) begin
        hits++;
        if (requests_of(line_of(tag[i], set[i]), first_log) != 0) begin
          report_error($sformatf("line %010h hit after the mask change and was still requested", line_of(tag[i], set[i])));
        end
      end
      else begin
        misses++;
      end
    end

    note($sformatf("mask %04b, write %0d cycles after the release: %0d of 16 lines hit", mask, delay, hits - round_hits));

    // second pass and back to every way
    if (mask == 4'b0000) begin
      first_log = l2.line_log.size();
      for (int i = 0; i < miss_entries - DEMAND_ENTRIES; i++) begin
        void'(prefetch(free_set(), new_tag()));
      end
      cycles(80);
      if (l2.line_log.size() - first_log != miss_entries - DEMAND_ENTRIES) begin
        report_error($sformatf("%0d of %0d prefetches requested after refills met a mask of 0000, so entries were kept",
                               l2.line_log.size() - first_log, miss_entries - DEMAND_ENTRIES));
      end
      wait_quiet();
      ring_write(REG_WAY_EN, 8'h0f);
      fetch_all(set, tag, EXPECT_MISS);
    end
    else begin
      fetch_all(set, tag, EXPECT_HIT);
      ring_write(REG_WAY_EN, 8'h0f);
    end
    fetch_all(set, tag, EXPECT_HIT);
    foreach (set[i]) begin
      reserved_set.delete(set[i]);
    end
  endtask

  task automatic test_mask_change_during_refill();
    int hits;
    int misses;
    begin_test("mask_change_during_refill", "way-mask change between Take and Write 1 of a refill");
    l2.latency_min = 4;
    l2.latency_max = 4;
    l2.second_gap_max = 0;
    hits = 0;
    misses = 0;
    for (int round = 0; round < 6; round++) begin
      mask_change_round(round % 3 == 0 ? 4'b1110 : (round % 3 == 1 ? 4'b0100 : 4'b0000), 6 * (round % 3) + 20 * (round / 3), hits, misses);
    end
    note($sformatf("first pass after the changes to 1110 and 0100: %0d hits, %0d misses", hits, misses));
    if (hits == 0 || misses == 0) begin
      report_error("no mask change landed inside a refill train");
    end
    default_knobs();
    end_test();
  endtask

  // A fill-buffer hit on an entry that is about to go (corrupt, flushed, or complete with the
  // mask at 0000) reads its first half with the last credit, so its second half must wait.
  // A prefetch of another line meanwhile would take the entry's rows if it were released.
  typedef enum int {
    ENTRY_CORRUPT,
    ENTRY_FLUSHED,
    ENTRY_NO_VICTIM
  } entry_end_t;

  task automatic fill_hit_round(entry_end_t kind, int offset, logic [7:0] home_set, logic [32:0] home_tag,
                                ref int fill_hits);
    logic [7:0]  set;
    logic [32:0] tag;
    logic [7:0]  other_set;
    logic [32:0] other_tag;
    longint      since;
    int          ticket;
    int          last;
    set = free_set();
    tag = clean_tag(set);
    if (kind == ENTRY_CORRUPT) begin
      memory.forced[line_of(tag, set)] = fault_t'(stimulus.range(1, FAULT_KINDS - 1));
    end
    other_set = free_set();
    other_tag = clean_tag(other_set);

    since = cycle;
    l2.hold_prefetch_d = 1;
    void'(prefetch(set, tag));
    wait_requested(set, tag, since);

    // leave one credit
    while (!(fetch_queue.idle() && model.idle() && predictor.idle())) begin
      cycles(1);
    end
    cycles(4);
    fetch_queue.stall = 1;
    for (int i = 0; i < FQ_CREDITS - 1; i++) begin
      last = fetch(home_set, home_tag, 2'(stimulus.range(0, 3)), 0, EXPECT_HIT);
    end
    wait_done(last);
    if (kind == ENTRY_NO_VICTIM) begin
      ring_write(REG_WAY_EN, 8'h00);
    end

    l2.hold_prefetch_d = 0;
    cycles(offset);
    ticket = fetch(set, tag, 2'(stimulus.range(0, 3)));
    wait_accepted(ticket);
    cycles(2);
    if (kind == ENTRY_FLUSHED) begin
      predictor.flush_request = 1;
    end
    cycles(2);
    since = cycle;
    void'(prefetch(other_set, other_tag));
    wait_requested(other_set, other_tag, since);
    cycles(20);
    fetch_queue.stall = 0;
    wait_done(ticket);
    wait_quiet();

    if (!model.whole_block[ticket] && model.first_at[ticket] == model.accepted_at[ticket] + 4
        && model.done_at[ticket] > model.first_at[ticket] + 10) begin
      fill_hits++;
    end
    if (kind == ENTRY_NO_VICTIM) begin
      ring_write(REG_WAY_EN, 8'h0f);
    end
    load(other_set, other_tag, EXPECT_ANY);
    load(other_set, other_tag, EXPECT_HIT);
    load(home_set, home_tag, EXPECT_ANY);
  endtask

  task automatic test_fill_hit_across_release();
    logic [7:0]  home_set;
    logic [32:0] home_tag;
    int          fill_hits[3];
    int          count;
    begin_test("fill_hit_across_release", "LF-1, fill-buffer hit waiting for a credit on an entry about to go");
    l2.latency_min = 4;
    l2.latency_max = 4;
    l2.second_gap_max = 0;
    home_set = free_set();
    home_tag = clean_tag(home_set);
    reserved_set[home_set] = 1;
    load(home_set, home_tag);
    for (int kind = 0; kind < 3; kind++) begin
      count = 0;
      for (int offset = 0; offset <= 8; offset++) begin
        fill_hit_round(entry_end_t'(kind), offset, home_set, home_tag, count);
      end
      fill_hits[kind] = count;
      note($sformatf("%s: %0d of 9 offsets gave a fill-buffer hit with its second half held",
                     entry_end_t'(kind) == ENTRY_CORRUPT ? "corrupt" : (entry_end_t'(kind) == ENTRY_FLUSHED ? "flushed" : "mask 0000"),
                     fill_hits[kind]));
      if (fill_hits[kind] == 0) begin
        report_error($sformatf("no offset gave a fill-buffer hit with its second half held (kind %0d)", kind));
      end
    end
    reserved_set.delete(home_set);
    default_knobs();
    end_test();
  endtask

  // A line completes while redirected hits come every period cycles. With the refill's read
  // dropped whenever its write loses the banks, a period of 2 puts a redirect lookup on every
  // write cycle. The probe, a redirected fetch of the line in the same rhythm, must find it
  // written once the refill has had REFILL_WAIT cycles and the 7 of the pipeline model.
  task automatic refill_under_redirects(int period, bit bounded);
    logic [7:0]  set;
    logic [32:0] tag;
    longint      since;
    longint      released;
    int          probe;
    int          after;
    int          bound;
    int          first_log;
    string       outcome;
    set = free_set();
    tag = clean_tag(set);
    l2.latency_min = 4;
    l2.latency_max = 4;
    l2.second_gap_max = 0;
    l2.hold_prefetch_d = 1;
    since = cycle;
    void'(prefetch(set, tag));
    wait_requested(set, tag, since);
    first_log = l2.line_log.size();

    // Second beat 2 cycles after the release, written at the next edge, then Take (3),
    // REFILL_WAIT (8) and the 7 cycles of the pipeline model's bound, with margin.
    bound = 30;
    released = -1;
    for (int i = 0; released < 0 || cycle < released + bound; i++) begin
      void'(fetch_warm(i % warm_set.size(), 1));
      if (i == 4) begin
        l2.hold_prefetch_d = 0;
        released = cycle;
      end
      cycles(period);
    end
    probe = fetch(set, tag, 2'(stimulus.range(0, 3)), 1, bounded ? EXPECT_HIT : EXPECT_ANY);
    wait_done(probe);
    outcome = model.whole_block[probe] ? "bank hit" : "split, so the line was not yet written";
    note($sformatf("redirects every %0d cycles: probe %0d cycles after the beats were released, %s",
                   period, model.accepted_at[probe] - released, outcome));

    cycles(30);
    after = fetch(set, tag, 2'(stimulus.range(0, 3)), 1, EXPECT_HIT);
    wait_done(after);
    if (requests_of(line_of(tag, set), first_log) != 0) begin
      report_error($sformatf("line %010h requested again after its refill under redirects", line_of(tag, set)));
    end
    wait_quiet();
    default_knobs();
  endtask

  task automatic test_refill_under_redirects(bit bounded_two);
    if (bounded_two) begin
      begin_test("refill_under_redirects_two_cycles", "refill that waited REFILL_WAIT under redirects two cycles apart");
    end
    else begin
      begin_test("refill_under_redirects", "refill that waited REFILL_WAIT under redirects three, four and two cycles apart");
    end
    if (bounded_two) begin
      refill_under_redirects(2, 1);
    end
    else begin
      refill_under_redirects(3, 1);
      refill_under_redirects(4, 1);
      refill_under_redirects(2, 0);
    end
    end_test();
  endtask

  // FILL COST
  // Fills that complete during a full-rate stream of bank hits, with every credit back in the
  // cycle after its transfer. A fill may take fetch cycles only for its two bank writes, so the
  // stream loses at most two transfers a fill. Each write needs a cycle without a fetch lookup,
  // so fewer than two lost transfers a fill means that a fill was written outside the stream.
  logic [7:0]  stream_set[8];
  logic [32:0] stream_tag[8];

  task automatic fill_cost_round(logic [7:0] set[$], logic [32:0] tag[$], int length);
    int     tickets[$];
    int     fills;
    longint span;
    longint stalls;
    fills = set.size();
    l2.hold_prefetch_d = 1;
    foreach (set[i]) begin
      void'(prefetch(set[i], tag[i]));
    end
    wait_l2_requests(fills);
    cycles(4);

    for (int i = 0; i < length; i++) begin
      tickets.push_back(fetch(stream_set[i % 8], stream_tag[i % 8], 2'(stimulus.range(0, 3)), 0, EXPECT_HIT));
    end
    wait_done(tickets[40]);
    l2.hold_prefetch_d = 0;
    wait_done(tickets[length - 1], length + 1000);

    span = model.done_at[tickets[length - 1]] - model.done_at[tickets[0]] + 1;
    stalls = span - length;
    note($sformatf("%0d fills in a stream of %0d bank hits: %0d cycles without a transfer, at most %0d allowed",
                   fills, length, stalls, 2 * fills));
    if (stalls > 2 * fills) begin
      report_error($sformatf("%0d fills stopped a full-rate stream of hits for %0d cycles, more than two a fill",
                             fills, stalls));
    end
    if (stalls < 2 * fills) begin
      report_error($sformatf("only %0d cycles without a transfer for %0d fills, so a fill fell outside the stream",
                             stalls, fills));
    end

    // Every fill must now be in the banks.
    wait_quiet();
    foreach (set[i]) begin
      void'(fetch(set[i], tag[i], 2'(stimulus.range(0, 3)), 0, EXPECT_HIT));
    end
    wait_quiet();
  endtask

  task automatic test_fill_cost();
    logic [7:0]  set[$];
    logic [32:0] tag[$];
    logic [7:0]  own_sets[$];
    begin_test("fill_cost", "a fill, and a burst of prefetch fills, in a full-rate stream of bank hits");
    l2.latency_min = 4;
    l2.latency_max = 4;
    l2.second_gap_max = 0;
    wait_quiet();

    // eight resident lines, sets A0 to A7
    for (int i = 0; i < 8; i++) begin
      stream_set[i] = 8'ha0 + 8'(i);
      stream_tag[i] = clean_tag(stream_set[i]);
      if (!reserved_set.exists(stream_set[i])) begin
        reserved_set[stream_set[i]] = 1;
        own_sets.push_back(stream_set[i]);
      end
      void'(fetch(stream_set[i], stream_tag[i], 2'(stimulus.range(0, 3))));
    end
    wait_quiet();

    // one fill, line of set C0
    set.push_back(8'hc0);
    if (!reserved_set.exists(8'hc0)) begin
      reserved_set[8'hc0] = 1;
      own_sets.push_back(8'hc0);
    end
    tag.push_back(clean_tag(set[0]));
    fill_cost_round(set, tag, 300);

    // a fill for every prefetch entry
    set.delete();
    tag.delete();
    for (int i = 0; i < miss_entries - DEMAND_ENTRIES; i++) begin
      set.push_back(free_set());
      reserved_set[set[i]] = 1;
      own_sets.push_back(set[i]);
      tag.push_back(clean_tag(set[i]));
    end
    fill_cost_round(set, tag, 1500);

    foreach (own_sets[i]) begin
      reserved_set.delete(own_sets[i]);
    end
    default_knobs();
    end_test();
  endtask

  // REFILL ORDER
  // Every prefetch entry completes while the predictor keeps two new lines waiting, every third
  // with a redirect, so the demand entries keep completing. Complete entries are taken in turn,
  // so each line must be in the banks MISS_ENTRIES x (REFILL_WAIT + 4) cycles after it
  // completes. A redirect lookup or a second half in a refill's priority period holds the
  // refill back by one cycle, so the bench adds one cycle for every redirect sent and every
  // probe since the first line completed, which bounds both from above. Two more cycles let
  // the second beat reach the entry. A probe is a redirected fetch of the line, which must come
  // back as one bank-hit transfer, not as two halves from the fill buffer.
  task automatic test_refill_order();
    logic [7:0]  set[$];
    logic [32:0] tag[$];
    int          source[$];
    longint      completed[$];
    int          entries;
    int          first_log;
    longint      started;
    longint      first_complete;
    longint      last_complete;
    longint      deadline;
    longint      first_probe_at;
    int          bound;
    int          sent;
    int          redirects;
    int          probes;
    int          probe;
    int          next;
    int          in_banks;
    int          incomplete;
    begin_test("refill_order", "complete prefetch lines written in turn during demand misses with redirects");
    l2.latency_min = 1;
    l2.latency_max = 1;
    l2.second_gap_max = 0;
    wait_quiet();

    // every prefetch entry requested, its beats held
    entries = miss_entries - DEMAND_ENTRIES;
    l2.hold_prefetch_d = 1;
    for (int i = 0; i < entries; i++) begin
      set.push_back(free_set());
      reserved_set[set[i]] = 1;
      tag.push_back(clean_tag(set[i]));
      void'(prefetch(set[i], tag[i]));
    end
    wait_l2_requests(entries);
    first_log = l2.line_log.size();
    foreach (set[i]) begin
      source.push_back(l2.request_source[line_of(tag[i], set[i])]);
      completed.push_back(-1);
    end

    // stream of misses, beats released after 40 cycles, then one probe a line
    bound = miss_entries * (REFILL_WAIT + 4);
    started = cycle;
    first_complete = -1;
    last_complete = -1;
    deadline = -1;
    first_probe_at = -1;
    sent = 0;
    redirects = 0;
    probes = 0;
    probe = 0;
    next = 0;
    in_banks = 0;
    while (next < entries && cycle < started + 4000) begin
      if (cycle == started + 40) begin
        l2.hold_prefetch_d = 0;
      end

      // A probe in flight takes no redirect behind it, which would squash it.
      if (predictor.waiting() < 2) begin
        bit redirect;
        redirect = sent % 3 == 2 && probe == 0;
        void'(fetch(free_set(), new_tag(), 2'(stimulus.range(0, 3)), redirect, EXPECT_MISS));
        sent++;
        if (redirect && first_complete >= 0) begin
          redirects++;
        end
      end

      incomplete = 0;
      foreach (source[i]) begin
        if (completed[i] < 0 && l2.grants[source[i]] == null) begin
          completed[i] = cycle;
          if (first_complete < 0) begin
            first_complete = cycle;
          end
          last_complete = cycle;
        end
        if (completed[i] < 0) begin
          incomplete++;
        end
      end
      if (incomplete == 0) begin
        deadline = last_complete + 2 + bound + redirects + probes;
      end

      if (probe != 0 && model.done(probe)) begin
        if (model.squashed_ticket.exists(probe)) begin
          report_error($sformatf("probe of entry %0d was squashed", source[next]));
        end
        else if (model.whole_block[probe]) begin
          in_banks++;
        end
        else begin
          report_error($sformatf("line of entry %0d still in the fill buffer %0d cycles after it completed (bound %0d)",
                                 source[next], model.accepted_at[probe] - completed[next], deadline - completed[next]));
        end
        probe = 0;
        next++;
      end
      if (probe == 0 && next < entries && deadline >= 0 && cycle >= deadline) begin
        probe = fetch(set[next], tag[next], 2'(stimulus.range(0, 3)), 1, EXPECT_ANY);
        probes++;
        if (first_probe_at < 0) begin
          first_probe_at = cycle;
        end
      end
      cycles(1);
    end
    note($sformatf("%0d of %0d lines in the banks at their probes; %0d misses sent", in_banks, entries, sent));
    note($sformatf("lines complete from cycle %0d to %0d, probes from cycle %0d, bound %0d cycles from the last",
                   first_complete, last_complete, first_probe_at, deadline - last_complete));
    if (next < entries) begin
      report_error($sformatf("only %0d of %0d probes done in 4000 cycles", next, entries));
    end

    wait_quiet();
    foreach (set[i]) begin
      if (requests_of(line_of(tag[i], set[i]), first_log) != 0) begin
        report_error($sformatf("prefetched line %010h requested again", line_of(tag[i], set[i])));
      end
      reserved_set.delete(set[i]);
    end
    default_knobs();
    end_test();
  endtask

  // FILL-BUFFER HIT HALVES
  // A hot loop over lines still in the fill buffer keeps the read port busy in every cycle, so
  // each refill goes only when it has priority. The second half of every fill-buffer hit must
  // still follow its first half in the next cycle. Bank hits run while the beats arrive, so
  // that the refills are still waiting when the loop starts.
  task automatic test_fill_hit_pairs();
    logic [7:0]  set[$];
    logic [32:0] tag[$];
    int          tickets[$];
    int          lines;
    int          length;
    int          hits;
    int          split;
    int          apart;
    int          during;
    bit          seen_split[int];
    bit          seen_whole[int];
    begin_test("fill_hit_pairs", "halves of fill-buffer hits together while refills take priority");
    l2.latency_min = 4;
    l2.latency_max = 4;
    l2.second_gap_max = 0;
    wait_quiet();

    lines = miss_entries - DEMAND_ENTRIES;
    length = 20 * lines;
    l2.hold_prefetch_d = 1;
    for (int i = 0; i < lines; i++) begin
      set.push_back(free_set());
      reserved_set[set[i]] = 1;
      tag.push_back(clean_tag(set[i]));
      void'(prefetch(set[i], tag[i]));
    end
    wait_l2_requests(lines);
    cycles(4);

    // bank hits until every line is complete
    hits = 0;
    while (l2.grants_active() > 0 && hits < 1000) begin
      if (predictor.waiting() < 2) begin
        void'(fetch_warm(hits % warm_set.size()));
        hits++;
      end
      if (hits == 8) begin
        l2.hold_prefetch_d = 0;
      end
      cycles(1);
    end
    if (l2.grants_active() > 0) begin
      report_error($sformatf("%0d prefetch grants still owed after %0d bank hits", l2.grants_active(), hits));
    end

    for (int i = 0; i < length; i++) begin
      tickets.push_back(fetch(set[i % lines], tag[i % lines], 2'(stimulus.range(0, 3))));
    end
    wait_done(tickets[length - 1], 4000);

    split = 0;
    apart = 0;
    foreach (tickets[i]) begin
      if (!model.whole_block[tickets[i]]) begin
        split++;
        seen_split[i % lines] = 1;
        if (model.done_at[tickets[i]] != model.first_at[tickets[i]] + 1) begin
          apart++;
          report_error($sformatf("fill-buffer hit #%0d: second half %0d cycles after the first",
                                 tickets[i], model.done_at[tickets[i]] - model.first_at[tickets[i]]));
        end
      end
      else if (seen_split.exists(i % lines)) begin
        seen_whole[i % lines] = 1;
      end
    end
    during = seen_whole.size();
    note($sformatf("%0d fetches over %0d lines: %0d fill-buffer hits, %0d with halves apart", length, lines, split, apart));
    note($sformatf("%0d of %0d lines written during the loop", during, lines));
    if (during < lines / 2) begin
      report_error($sformatf("only %0d of %0d lines were written during the loop, so few refills met fill-buffer hits",
                             during, lines));
    end

    wait_quiet();
    foreach (set[i]) begin
      reserved_set.delete(set[i]);
    end
    default_knobs();
    end_test();
  endtask

  // REFILL TURN
  // Entry first, entry first + 1 and the lowest prefetch entry get their second beats in that
  // order, one cycle apart, during bank hits. The refill of the first needs three cycles of Take
  // and three edges after it, so the other two are complete when the first is written, and
  // first + 1 must then be written before the lower entry. Probes of the three lines run in a
  // fixed rotation. A line in the banks comes back as one transfer and a line in the fill buffer
  // as two halves, and lookups go in request order, so a whole probe of one line ahead of a
  // split probe of another shows which was written first. The probes also show whether the
  // case was reached, and the test fails if it was not.
  task automatic refill_turn_round(int first);
    logic [7:0]  set[$];
    logic [32:0] tag[$];
    int          entry[3];        // first, first + 1, lower
    int          line[3];
    longint      completed[3];
    int          last_split[3];
    int          first_whole[3];
    bit          whole_seen[3];
    int          rotation[4];
    int          probe_ticket[$];
    int          probe_role[$];
    int          others[$];
    int          entries;
    int          first_log;
    int          waited;
    int          hits;
    int          last_hit;
    longint      started;
    longint      ready;
    entries = miss_entries - DEMAND_ENTRIES;
    entry = '{first, first + 1, DEMAND_ENTRIES};
    line = '{-1, -1, -1};
    rotation = '{0, 1, 0, 2};

    // every prefetch entry requested, its beats held
    l2.hold_prefetch_d = 1;
    for (int i = 0; i < entries; i++) begin
      set.push_back(free_set());
      reserved_set[set[i]] = 1;
      tag.push_back(clean_tag(set[i]));
      void'(prefetch(set[i], tag[i]));
    end
    wait_l2_requests(entries);
    first_log = l2.line_log.size();
    foreach (set[i]) begin
      int source;
      bit chosen;
      source = l2.request_source[line_of(tag[i], set[i])];
      chosen = 0;
      foreach (entry[role]) begin
        if (source == entry[role]) begin
          line[role] = i;
          chosen = 1;
        end
      end
      if (!chosen) begin
        others.push_back(i);
      end
    end

    if (line[0] < 0 || line[1] < 0 || line[2] < 0) begin
      report_error($sformatf("no prefetched line has entry %0d, %0d or %0d", entry[0], entry[1], entry[2]));
      l2.hold_prefetch_d = 0;
    end
    else begin
      // the three send their first beats only, the others complete and are written
      foreach (entry[role]) begin
        l2.beat_limit[entry[role]] = 1;
      end
      l2.hold_prefetch_d = 0;
      waited = 0;
      while (!(l2.grants_active() == 3 && first_beats_sent(entry)) && waited < 400) begin
        cycles(1);
        waited++;
      end
      if (waited >= 400) begin
        report_error($sformatf("%0d prefetch grants owed after 400 cycles, 3 expected", l2.grants_active()));
      end
      cycles(miss_entries * (REFILL_WAIT + 4) + 2);
      foreach (others[i]) begin
        last_hit = fetch(set[others[i]], tag[others[i]], 2'(stimulus.range(0, 3)), 0, EXPECT_HIT);
      end
      wait_done(last_hit);

      // bank hits, then the first entry's second beat, then the other two, then the probes
      completed = '{-1, -1, -1};
      whole_seen = '{0, 0, 0};
      ready = -1;
      hits = 0;
      started = cycle;
      while (!(whole_seen[0] && whole_seen[1] && whole_seen[2]) && cycle < started + 1000) begin
        if (hits == 8) begin
          l2.beat_limit[entry[0]] = 2;
        end
        foreach (entry[role]) begin
          if (completed[role] < 0 && l2.grants[entry[role]] == null) begin
            completed[role] = cycle;
            if (role == 0) begin
              l2.beat_limit[entry[1]] = 2;
              l2.beat_limit[entry[2]] = 2;
            end
          end
        end
        if (ready < 0 && completed[1] >= 0 && completed[2] >= 0) begin
          ready = (completed[1] > completed[2] ? completed[1] : completed[2]) + 2;
        end

        if (predictor.waiting() < 2) begin
          if (ready < 0 || cycle < ready) begin
            void'(fetch_warm(hits % warm_set.size()));
            hits++;
          end
          else begin
            int role;
            role = rotation[probe_ticket.size() % 4];
            probe_role.push_back(role);
            probe_ticket.push_back(fetch(set[line[role]], tag[line[role]], 2'(stimulus.range(0, 3))));
          end
        end
        foreach (probe_ticket[p]) begin
          if (model.done_at.exists(probe_ticket[p]) && model.whole_block[probe_ticket[p]]) begin
            whole_seen[probe_role[p]] = 1;
          end
        end
        cycles(1);
      end
      if (probe_ticket.size() > 0) begin
        wait_done(probe_ticket[probe_ticket.size() - 1]);
      end

      // last split and first whole probe of each line
      last_split = '{-1, -1, -1};
      first_whole = '{-1, -1, -1};
      foreach (probe_ticket[p]) begin
        int role;
        int ticket;
        role = probe_role[p];
        ticket = probe_ticket[p];
        if (!model.done_at.exists(ticket)) begin
          report_error($sformatf("probe #%0d of entry %0d was not delivered", ticket, entry[role]));
        end
        else if (model.whole_block[ticket]) begin
          if (first_whole[role] < 0) begin
            first_whole[role] = p;
          end
        end
        else begin
          if (first_whole[role] >= 0) begin
            report_error($sformatf("line of entry %0d in the fill buffer again after a bank hit (probe #%0d)",
                                   entry[role], ticket));
          end
          last_split[role] = p;
        end
      end
      note($sformatf("entries %0d, %0d, %0d complete at %0d, %0d, %0d; %0d probes; first bank hits at %s, %s, %s",
                     entry[0], entry[1], entry[2], completed[0], completed[1], completed[2], probe_ticket.size(),
                     probe_time(probe_ticket, first_whole[0]), probe_time(probe_ticket, first_whole[1]),
                     probe_time(probe_ticket, first_whole[2])));
      note($sformatf("last fill-buffer hits of entries %0d, %0d, %0d at %s, %s, %s",
                     entry[0], entry[1], entry[2], probe_time(probe_ticket, last_split[0]),
                     probe_time(probe_ticket, last_split[1]), probe_time(probe_ticket, last_split[2])));

      // The case holds only if the first entry was written after the other two completed and
      // before either of them was written.
      if (first_whole[0] < 0 || first_whole[1] < 0 || first_whole[2] < 0) begin
        report_error($sformatf("lines of entries %0d, %0d and %0d not all in the banks %0d cycles after they completed",
                               entry[0], entry[1], entry[2], cycle - completed[0]));
      end
      else if (last_split[0] < 0) begin
        report_error($sformatf("entry %0d was written before entries %0d and %0d were complete, so their order was not tried",
                               entry[0], entry[1], entry[2]));
      end
      else if (first_whole[0] > last_split[1] || first_whole[0] > last_split[2]) begin
        report_error($sformatf("entry %0d or %0d was written before entry %0d, so their order was not tried",
                               entry[1], entry[2], entry[0]));
      end
      else if (first_whole[1] < last_split[2]) begin
        note($sformatf("entry %0d written before entry %0d", entry[1], entry[2]));
      end
      else if (first_whole[2] < last_split[1]) begin
        report_error($sformatf("entry %0d was written before entry %0d, which was complete when entry %0d was written",
                               entry[2], entry[1], entry[0]));
      end
      else begin
        report_error($sformatf("no probe between the writes of entries %0d and %0d, so their order is unknown",
                               entry[1], entry[2]));
      end
    end

    foreach (entry[role]) begin
      l2.beat_limit[entry[role]] = 2;
    end
    wait_quiet();
    foreach (set[i]) begin
      if (requests_of(line_of(tag[i], set[i]), first_log) != 0) begin
        report_error($sformatf("prefetched line %010h requested again", line_of(tag[i], set[i])));
      end
      reserved_set.delete(set[i]);
    end
  endtask

  function automatic bit first_beats_sent(int entry[3]);
    foreach (entry[role]) begin
      if (l2.grants[entry[role]] == null || l2.grants[entry[role]].beats_sent != 1) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Cycle in which a probe was accepted
  function automatic string probe_time(int probe_ticket[$], int position);
    if (position < 0) begin
      return "none";
    end
    return $sformatf("%0d", model.accepted_at[probe_ticket[position]]);
  endfunction

  // FILL LOOP COST
  // A loop of one fetch a cycle over one line that is still in the fill buffer: a line that has
  // just missed, or a prefetched line whose beats have just arrived. Every fetch after the first
  // is a fill-buffer hit, a half a cycle, until the refill writes the line, and a bank hit after
  // that. Counted from the first transfer of the second fetch, the line's write may leave at
  // most two cycles without a transfer (the requirements, Function). The round is an error if no
  // fetch was a fill-buffer hit, since the case was then not tried, or if the loop did not end
  // in bank hits.
  localparam int FILL_LOOP_FETCHES = 48;

  task automatic fill_loop_round(bit prefetched, int round);
    logic [7:0]  set;
    logic [32:0] tag;
    int          tickets[$];
    int          done_before;
    int          waited;
    int          transfers;
    int          split;
    int          whole_tail;
    longint      span;
    longint      gaps;
    string       what;
    what = prefetched ? "prefetched line" : "line that has just missed";
    set = free_set();
    reserved_set[set] = 1;
    tag = clean_tag(set);
    if (prefetched) begin
      done_before = l2.grants_done;
      void'(prefetch(set, tag));
      waited = 0;
      while (l2.grants_done == done_before && waited < 200) begin
        cycles(1);
        waited++;
      end
      if (waited >= 200) begin
        report_error($sformatf("round %0d: the prefetch's grant did not complete", round));
      end
    end
    for (int i = 0; i < FILL_LOOP_FETCHES; i++) begin
      tickets.push_back(fetch(set, tag, 2'(stimulus.range(0, 3))));
    end
    wait_done(tickets[FILL_LOOP_FETCHES - 1], 2000);

    transfers = 0;
    split = 0;
    whole_tail = 0;
    for (int i = 1; i < FILL_LOOP_FETCHES; i++) begin
      if (model.whole_block[tickets[i]]) begin
        transfers++;
        whole_tail++;
      end else begin
        transfers += 2;
        split++;
        whole_tail = 0;
      end
    end
    span = model.done_at[tickets[FILL_LOOP_FETCHES - 1]] - model.first_at[tickets[1]] + 1;
    gaps = span - transfers;
    note($sformatf("round %0d, %s (set %02h): %0d fill-buffer hits, then %0d bank hits; %0d cycles without a transfer from cycle %0d to %0d, at most 2 allowed",
                   round, what, set, split, whole_tail, gaps, model.first_at[tickets[1]],
                   model.done_at[tickets[FILL_LOOP_FETCHES - 1]]));
    if (split == 0) begin
      report_error($sformatf("round %0d, %s: no fill-buffer hit, so the line was written before the loop and the case was not tried",
                             round, what));
    end
    if (whole_tail < 8) begin
      report_error($sformatf("round %0d, %s: the loop ended with %0d bank hits, so the line was not written in it",
                             round, what, whole_tail));
    end
    if (gaps > 2) begin
      report_error($sformatf("round %0d, %s: the line's write left %0d cycles without a transfer, more than two",
                             round, what, gaps));
    end
    wait_quiet();
    reserved_set.delete(set);
  endtask

  task automatic test_fill_loop_cost();
    begin_test("fill_loop_cost", "a loop of one fetch a cycle over a line still in the fill buffer, after a miss and after a prefetch");
    l2.latency_min = 1;
    l2.latency_max = 1;
    l2.second_gap_max = 0;
    wait_quiet();
    for (int round = 0; round < 6; round++) begin
      fill_loop_round(round % 2 == 1, round);
    end
    default_knobs();
    end_test();
  endtask

  // Each entry below MISS_ENTRIES - 1 that differs from it in one bit, where a wrong compare
  // would wrap early.
  task automatic test_refill_turn();
    begin_test("refill_turn", "the entry after the last one written is taken next, just below the wrap");
    l2.latency_min = 1;
    l2.latency_max = 1;
    l2.second_gap_max = 0;
    wait_quiet();
    for (int position = 0; position < 5; position++) begin
      int first;
      first = (miss_entries - 1) & ~(1 << position);
      if (first != miss_entries - 1 && first > DEMAND_ENTRIES) begin
        refill_turn_round(first);
      end
    end
    default_knobs();
    end_test();
  endtask

  // RUNS
  task automatic final_report();
    wait_quiet();
    $display("fetches %0d accepted, %0d delivered (%0d whole, %0d split, %0d corrupt), %0d squashed",
             model.accepted_count, model.completed_count, model.whole_count, model.split_count,
             model.corrupt_count, model.squashed_count);
    $display("transfers %0d kept, %0d dropped; latency bounds timed: %0d redirected hits, %0d grant halves; %0d exact cycles",
             fetch_queue.kept_count, fetch_queue.dropped_count, model.hit_bound_checks, model.half_bound_checks,
             model.exact_checks);
    $display("%s", l2.summary());
    $display("invalidates %0d, ring bytes checked %0d, ring writes %0d", ports.inval_count, ring.checked_bytes, ring.writes_done);
    $display("tests %0d, failed %0d%s", tests_run, tests_failed, failed_tests);
    if (error_count == 0 && tests_failed == 0 && tests_run > 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : run
    wait (started);
    expected_tag_parity = 0;
    test_name = "start_up";
    default_knobs();
    start_up();
    if (error_count > 0) begin
      test = "none";
    end
    case (test)
      "workload": begin
        test_workload();
        test_counters();
      end
      "misses": begin
        warm_up(16);
        test_miss_storm();
        test_fill_buffer_refills();
        test_demand_entry_wait();
        test_promoted_prefetch();
        test_promote_every_entry();
        test_demand_priority();
        test_hot_fill_loop();
        test_prefetch_buffer();
        test_same_line_misses();
        test_counters();
      end
      "redirect": begin
        warm_up(16);
        test_redirect_phases();
        test_redirect_storm();
        test_redirect_without_ready();
        test_redirect_during_burst();
        test_refill_under_redirects(0);
        test_counters();
      end
      "flush_inval": begin
        test_flush_storm();
        test_flush_held_request();
        test_inval_held_request();
        test_discard_no_merge();
        test_discard_every_entry();
        test_inval_phases();
        test_fill_hit_across_release();
        test_counters();
      end
      "errors": begin
        reserved_set[8'he1] = 1;
        reserved_set[8'he2] = 1;
        memory.poison_percent = 12;
        test_error_each_beat();
        test_single_errors();
        test_error_storm();
        test_tag_parity();
        test_stray_beats();
        test_parity_clear_sets();
        test_counter_high_bytes();
        test_counters();
      end
      "ways": begin
        test_ring_registers();
        test_line_state_sweep();
        test_way_disable();
        test_way_mask_zero();
        test_mask_change_during_refill();
        test_prefetch_settings();
        test_way_mask_traffic();
        test_counters();
      end
      "core_reset": begin
        test_core_reset_traffic();
        test_short_core_reset();
        test_core_reset_ring_held();
        test_core_reset_queued_requests();
      end
      "ring_reset": begin
        warm_up(8);
        test_ring_reset_traffic();
        test_short_ring_reset();
        test_counter_kept_byte();
      end
      "random": begin
        memory.poison_percent = stimulus.range(0, 8);
        warm_up(4);
        test_random();
        test_counters();
      end
      // Redirects two cycles apart over a waited refill. A refill that dropped a read whose
      // write lost the banks never wrote the line here. Then the fetch cycles that fills take
      // from a stream of hits, the order in which complete entries are written, the halves of
      // fill-buffer hits beside refills with priority, and the entry taken after each entry
      // just below the wrap.
      "refill_starvation": begin
        warm_up(16);
        test_refill_under_redirects(1);
        test_fill_cost();
        test_refill_order();
        test_fill_hit_pairs();
        test_refill_turn();
        test_fill_loop_cost();
      end
      "none": begin
      end
      default: begin
        report_error($sformatf("unknown test %s", test));
      end
    endcase
    test_name = "end";
    final_report();
  end
