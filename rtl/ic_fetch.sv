// Bank schedule, lookup stages, waiting fetch and credits of the fetch pipeline.
module ic_fetch #(
  parameter int FQ_CREDITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CONTROL
  input  logic         redirect_now,
  input  logic         flush_now,
  input  logic         inval_now,
  input  logic         mask_change,

  // FETCH AND PREFETCH CANDIDATES
  input  logic         fetch_valid,
  input  logic [7:0]   fetch_set,
  input  logic [32:0]  fetch_tag,
  input  logic [1:0]   fetch_sector,
  input  logic         fetch_first,
  output logic         fetch_issue,
  output logic         fetch_retire,
  output logic         fetch_replay,
  input  logic         prefetch_valid,
  input  logic [7:0]   prefetch_set,
  input  logic [32:0]  prefetch_tag,
  output logic         prefetch_issue,

  // FILL-BUFFER LOOKUP
  input  logic         fill_hit,
  input  logic [4:0]   fill_entry,
  input  logic         fill_corrupt,

  // MERGE STAGE
  output logic         merge_load,
  output logic         merge_load_demand,
  output logic [7:0]   merge_load_set,
  output logic [32:0]  merge_load_tag,
  output logic [1:0]   merge_load_sector,
  input  logic         merge_demand_held,
  input  logic         merge_demand_squash,
  input  logic         wait_start,
  input  logic [4:0]   wait_start_entry,
  input  logic         wait_start_half,

  // WAITING FETCH
  output logic         wait_valid,
  output logic [4:0]   wait_entry,
  input  logic [1:0]   wait_received,
  input  logic         wait_corrupt,
  output logic         second_valid,
  output logic [4:0]   second_entry,

  // GRANT BEAT IN DECODE
  input  logic         beat_write,
  input  logic [4:0]   beat_source,
  input  logic         beat_half,
  input  logic         beat_bad,

  // F2 LOOKUP RESULT
  input  logic         hit_any,
  output logic         lookup_fetch,
  output logic         lookup_any,
  output logic [7:0]   lookup_set,
  output logic [32:0]  lookup_tag,
  output logic         lookup_parity,
  output logic         hit_update,

  // REFILL
  input  logic         refill_active,
  input  logic         refill_phase,
  input  logic         refill_read_done,
  input  logic         refill_priority,
  input  logic [4:0]   refill_entry,
  input  logic [7:0]   refill_set,
  input  logic [3:0]   refill_victim,
  output logic         refill_write_go,
  output logic         refill_read_go,

  // MACRO CONTROL
  output logic [7:0]   bank_address,
  output logic [3:0]   tag_enable,
  output logic [3:0]   tag_write,
  output logic [15:0]  data_enable,
  output logic [15:0]  data_write,
  output logic         fill_read_enable,
  output logic [5:0]   fill_read_row,

  // OUTPUT STAGE
  input  logic         fq_credit_seen,
  output logic         fill_data_load,
  output logic         out_load,
  output logic         out_bank,
  output logic         out_fill,
  output logic         out_grant,
  output logic [3:0]   out_sector_valid,
  output logic         out_last,
  output logic         out_corrupt
);

  localparam int CREDIT_WIDTH = $clog2(FQ_CREDITS + 1) + 1;

  // STATE
  logic [CREDIT_WIDTH-1:0] credits;
  logic        credit_free;
  logic        replay;            // a fetch missed in F2 last cycle
  logic        wait_half;         // requested half of the waiting fetch
  logic        wait_delivered;    // first transfer of the waiting fetch done
  logic        wait_credit;
  logic        wait_read_last;    // waiting fetch read the fill buffer last cycle
  logic        second_pending;
  logic [4:0]  second_pending_entry;
  logic        second_pending_half;
  logic        second_pending_corrupt;
  logic        second_pending_early;  // first half read before the refill had priority

  // F2 REGISTERS
  logic        f2_prefetch;
  logic [1:0]  f2_sector;
  logic        f2_fill_hit;
  logic [4:0]  f2_fill_entry;
  logic        f2_fill_corrupt;
  logic        f2_fill_early;
  logic        f2_read;
  logic        f2_read_half;
  logic        f2_read_last;
  logic        f2_read_corrupt;

  // F3 REGISTERS
  logic        f3_valid;
  logic        f3_bank;
  logic        f3_fill;
  logic        f3_grant;
  logic        f3_half;
  logic        f3_last;
  logic        f3_corrupt;

  assign credit_free = credits != '0;

  // SQUASH
  // Redirect and invalidate kill every older fetch, and a miss in F2 kills
  // the younger lookup one cycle behind it, which is issued again later.
  logic squash;
  logic squash_lookup;

  assign squash        = redirect_now || inval_now;
  assign squash_lookup = squash || replay;

  // F2 OUTCOME
  logic lookup_live;
  logic lookup_fill;
  logic lookup_hit;
  logic lookup_miss;
  logic prefetch_miss;
  logic read_live;

  assign lookup_live   = lookup_fetch && !squash_lookup;
  assign lookup_fill   = lookup_live && f2_fill_hit;
  assign lookup_hit    = lookup_live && !f2_fill_hit && hit_any;
  assign lookup_miss   = lookup_live && !f2_fill_hit && !hit_any;
  assign prefetch_miss = f2_prefetch && !flush_now && !inval_now && !hit_any;
  assign read_live     = f2_read && !squash;

  assign fetch_retire = lookup_live;
  assign fetch_replay = replay;
  assign hit_update   = lookup_hit;
  assign lookup_any   = lookup_fetch || f2_prefetch;

  // MERGE STAGE LOAD
  assign merge_load        = lookup_miss || prefetch_miss;
  assign merge_load_demand = lookup_miss;
  assign merge_load_set    = lookup_set;
  assign merge_load_tag    = lookup_tag;
  assign merge_load_sector = lookup_miss ? f2_sector : 2'd0;

  // SECOND HALF OF A FILL-BUFFER HIT
  // The lookup read its requested half in F1, and the other half follows
  // as soon as a credit is free. Its entry is held from F2 until that read,
  // because the line may already be releasable (corrupt, discarded, or no way
  // enabled) and the row must not be reallocated before it is read.
  // A second half whose first half was read before the refill had priority
  // does not wait for the refill, so the halves stay together. One whose
  // first half was read under priority (a first lookup after a redirect)
  // waits, or redirects two cycles apart would take the read port in every
  // cycle and hold the refill off.
  logic       second_new;
  logic       second_candidate;
  logic       second_go;
  logic [4:0] second_row_entry;
  logic       second_row_half;
  logic       second_row_corrupt;
  logic       second_row_early;

  assign second_new         = lookup_fill;
  assign second_candidate   = (second_new || second_pending) && !squash;
  assign second_row_entry   = second_pending ? second_pending_entry : f2_fill_entry;
  assign second_row_half    = second_pending ? second_pending_half : !f2_sector[1];
  assign second_row_corrupt = second_pending ? second_pending_corrupt : f2_fill_corrupt;
  assign second_row_early   = second_pending ? second_pending_early : f2_fill_early;

  // WAITING FETCH
  logic wait_next_half;
  logic bypass_take;
  logic wait_read_go;
  logic wait_take;
  logic wait_reserve;

  assign wait_next_half = wait_delivered ? !wait_half : wait_half;

  // A fill-buffer read of the cycle before owns the next output slot, so the
  // beat is left to the fill buffer then.
  assign bypass_take = wait_valid && wait_credit && !squash && !wait_read_last && beat_write
                       && beat_source == wait_entry && beat_half == wait_next_half;

  assign wait_read_go = wait_valid && wait_credit && !squash && !bypass_take && !refill_priority
                        && wait_received[wait_next_half];

  assign wait_take    = bypass_take || wait_read_go;
  assign wait_reserve = wait_valid && !squash && credit_free && !(wait_take && wait_delivered)
                        && !(wait_credit && !wait_take);

  // SCHEDULE
  // Fetch lookups come first, then refill writes, then prefetch lookups.
  // A refill that has waited too long goes ahead of everything except the
  // first lookup after a redirect and a second half begun before it waited.
  // The refill reads the fill buffer in any cycle in which no fill-buffer
  // hit, second half or waiting fetch reads it, a bank lookup's cycle too,
  // and keeps the half until the banks are free. A fetch's read of the row
  // that the refill needs next is the refill's read as well, since the rows
  // of a complete entry no longer change.
  logic fetch_go;
  logic fetch_blocked;
  logic fetch_fill_read;
  logic refill_read_want;
  logic refill_read_own;
  logic refill_read_share;
  logic refill_half;
  logic prefetch_go;

  assign fetch_blocked   = inval_now
                           || (!redirect_now && (wait_valid || merge_demand_held || replay || second_candidate));
  assign fetch_go        = fetch_valid && credit_free && !fetch_blocked && (fetch_first || !refill_priority);
  assign fetch_fill_read = fetch_go && fill_hit;
  assign second_go       = second_candidate && credit_free && !fetch_go && (second_row_early || !refill_priority);

  assign refill_write_go   = refill_active && refill_read_done && !fetch_go && !inval_now && !mask_change;
  assign refill_half       = refill_write_go && !refill_phase ? 1'b1 : refill_phase;
  assign refill_read_want  = refill_active && !inval_now && !mask_change
                             && (refill_write_go ? !refill_phase : !refill_read_done);
  assign refill_read_own   = refill_read_want && !fetch_fill_read && !second_go && !wait_read_go;
  assign refill_read_share = refill_read_want && fill_read_enable && fill_read_row == {refill_entry, refill_half};
  assign refill_read_go    = refill_read_own || refill_read_share;

  assign prefetch_go = prefetch_valid && !fetch_go && !refill_write_go && !inval_now && !flush_now;

  assign fetch_issue    = fetch_go;
  assign prefetch_issue = prefetch_go;

  // MACRO CONTROL
  // Sector s of way w is data macro 4w+s; half h holds sectors 2h and 2h+1.
  always_comb begin
    if (fetch_go) begin
      bank_address = fetch_set;
    end else if (refill_write_go) begin
      bank_address = refill_set;
    end else begin
      bank_address = prefetch_set;
    end
    for (int w = 0; w < 4; w++) begin
      tag_write[w]  = refill_write_go && !refill_phase && refill_victim[w];
      tag_enable[w] = fetch_go || prefetch_go || tag_write[w];
      for (int s = 0; s < 4; s++) begin
        data_write[4*w+s]  = refill_write_go && refill_victim[w] && refill_phase == s[1];
        data_enable[4*w+s] = fetch_go || data_write[4*w+s];
      end
    end
  end

  always_comb begin
    fill_read_enable = fetch_fill_read || second_go || wait_read_go || refill_read_own;
    if (fetch_fill_read) begin
      fill_read_row = {fill_entry, fetch_sector[1]};
    end else if (second_go) begin
      fill_read_row = {second_row_entry, second_row_half};
    end else if (wait_read_go) begin
      fill_read_row = {wait_entry, wait_next_half};
    end else begin
      fill_read_row = {refill_entry, refill_half};
    end
  end

  // F2 REGISTERS
  logic f2_payload_load;
  logic f2_payload_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_fetch <= 1'b0;
      f2_prefetch  <= 1'b0;
      f2_read      <= 1'b0;
    end else begin
      lookup_fetch <= fetch_go;
      f2_prefetch  <= prefetch_go;
      f2_read      <= second_go || wait_read_go;
    end
  end

  assign f2_payload_load = fetch_go || prefetch_go || second_go || wait_read_go;

  ic_clock_gate u_f2_gate (
    .clk         (clk),
    .enable      (f2_payload_load),
    .test_enable (scan_en),
    .gated_clk   (f2_payload_clk)
  );

  logic [32:0] issue_tag;

  assign issue_tag = fetch_go ? fetch_tag : prefetch_tag;

  always_ff @(posedge f2_payload_clk) begin
    lookup_set      <= fetch_go ? fetch_set : prefetch_set;
    lookup_tag      <= issue_tag;
    lookup_parity   <= ^issue_tag;
    f2_sector       <= fetch_sector;
    f2_fill_hit     <= fill_hit;
    f2_fill_entry   <= fill_entry;
    f2_fill_corrupt <= fill_corrupt;
    f2_fill_early   <= !refill_priority;
    f2_read_half    <= second_go ? second_row_half : wait_next_half;
    f2_read_last    <= second_go || wait_delivered;
    f2_read_corrupt <= second_go ? second_row_corrupt : wait_corrupt;
  end

  assign fill_data_load = (lookup_fetch && f2_fill_hit) || f2_read;

  // SECOND AND WAIT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay         <= 1'b0;
      second_pending <= 1'b0;
      wait_valid     <= 1'b0;
      wait_delivered <= 1'b0;
      wait_credit    <= 1'b0;
      wait_read_last <= 1'b0;
    end else begin
      replay         <= lookup_miss;
      second_pending <= second_candidate && !second_go;
      wait_read_last <= wait_read_go;
      if (wait_start && !squash) begin
        wait_valid     <= 1'b1;
        wait_delivered <= 1'b0;
        wait_credit    <= 1'b1;
      end else begin
        wait_valid     <= wait_valid && !squash && !(wait_take && wait_delivered);
        wait_delivered <= wait_delivered || wait_take;
        wait_credit    <= (wait_credit && !wait_take && !squash) || wait_reserve;
      end
    end
  end

  logic wait_clk;
  logic second_load;
  logic second_clk;

  ic_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (wait_start),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_entry <= wait_start_entry;
    wait_half  <= wait_start_half;
  end

  assign second_load = second_candidate && !second_go && !second_pending;

  ic_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_pending_entry   <= second_row_entry;
    second_pending_half    <= second_row_half;
    second_pending_corrupt <= second_row_corrupt;
    second_pending_early   <= second_row_early;
  end

  assign second_valid = second_new || second_pending;
  assign second_entry = second_row_entry;

  // F3 REGISTERS
  // At most one transfer reaches F3 in a cycle: a lookup result or fill read
  // from F2, or a grant beat taken by the waiting fetch.
  logic       f3_next_valid;
  logic       f3_next_half;
  logic       f3_next_last;
  logic       f3_next_corrupt;

  assign f3_next_valid = lookup_hit || lookup_fill || read_live || bypass_take;

  always_comb begin
    if (lookup_fill) begin
      f3_next_half    = f2_sector[1];
      f3_next_last    = 1'b0;
      f3_next_corrupt = f2_fill_corrupt;
    end else if (read_live) begin
      f3_next_half    = f2_read_half;
      f3_next_last    = f2_read_last;
      f3_next_corrupt = f2_read_corrupt;
    end else begin
      f3_next_half    = wait_next_half;
      f3_next_last    = wait_delivered;
      f3_next_corrupt = wait_corrupt || beat_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f3_valid   <= 1'b0;
      f3_bank    <= 1'b0;
      f3_fill    <= 1'b0;
      f3_grant   <= 1'b0;
      f3_half    <= 1'b0;
      f3_last    <= 1'b0;
      f3_corrupt <= 1'b0;
    end else begin
      f3_valid   <= f3_next_valid;
      f3_bank    <= lookup_hit;
      f3_fill    <= lookup_fill || read_live;
      f3_grant   <= bypass_take;
      f3_half    <= f3_next_half;
      f3_last    <= lookup_hit || f3_next_last;
      f3_corrupt <= !lookup_hit && f3_next_corrupt;
    end
  end

  assign out_load         = f3_valid && !squash;
  assign out_bank         = f3_bank;
  assign out_fill         = f3_fill;
  assign out_grant        = f3_grant;
  assign out_last         = f3_last;
  assign out_corrupt      = f3_corrupt;
  assign out_sector_valid = f3_bank ? 4'b1111 : (f3_half ? 4'b1100 : 4'b0011);

  // CREDITS
  // Every lookup reserves a credit in F1 and every squashed holder returns
  // it in the cycle of the squash.
  logic [CREDIT_WIDTH-1:0] credit_taken;
  logic [CREDIT_WIDTH-1:0] credit_returned;

  assign credit_taken    = CREDIT_WIDTH'(fetch_go || second_go || wait_reserve);
  assign credit_returned = CREDIT_WIDTH'(fq_credit_seen)
                           + CREDIT_WIDTH'(lookup_fetch && squash_lookup)
                           + CREDIT_WIDTH'(f2_read && squash)
                           + CREDIT_WIDTH'(f3_valid && squash)
                           + CREDIT_WIDTH'(merge_demand_squash)
                           + CREDIT_WIDTH'(wait_valid && wait_credit && squash);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(FQ_CREDITS);
    end else begin
      credits <= credits - credit_taken + credit_returned;
    end
  end

  // CHECKS
  one_transfer_per_cycle: assert property (
    @(posedge clk) disable iff (!rst_n)
    32'(lookup_hit) + 32'(lookup_fill) + 32'(read_live) + 32'(bypass_take) <= 1);

  credits_within_limit: assert property (
    @(posedge clk) disable iff (!rst_n) credits <= CREDIT_WIDTH'(FQ_CREDITS));

  // The line state reads the valid bits of a granted lookup in F1 without
  // the refill writes and the invalidate of that cycle.
  lookup_grant_alone: assert property (
    @(posedge clk) disable iff (!rst_n) !((fetch_go || prefetch_go) && (refill_write_go || inval_now)));

  one_waiting_fetch: assert property (
    @(posedge clk) disable iff (!rst_n) !(wait_start && wait_valid));

endmodule
