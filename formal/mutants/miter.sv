// Miss unit against its mutated copy, with shared inputs and every output compared.
module ic_miss_unit_miter #(
  parameter int MISS_ENTRIES = 24,
  parameter bit ENVIRONMENT  = 1'b0,  // assume what the refill and the L2 guarantee
  parameter bit INVARIANTS   = 1'b0,  // assert the state invariants beside the outputs
  parameter bit NARROW       = 1'b0   // fewer free input bits, for finding differences
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         prefetch_enable,
  input  logic [4:0]   prefetch_limit,
  input  logic [3:0]   way_enable,
  input  logic         redirect_now,
  input  logic         flush_now,
  input  logic         inval_now,
  input  logic         merge_load,
  input  logic         merge_load_demand,
  input  logic [7:0]   merge_load_set,
  input  logic [32:0]  merge_load_tag,
  input  logic [1:0]   merge_load_sector,
  input  logic         lookup_valid,
  input  logic [7:0]   lookup_set,
  input  logic [32:0]  lookup_tag,
  input  logic         wait_valid,
  input  logic [4:0]   wait_entry,
  input  logic         second_valid,
  input  logic [4:0]   second_entry,
  input  logic         beat_valid,
  input  logic [4:0]   beat_source,
  input  logic         beat_bad,
  input  logic [4:0]   refill_entry,
  input  logic         refill_written,
  input  logic         l2_a_ready
);

  // OUTPUTS OF BOTH COPIES
  typedef struct packed {
    logic                    merge_demand_held;
    logic                    merge_demand_squash;
    logic                    wait_start;
    logic [4:0]              wait_start_entry;
    logic                    wait_start_half;
    logic                    fill_hit;
    logic [4:0]              fill_entry;
    logic                    fill_corrupt;
    logic [1:0]              wait_received;
    logic                    wait_corrupt;
    logic                    beat_stray;
    logic                    beat_write;
    logic                    beat_half;
    logic [MISS_ENTRIES-1:0] refill_pending;
    logic [7:0]              refill_set;
    logic [32:0]             refill_tag;
    logic                    refill_entry_ok;
    logic                    l2_a_valid;
    logic [44:0]             l2_a_address;
    logic [4:0]              l2_a_source;
    logic                    entries_live;
    logic                    event_stray_beat;
    logic                    event_corrupt_line;
  } unit_outputs_t;

  unit_outputs_t gold;
  unit_outputs_t gate;

  // ORIGINAL
  ic_miss_unit #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_gold (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .prefetch_enable     (prefetch_enable),
    .prefetch_limit      (prefetch_limit),
    .way_enable          (way_enable),
    .redirect_now        (redirect_now),
    .flush_now           (flush_now),
    .inval_now           (inval_now),
    .merge_load          (merge_load),
    .merge_load_demand   (merge_load_demand),
    .merge_load_set      (merge_load_set),
    .merge_load_tag      (merge_load_tag),
    .merge_load_sector   (merge_load_sector),
    .merge_demand_held   (gold.merge_demand_held),
    .merge_demand_squash (gold.merge_demand_squash),
    .wait_start          (gold.wait_start),
    .wait_start_entry    (gold.wait_start_entry),
    .wait_start_half     (gold.wait_start_half),
    .lookup_valid        (lookup_valid),
    .lookup_set          (lookup_set),
    .lookup_tag          (lookup_tag),
    .fill_hit            (gold.fill_hit),
    .fill_entry          (gold.fill_entry),
    .fill_corrupt        (gold.fill_corrupt),
    .wait_valid          (wait_valid),
    .wait_entry          (wait_entry),
    .wait_received       (gold.wait_received),
    .wait_corrupt        (gold.wait_corrupt),
    .second_valid        (second_valid),
    .second_entry        (second_entry),
    .beat_valid          (beat_valid),
    .beat_source         (beat_source),
    .beat_bad            (beat_bad),
    .beat_stray          (gold.beat_stray),
    .beat_write          (gold.beat_write),
    .beat_half           (gold.beat_half),
    .refill_pending      (gold.refill_pending),
    .refill_entry        (refill_entry),
    .refill_set          (gold.refill_set),
    .refill_tag          (gold.refill_tag),
    .refill_entry_ok     (gold.refill_entry_ok),
    .refill_written      (refill_written),
    .l2_a_valid          (gold.l2_a_valid),
    .l2_a_ready          (l2_a_ready),
    .l2_a_address        (gold.l2_a_address),
    .l2_a_source         (gold.l2_a_source),
    .entries_live        (gold.entries_live),
    .event_stray_beat    (gold.event_stray_beat),
    .event_corrupt_line  (gold.event_corrupt_line)
  );

  // MUTANT
  ic_miss_unit_mutant #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_gate (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .prefetch_enable     (prefetch_enable),
    .prefetch_limit      (prefetch_limit),
    .way_enable          (way_enable),
    .redirect_now        (redirect_now),
    .flush_now           (flush_now),
    .inval_now           (inval_now),
    .merge_load          (merge_load),
    .merge_load_demand   (merge_load_demand),
    .merge_load_set      (merge_load_set),
    .merge_load_tag      (merge_load_tag),
    .merge_load_sector   (merge_load_sector),
    .merge_demand_held   (gate.merge_demand_held),
    .merge_demand_squash (gate.merge_demand_squash),
    .wait_start          (gate.wait_start),
    .wait_start_entry    (gate.wait_start_entry),
    .wait_start_half     (gate.wait_start_half),
    .lookup_valid        (lookup_valid),
    .lookup_set          (lookup_set),
    .lookup_tag          (lookup_tag),
    .fill_hit            (gate.fill_hit),
    .fill_entry          (gate.fill_entry),
    .fill_corrupt        (gate.fill_corrupt),
    .wait_valid          (wait_valid),
    .wait_entry          (wait_entry),
    .wait_received       (gate.wait_received),
    .wait_corrupt        (gate.wait_corrupt),
    .second_valid        (second_valid),
    .second_entry        (second_entry),
    .beat_valid          (beat_valid),
    .beat_source         (beat_source),
    .beat_bad            (beat_bad),
    .beat_stray          (gate.beat_stray),
    .beat_write          (gate.beat_write),
    .beat_half           (gate.beat_half),
    .refill_pending      (gate.refill_pending),
    .refill_entry        (refill_entry),
    .refill_set          (gate.refill_set),
    .refill_tag          (gate.refill_tag),
    .refill_entry_ok     (gate.refill_entry_ok),
    .refill_written      (refill_written),
    .l2_a_valid          (gate.l2_a_valid),
    .l2_a_ready          (l2_a_ready),
    .l2_a_address        (gate.l2_a_address),
    .l2_a_source         (gate.l2_a_source),
    .entries_live        (gate.entries_live),
    .event_stray_beat    (gate.event_stray_beat),
    .event_corrupt_line  (gate.event_corrupt_line)
  );

  // RESET IN THE FIRST CYCLE
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // ENVIRONMENT
  // Functional mode only, because in shift mode the chains move the flops.
  // The refill writes only an entry that it picked as pending and that has
  // stayed live and undiscarded since, so the entry is complete. The L2 sends
  // no beat for a request before it has accepted it, and a beat reaches the
  // unit one cycle after the pins at the earliest, so no beat names the
  // source that waits on the A port. Both read the original's state, which
  // is the mutant's too until the outputs first differ.
  if (ENVIRONMENT) begin : g_environment
    always_comb begin
      assume (!scan_en);
      if (!first_cycle && rst_n && refill_written) begin
        assume (u_gold.live[refill_entry] && u_gold.complete[refill_entry] && !u_gold.discard[refill_entry]);
      end
      if (!first_cycle && rst_n && beat_valid && gold.l2_a_valid) begin
        assume (beat_source != gold.l2_a_source);
      end
    end
  end

  // NARROWED INPUTS
  // A difference found with fewer free inputs is a difference of the free
  // miter too. This only shortens the search and never serves a proof.
  if (NARROW) begin : g_narrow
    always_comb begin
      assume (merge_load_set == 8'd0 && merge_load_tag[32:2] == '0 && lookup_valid == 1'b0);
      assume (beat_valid == 1'b0 && wait_valid == 1'b0 && second_valid == 1'b0 && scan_en == 1'b0);
      assume (prefetch_enable && prefetch_limit == 5'(MISS_ENTRIES - 4) && way_enable == 4'b1111);
      assume (!redirect_now && !flush_now && !inval_now);
    end
  end

  // INVARIANTS
  // Asserted, never assumed, so the solver proves them with the outputs and
  // the induction may rely on them. The copies hold the same state except the
  // prefetch queue, which in mutant 93 keeps promoted entries.
  if (INVARIANTS) begin : g_invariants
    localparam int DEMAND_ENTRIES   = 4;
    localparam int PREFETCH_ENTRIES = MISS_ENTRIES - DEMAND_ENTRIES;
    localparam logic [MISS_ENTRIES-1:0] PREFETCH_MASK = ~MISS_ENTRIES'((1 << DEMAND_ENTRIES) - 1);

    typedef logic [MISS_ENTRIES-1:0]      entry_bits_t;
    typedef logic [MISS_ENTRIES-1:0][4:0] slot_indices_t;

    // Bit of an entry vector at an index, 0 beyond the last entry.
    function automatic logic bit_at(input entry_bits_t bits, input logic [4:0] index);
      entry_bits_t shifted;
      shifted = bits >> index;
      return shifted[0];
    endfunction

    // Every valid slot names an entry of the given set.
    function automatic logic sound(input entry_bits_t valid, input slot_indices_t index, input entry_bits_t allowed);
      logic result;
      result = 1'b1;
      for (int i = 0; i < MISS_ENTRIES; i++) begin
        if (valid[i] && !bit_at(allowed, index[i])) begin
          result = 1'b0;
        end
      end
      return result;
    endfunction

    function automatic logic distinct(input entry_bits_t valid, input slot_indices_t index);
      logic result;
      result = 1'b1;
      for (int i = 0; i < MISS_ENTRIES; i++) begin
        for (int j = i + 1; j < MISS_ENTRIES; j++) begin
          if (valid[i] && valid[j] && index[i] == index[j]) begin
            result = 1'b0;
          end
        end
      end
      return result;
    endfunction

    // The lowest slots, as many as bits are set, which is the valid mask of a
    // queue that holds exactly those entries.
    function automatic entry_bits_t thermometer(input entry_bits_t bits);
      entry_bits_t result;
      logic [5:0]  count;
      count = '0;
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        count = count + 6'(bits[e]);
      end
      for (int i = 0; i < MISS_ENTRIES; i++) begin
        result[i] = count > 6'(i);
      end
      return result;
    endfunction

    function automatic entry_bits_t members(input entry_bits_t valid, input slot_indices_t index);
      entry_bits_t result;
      result = '0;
      for (int i = 0; i < MISS_ENTRIES; i++) begin
        for (int e = 0; e < MISS_ENTRIES; e++) begin
          if (valid[i] && index[i] == 5'(e)) begin
            result[e] = 1'b1;
          end
        end
      end
      return result;
    endfunction

    function automatic logic at_head(input entry_bits_t valid, input slot_indices_t index, input logic [4:0] entry);
      return (valid[0] && index[0] == entry) || (valid[1] && index[1] == entry);
    endfunction

    // ENTRY STATE OF THE ORIGINAL
    entry_bits_t live;
    entry_bits_t demand;
    entry_bits_t issued;
    entry_bits_t discard;
    entry_bits_t first_beat;
    entry_bits_t complete;
    entry_bits_t written;
    entry_bits_t waiting;         // live and not issued, so in an order queue

    assign live       = u_gold.live;
    assign demand     = u_gold.demand;
    assign issued     = u_gold.issued;
    assign discard    = u_gold.discard;
    assign first_beat = u_gold.first_beat;
    assign complete   = u_gold.complete;
    assign written    = u_gold.written;
    assign waiting    = live & ~issued;

    logic       just_issued;
    logic [4:0] issue_source;

    assign just_issued  = u_gold.just_issued;
    assign issue_source = u_gold.issue_source;

    // QUEUE VIEWS
    // The prefetch queues are padded with empty slots to the demand queue's
    // length.
    entry_bits_t   demand_valid;
    slot_indices_t demand_index;
    entry_bits_t   gold_prefetch_valid;
    slot_indices_t gold_prefetch_index;
    entry_bits_t   gate_prefetch_valid;
    slot_indices_t gate_prefetch_index;

    always_comb begin
      demand_valid        = u_gold.u_demand_queue.slot_valid;
      gold_prefetch_valid = '0;
      gate_prefetch_valid = '0;
      gold_prefetch_index = '0;
      gate_prefetch_index = '0;
      for (int i = 0; i < MISS_ENTRIES; i++) begin
        demand_index[i] = u_gold.u_demand_queue.slot_index[i];
      end
      for (int i = 0; i < PREFETCH_ENTRIES; i++) begin
        gold_prefetch_valid[i] = u_gold.u_prefetch_queue.slot_valid[i];
        gold_prefetch_index[i] = u_gold.u_prefetch_queue.slot_index[i];
        gate_prefetch_valid[i] = u_gate.u_prefetch_queue.slot_valid[i];
        gate_prefetch_index[i] = u_gate.u_prefetch_queue.slot_index[i];
      end
    end

    entry_bits_t waiting_demand;
    entry_bits_t waiting_prefetch;
    entry_bits_t gate_prefetch_members;

    assign waiting_demand        = waiting & demand;
    assign waiting_prefetch      = waiting & ~demand & PREFETCH_MASK;
    assign gate_prefetch_members = members(gate_prefetch_valid, gate_prefetch_index);

    // MUTANT PREFETCH QUEUE WITHOUT ITS PROMOTED ENTRIES
    entry_bits_t   kept_valid;
    slot_indices_t kept_index;
    logic [4:0]    kept_count;

    always_comb begin
      kept_valid = '0;
      kept_index = '0;
      kept_count = '0;
      for (int i = 0; i < PREFETCH_ENTRIES; i++) begin
        if (gate_prefetch_valid[i] && !bit_at(demand, gate_prefetch_index[i])) begin
          kept_valid[kept_count] = 1'b1;
          kept_index[kept_count] = gate_prefetch_index[i];
          kept_count             = kept_count + 5'd1;
        end
      end
    end

    // ENTRY FLAGS
    always_comb begin
      complete_has_first_beat: assert ((complete & ~first_beat) == '0);
      first_beat_issued:       assert ((first_beat & ~issued) == '0);
      written_complete:        assert ((written & ~complete) == '0);
      discard_issued:          assert ((discard & ~issued) == '0);
    end

    // One live entry per line, so a merge matches one entry at most.
    for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_line
      for (genvar f = e + 1; f < MISS_ENTRIES; f++) begin : g_other
        always_comb begin
          one_entry_per_line: assert (!(live[e] && !discard[e] && live[f] && !discard[f]
                                        && u_gold.entry_set[e] == u_gold.entry_set[f]
                                        && u_gold.entry_tag[e] == u_gold.entry_tag[f]));
        end
      end
    end

    // The merge stage matches one entry at most, as the unit's own check says.
    always_comb begin
      one_match: assert ((u_gold.match & (u_gold.match - 1'b1)) == '0);
    end

    // ISSUE RECORD
    // The entry loaded at the last edge is still queued, at slot 0 or 1.
    always_comb begin
      issue_on_port:        assert (!just_issued || gold.l2_a_valid);
      issue_source_on_port: assert (!gold.l2_a_valid || issue_source == gold.l2_a_source);
      issue_at_head:        assert (!just_issued || at_head(demand_valid, demand_index, issue_source)
                                    || at_head(gold_prefetch_valid, gold_prefetch_index, issue_source));
    end

    // ORDER QUEUES
    // Each queue holds its waiting entries once each, closed up from slot 0,
    // so its valid slots count them.
    always_comb begin
      demand_queue_sound:    assert (sound(demand_valid, demand_index, waiting_demand));
      demand_queue_distinct: assert (distinct(demand_valid, demand_index));
      demand_queue_closed:   assert ((demand_valid & (demand_valid + 1'b1)) == '0);
      demand_queue_count:    assert (demand_valid == thermometer(waiting_demand));

      gold_prefetch_sound:    assert (sound(gold_prefetch_valid, gold_prefetch_index, waiting_prefetch));
      gold_prefetch_distinct: assert (distinct(gold_prefetch_valid, gold_prefetch_index));
      gold_prefetch_closed:   assert ((gold_prefetch_valid & (gold_prefetch_valid + 1'b1)) == '0);
      gold_prefetch_count:    assert (gold_prefetch_valid == thermometer(waiting_prefetch));

      gate_prefetch_sound:    assert (sound(gate_prefetch_valid, gate_prefetch_index, waiting & PREFETCH_MASK));
      gate_prefetch_distinct: assert (distinct(gate_prefetch_valid, gate_prefetch_index));
      gate_prefetch_closed:   assert ((gate_prefetch_valid & (gate_prefetch_valid + 1'b1)) == '0);
      gate_prefetch_count:    assert (gate_prefetch_valid == thermometer(gate_prefetch_members));
    end

    // The removal of the entry just issued never reaches slot 23 first.
    always_comb begin
      demand_issue_near_head: assert (!just_issued || !demand_valid[1]
                                      || at_head(demand_valid, demand_index, issue_source));
    end

    // With its promoted entries skipped, the mutant's prefetch queue reads as
    // the original's.
    always_comb begin
      gate_prefetch_filtered: assert (kept_valid == gold_prefetch_valid);
    end

    for (genvar i = 0; i < PREFETCH_ENTRIES; i++) begin : g_kept
      always_comb begin
        gate_prefetch_order: assert (!kept_valid[i] || kept_index[i] == gold_prefetch_index[i]);
      end
    end

    // SAME STATE IN BOTH COPIES
    // Every register but the prefetch queue's, which is compared above.
    always_comb begin
      same_entry_flags:  assert ({u_gold.live, u_gold.demand, u_gold.issued, u_gold.discard, u_gold.first_beat,
                                  u_gold.complete, u_gold.corrupt, u_gold.written}
                                 == {u_gate.live, u_gate.demand, u_gate.issued, u_gate.discard, u_gate.first_beat,
                                     u_gate.complete, u_gate.corrupt, u_gate.written});
      same_merge_stage:  assert ({u_gold.merge_valid, u_gold.merge_demand, u_gold.merge_set, u_gold.merge_tag,
                                  u_gold.merge_sector}
                                 == {u_gate.merge_valid, u_gate.merge_demand, u_gate.merge_set, u_gate.merge_tag,
                                     u_gate.merge_sector});
      same_issue_record: assert ({u_gold.just_issued, u_gold.issue_source} == {u_gate.just_issued, u_gate.issue_source});
      same_demand_valid: assert (u_gold.u_demand_queue.slot_valid == u_gate.u_demand_queue.slot_valid);
    end

    for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_same_entry
      always_comb begin
        same_entry_payload: assert (u_gold.entry_set[e] == u_gate.entry_set[e]
                                    && u_gold.entry_tag[e] == u_gate.entry_tag[e]
                                    && u_gold.entry_sector[e] == u_gate.entry_sector[e]);
      end
    end

    for (genvar i = 0; i < MISS_ENTRIES; i++) begin : g_same_slot
      always_comb begin
        same_demand_index: assert (u_gold.u_demand_queue.slot_index[i] == u_gate.u_demand_queue.slot_index[i]);
      end
    end
  end

  // EVERY OUTPUT IN EVERY CYCLE
  always_comb begin
    assert (gold == gate);
  end

endmodule
