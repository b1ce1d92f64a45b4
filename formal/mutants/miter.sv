// Miss unit against its mutated copy, with shared inputs and every output compared.
module ic_miss_unit_miter #(
  parameter int MISS_ENTRIES = 24,
  parameter bit ENVIRONMENT  = 1'b0,  // assume what the refill and the L2 guarantee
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

  // EVERY OUTPUT IN EVERY CYCLE
  always_comb begin
    assert (gold == gate);
  end

endmodule
