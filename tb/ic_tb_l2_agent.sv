import ic_tb_pkg::*;

typedef class ic_tb_model;

class ic_tb_l2_agent;

  ic_tb_memory memory;
  ic_tb_model  model;
  ic_tb_random random;
  int          miss_entries;

  // KNOBS
  int a_ready_percent;
  bit hold_a;
  bit hold_d;
  bit hold_prefetch_d;     // hold the beats of prefetch sources only
  int latency_min;
  int latency_max;
  int second_gap_max;
  int d_idle_percent;
  int single_percent;      // chance of a single-bit error in each word of a clean line
  int garbage_percent;     // chance that a surely discarded grant carries wrong data
  int beat_limit[32];      // beats of each source that may be sent, 2 for the whole grant

  // PIN DRIVES
  bit           a_ready;
  bit           d_valid;
  logic [255:0] d_data;
  logic [31:0]  d_ecc;
  logic [4:0]   d_source;
  bit           d_corrupt;

  // GRANTS
  ic_tb_grant grants[32];
  bit         presenting;
  bit         presenting_stray;
  int         presented_source;
  int         stray_queue[$];

  // CHANNEL A MONITOR
  bit          previous_reset;
  bit          previous_valid;
  bit          previous_accepted;
  logic [44:0] previous_address;
  logic [4:0]  previous_source;
  longint      appeared;

  // WHAT THE PREDICTOR AND PREFETCHER ASKED FOR
  longint      last_demand[line_t];
  bit          demand_key[logic [40:0]];
  logic [3:0]  set_high_seen[line_t];
  line_t       prefetch_line[$];
  longint      prefetch_cycle[$];
  bit          prefetch_issued[$];
  longint      prefetch_dead[$];     // a request from this cycle on is an error
  bit          prefetch_shielded[$]; // a promotion keeps it alive (flush, not invalidate)
  int          order_index;
  longint      flush_cycle;
  longint      inval_cycle;
  bit          inval_open;

  // RECORD
  longint      requested_at[line_t];
  int          request_source[line_t];
  int          demand_requests;
  int          prefetch_requests;
  int          beats_sent;
  int          grants_done;
  longint      done_log[$];         // cycles at which grants got their second beat
  int          garbage_grants;
  line_t       line_log[$];

  bit trace;

  // EXPECTED STATUS COUNTERS
  int corrected;
  int uncorrectable;
  int corrupt_lines;
  int stray_beats;

  function new(ic_tb_memory memory, ic_tb_model model, ic_tb_random random);
    this.memory = memory;
    this.model = model;
    this.random = random;
    miss_entries = 16;
    a_ready_percent = 100;
    hold_a = 0;
    hold_d = 0;
    hold_prefetch_d = 0;
    latency_min = 4;
    latency_max = 20;
    second_gap_max = 2;
    d_idle_percent = 0;
    single_percent = 0;
    garbage_percent = 50;
    foreach (beat_limit[source]) begin
      beat_limit[source] = 2;
    end
    a_ready = 0;
    d_valid = 0;
    d_data = '0;
    d_ecc = '0;
    d_source = '0;
    d_corrupt = 0;
    previous_reset = 0;
    reset();
    clear_counts();
    demand_requests = 0;
    prefetch_requests = 0;
    beats_sent = 0;
    grants_done = 0;
    garbage_grants = 0;
    trace = 0;
  endfunction

  // RESET
  // The agent shares the core reset, so outstanding grants end with it.
  function void reset();
    for (int source = 0; source < 32; source++) begin
      grants[source] = null;
    end
    presenting = 0;
    presenting_stray = 0;
    presented_source = 0;
    stray_queue.delete();
    previous_valid = 0;
    previous_accepted = 0;
    previous_address = '0;
    previous_source = '0;
    appeared = 0;
    last_demand.delete();
    demand_key.delete();
    set_high_seen.delete();
    prefetch_line.delete();
    prefetch_cycle.delete();
    prefetch_issued.delete();
    prefetch_dead.delete();
    prefetch_shielded.delete();
    order_index = 0;
    flush_cycle = -100;
    inval_cycle = -100;
    inval_open = 0;
    requested_at.delete();
    request_source.delete();
  endfunction

  function void clear_counts();
    corrected = 0;
    uncorrectable = 0;
    corrupt_lines = 0;
    stray_beats = 0;
  endfunction

  // NOTES FROM THE REQUEST SIDE
  function void note_fetch(logic [32:0] tag, logic [7:0] set, logic [1:0] sector, longint at);
    line_t line;
    line = line_of(tag, set);
    last_demand[line] = at;
    demand_key[{line, sector}] = 1;
    note_set(line, set);
  endfunction

  function void note_prefetch(logic [32:0] tag, logic [7:0] set, longint at);
    line_t line;
    line = line_of(tag, set);
    if (trace) begin
      $display("l2 %0d: prefetch accepted line %010h set %02h", at, line, set);
    end
    prefetch_line.push_back(line);
    prefetch_cycle.push_back(at);
    prefetch_issued.push_back(0);
    // Prefetches accepted up to the cycle after an invalidate are squashed.
    if (at <= inval_cycle + 1) begin
      prefetch_dead.push_back(inval_cycle + 2);
      prefetch_shielded.push_back(0);
    end
    else begin
      prefetch_dead.push_back(-1);
      prefetch_shielded.push_back(0);
    end
    note_set(line, set);
  endfunction

  function void note_set(line_t line, logic [7:0] set);
    if (!set_high_seen.exists(line)) begin
      set_high_seen[line] = '0;
    end
    set_high_seen[line][set[7:6]] = 1;
  endfunction

  // Lines requested under two values of set[7:6] are distinct lines of the cache that share
  // one L2 address, so the merge checks cannot tell them apart.
  function bit synonyms(line_t line);
    return set_high_seen.exists(line) && $countones(set_high_seen[line]) > 1;
  endfunction

  // A demand accepted since the prefetch, or one still waiting when the prefetch entry was
  // allocated, may have merged into it and marked it demand.
  function bit promoted(line_t line, longint since);
    if (last_demand.exists(line) && last_demand[line] >= since - 2) begin
      return 1;
    end
    return model.live_seen.exists(line) && model.live_seen[line] >= since - 2;
  endfunction

  // FLUSH AND INVALIDATE
  function void on_flush(longint at);
    flush_cycle = at;
    for (int source = DEMAND_ENTRIES; source < 32; source++) begin
      ic_tb_grant grant;
      grant = grants[source];
      if (grant == null) begin
        continue;
      end
      // A demand accepted since the prefetch may have promoted the entry, which the flush
      // then leaves alone.
      mark_discard(grant, !promoted(grant.line, grant.prefetch_cycle));
    end
    // The flush drops every prefetch accepted up to its own cycle, and nothing loads into the
    // A register in the cycle it acts.
    foreach (prefetch_line[i]) begin
      if (!prefetch_issued[i] && prefetch_dead[i] < 0) begin
        prefetch_dead[i] = at + 2;
        prefetch_shielded[i] = 1;
      end
    end
  endfunction

  function void on_inval(longint at);
    inval_cycle = at;
    inval_open = 1;
    for (int source = 0; source < 32; source++) begin
      if (grants[source] != null) begin
        mark_discard(grants[source], 1);
      end
    end
    foreach (prefetch_line[i]) begin
      if (!prefetch_issued[i]) begin
        prefetch_dead[i] = at + 2;
        prefetch_shielded[i] = 0;
      end
    end
  endfunction

  function void mark_discard(ic_tb_grant grant, bit definite);
    grant.maybe_discard = 1;
    if (definite && !grant.definite_discard) begin
      grant.definite_discard = 1;
      if (!synonyms(grant.line) && random.chance(garbage_percent)) begin
        grant.garbage = 1;
        garbage_grants++;
        build_beats(grant);
      end
    end
  endfunction

  // CYCLE
  function void step(core_pins_t pins, inout core_drive_t drive);
    // Either reset clears the status counters.
    if (!pins.rst_n || !pins.ring_rst_n) begin
      clear_counts();
    end
    if (!pins.rst_n) begin
      if (previous_reset) begin
        reset();
      end
      previous_reset = 0;
      a_ready = 0;
      d_valid = 0;
      output_drive(drive);
      return;
    end
    previous_reset = 1;
    if (inval_open && pins.cycle >= inval_cycle + 2 && !pins.bp_inval_busy) begin
      inval_open = 0;
    end
    channel_a(pins);
    channel_d(pins);
    output_drive(drive);
  endfunction

  function void output_drive(inout core_drive_t drive);
    drive.l2_a_ready = a_ready;
    drive.l2_d_valid = d_valid;
    drive.l2_d_data = d_data;
    drive.l2_d_ecc = d_ecc;
    drive.l2_d_source = d_source;
    drive.l2_d_corrupt = d_corrupt;
  endfunction

  // CHANNEL A
  function void channel_a(core_pins_t pins);
    bit new_request;
    a_ready = !hold_a && random.chance(a_ready_percent);
    if (pins.l2_a_valid) begin
      new_request = !previous_valid || previous_accepted;
      if (!new_request && (pins.l2_a_address != previous_address || pins.l2_a_source != previous_source)) begin
        report_error($sformatf("L2 A request changed before l2_a_ready: %012h/%0d became %012h/%0d",
                               previous_address, previous_source, pins.l2_a_address, pins.l2_a_source));
      end
      if (new_request) begin
        appeared = pins.cycle;
        if (inval_open && pins.cycle >= inval_cycle + 2) begin
          report_error($sformatf("new L2 request %012h/%0d while an invalidate drains", pins.l2_a_address, pins.l2_a_source));
        end
      end
      if (a_ready) begin
        accept_request(pins);
      end
    end
    else if (previous_valid && !previous_accepted) begin
      report_error("l2_a_valid fell before l2_a_ready");
    end
    previous_valid = pins.l2_a_valid;
    previous_accepted = pins.l2_a_valid && a_ready;
    previous_address = pins.l2_a_address;
    previous_source = pins.l2_a_source;
  endfunction

  function void accept_request(core_pins_t pins);
    ic_tb_grant grant;
    int         source;
    source = int'(pins.l2_a_source);
    grant = new(source, pins.l2_a_address, appeared, pins.cycle);

    if (pins.l2_a_address[3:0] != 4'b0000) begin
      report_error($sformatf("L2 address %012h has nonzero low bits", pins.l2_a_address));
    end
    if (source >= miss_entries) begin
      report_error($sformatf("L2 source %0d outside the %0d miss entries", source, miss_entries));
    end
    if (grants[source] != null) begin
      report_error($sformatf("L2 source %0d reused while %s is outstanding", source, grants[source].name()));
    end

    if (source < DEMAND_ENTRIES) begin
      demand_requests++;
      if (!demand_key.exists({grant.line, grant.sector})) begin
        report_error($sformatf("demand request %s matches no accepted fetch", grant.name()));
      end
    end
    else begin
      prefetch_requests++;
      check_prefetch_order(grant);
      if (grant.sector != 0 && !demand_key.exists({grant.line, grant.sector})) begin
        report_error($sformatf("prefetch request %s with a sector no fetch asked for", grant.name()));
      end
    end

    for (int other = 0; other < 32; other++) begin
      if (grants[other] != null && other != source && grants[other].line == grant.line
          && !grants[other].maybe_discard && !synonyms(grant.line)) begin
        report_error($sformatf("second request %s for a line already outstanding as source %0d", grant.name(), other));
      end
    end

    // A request loaded before a flush or invalidate acts is issued, and its entry becomes
    // discard; nothing is loaded in the cycle either acts.
    if (appeared <= inval_cycle + 1 && pins.cycle > inval_cycle) begin
      mark_discard(grant, 1);
    end
    if (source >= DEMAND_ENTRIES && appeared <= flush_cycle + 1 && pins.cycle > flush_cycle) begin
      mark_discard(grant, !promoted(grant.line, grant.prefetch_cycle));
    end

    // Error plan
    if (memory.forced.exists(grant.line) && memory.forced[grant.line] != FAULT_NONE) begin
      grant.fault = memory.forced[grant.line];
    end
    else if (memory.poison(grant.line)) begin
      grant.fault = fault_t'(random.range(1, FAULT_KINDS - 1));
    end
    if (!grant.garbage) begin
      build_beats(grant);
    end
    grant.due = pins.cycle + longint'(random.range(latency_min, latency_max));
    grants[source] = grant;
    if (trace) begin
      $display("l2 %0d: request %s appeared %0d fault %0d", pins.cycle, grant.name(), appeared, grant.fault);
    end
    requested_at[grant.line] = pins.cycle;
    request_source[grant.line] = source;
    line_log.push_back(grant.line);
  endfunction

  // Prefetch requests must follow the order in which the prefetcher's requests were accepted,
  // except a prefetch entry that a demand promoted.
  function bit usable(int i, ic_tb_grant grant);
    if (prefetch_issued[i] || prefetch_line[i] != grant.line) begin
      return 0;
    end
    if (prefetch_dead[i] >= 0 && grant.appeared >= prefetch_dead[i]) begin
      return prefetch_shielded[i] && promoted(grant.line, prefetch_cycle[i]);
    end
    return 1;
  endfunction

  function void check_prefetch_order(ic_tb_grant grant);
    int found;
    bit lifted;
    found = -1;
    for (int i = order_index; i < prefetch_line.size(); i++) begin
      if (usable(i, grant)) begin
        found = i;
        break;
      end
    end
    if (found >= 0) begin
      lifted = promoted(grant.line, prefetch_cycle[found]);
      if (!lifted) begin
        order_index = found + 1;
      end
    end
    else begin
      for (int i = order_index - 1; i >= 0; i--) begin
        if (usable(i, grant)) begin
          found = i;
        end
      end
      if (found < 0) begin
        report_error($sformatf("prefetch request %s matches no prefetch still alive (issued twice, or after a flush or invalidate)",
                               grant.name()));
        return;
      end
      lifted = promoted(grant.line, prefetch_cycle[found]);
      if (!lifted) begin
        report_error($sformatf("prefetch request %s out of arrival order", grant.name()));
      end
    end
    prefetch_issued[found] = 1;
    grant.prefetch_cycle = prefetch_cycle[found];
  endfunction

  // BEATS
  function void flip(ref logic [255:0] data, ref logic [31:0] ecc, input int word, input int position);
    if (position < 64) begin
      data[64*word + position] = !data[64*word + position];
    end
    else begin
      ecc[8*word + position - 64] = !ecc[8*word + position - 64];
    end
  endfunction

  function void build_beats(ic_tb_grant grant);
    logic [511:0] image;
    image = memory.image(grant.line);
    for (int beat = grant.beats_sent; beat < 2; beat++) begin
      logic [255:0] data;
      logic [31:0]  ecc;
      bit           first;
      data = image[256*grant.half(beat) +: 256];
      if (grant.garbage) begin
        for (int word = 0; word < 4; word++) begin
          data[64*word +: 64] ^= mix64(64'(grant.line) ^ 64'h0bad_0000_0000_0000 ^ 64'(word)) | 64'h1;
        end
      end
      ecc = beat_check(data);
      first = beat == 0;
      grant.corrupt[beat] = 0;
      grant.singles[beat] = 0;
      grant.uncorrectables[beat] = 0;
      if (!grant.garbage) begin
        case (grant.fault)
          FAULT_FLAG_FIRST: grant.corrupt[beat] = first;
          FAULT_FLAG_SECOND: grant.corrupt[beat] = !first;
          FAULT_FLAG_BOTH: grant.corrupt[beat] = 1;
          FAULT_DOUBLE_FIRST, FAULT_DOUBLE_SECOND: begin
            if (first == (grant.fault == FAULT_DOUBLE_FIRST)) begin
              int word;
              int one;
              int two;
              word = random.range(0, 3);
              one = random.range(0, 71);
              two = (one + random.range(1, 71)) % 72;
              flip(data, ecc, word, one);
              flip(data, ecc, word, two);
              grant.uncorrectables[beat] = 1;
            end
          end
          FAULT_WIDE_FIRST, FAULT_WIDE_SECOND: begin
            // Check bits 64 and 8 and the overall bit: syndrome 72 with odd parity.
            if (first == (grant.fault == FAULT_WIDE_FIRST)) begin
              int word;
              word = random.range(0, 3);
              flip(data, ecc, word, 64 + 6);
              flip(data, ecc, word, 64 + 3);
              flip(data, ecc, word, 64 + 7);
              grant.uncorrectables[beat] = 1;
            end
          end
          default: begin
            for (int word = 0; word < 4; word++) begin
              if (single_percent > 0 && random.chance(single_percent)) begin
                flip(data, ecc, word, random.range(0, 71));
                grant.singles[beat]++;
              end
            end
          end
        endcase
      end
      grant.data[beat] = data;
      grant.ecc[beat] = ecc;
    end
  endfunction

  // CHANNEL D
  function void channel_d(core_pins_t pins);
    if (!presenting) begin
      choose_beat(pins.cycle);
    end
    d_valid = presenting;
    if (!presenting) begin
      return;
    end
    if (pins.l2_d_ready) begin
      beat_accepted(pins.cycle);
      presenting = 0;
    end
  endfunction

  function void choose_beat(longint at);
    int candidates[$];
    if (stray_queue.size() > 0) begin
      presenting = 1;
      presenting_stray = 1;
      presented_source = stray_queue.pop_front();
      d_source = 5'(presented_source);
      d_data = {4{mix64(64'(at))}};
      d_ecc = beat_check(d_data);
      d_corrupt = 0;
      return;
    end
    if (hold_d || (d_idle_percent > 0 && random.chance(d_idle_percent))) begin
      return;
    end
    for (int source = 0; source < 32; source++) begin
      if (grants[source] != null && grants[source].beats_sent < beat_limit[source] && grants[source].due <= at
          && !(hold_prefetch_d && source >= DEMAND_ENTRIES)) begin
        candidates.push_back(source);
      end
    end
    if (candidates.size() == 0) begin
      return;
    end
    presented_source = candidates[random.range(0, candidates.size() - 1)];
    presenting = 1;
    presenting_stray = 0;
    begin
      ic_tb_grant grant;
      int         beat;
      grant = grants[presented_source];
      beat = grant.beats_sent;
      d_source = 5'(presented_source);
      d_data = grant.data[beat];
      d_ecc = grant.ecc[beat];
      d_corrupt = grant.corrupt[beat];
    end
  endfunction

  function void beat_accepted(longint at);
    ic_tb_grant grant;
    int         beat;
    beats_sent++;
    if (presenting_stray) begin
      stray_beats++;
      return;
    end
    grant = grants[presented_source];
    beat = grant.beats_sent;
    corrected += grant.singles[beat];
    uncorrectable += grant.uncorrectables[beat];
    if (grant.corrupt[beat] || grant.uncorrectables[beat] > 0) begin
      grant.sent_bad = 1;
    end
    model.on_beat(at, grant.line, grant.half(beat), !grant.maybe_discard && !synonyms(grant.line));
    grant.beats_sent++;
    if (beat == 0) begin
      grant.due = at + longint'(random.range(1, 1 + second_gap_max));
    end
    else begin
      if (grant.sent_bad) begin
        corrupt_lines++;
      end
      grants[presented_source] = null;
      grants_done++;
      done_log.push_back(at);
      if (done_log.size() > 32) begin
        void'(done_log.pop_front());
      end
    end
  endfunction

  // QUERIES
  function int grants_active();
    int count;
    count = 0;
    for (int source = 0; source < 32; source++) begin
      if (grants[source] != null) begin
        count++;
      end
    end
    return count;
  endfunction

  // Nothing is owed and no request waits on the A pins.
  function bit idle();
    return grants_active() == 0 && !(previous_valid && !previous_accepted) && !presenting && stray_queue.size() == 0;
  endfunction

  function int requests();
    return demand_requests + prefetch_requests;
  endfunction

  function bit requested_since(logic [32:0] tag, logic [7:0] set, longint since);
    line_t line;
    line = line_of(tag, set);
    return requested_at.exists(line) && requested_at[line] >= since;
  endfunction

  function int done_since(longint since);
    int count;
    count = 0;
    foreach (done_log[i]) begin
      if (done_log[i] >= since) begin
        count++;
      end
    end
    return count;
  endfunction

  function void send_stray(int source);
    stray_queue.push_back(source);
  endfunction

  function string summary();
    return $sformatf("L2: %0d demand and %0d prefetch requests, %0d beats, %0d grants, %0d with wrong data after a discard",
                     demand_requests, prefetch_requests, beats_sent, grants_done, garbage_grants);
  endfunction

endclass
