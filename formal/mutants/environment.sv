// Miss unit and refill as the top joins them, for the refill's promise to the miss unit.
module ic_refill_environment #(
  parameter int MISS_ENTRIES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         prefetch_enable,
  input  logic [4:0]   prefetch_limit,
  input  logic [3:0]   way_enable_setting,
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
  input  logic         l2_a_ready,
  input  logic [255:0] fill_read_data,
  input  logic [3:0]   valid_row,
  input  logic [2:0]   plru,
  input  logic         write_go,
  input  logic         read_go
);

  // WAY ENABLE MASK
  // As the line state holds it: the mask in force follows the setting one
  // cycle later, and a change is flagged in the cycle before it takes effect.
  logic [3:0] way_enable;
  logic       mask_change;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_enable <= 4'b1111;
    end else begin
      way_enable <= way_enable_setting;
    end
  end

  assign mask_change = way_enable != way_enable_setting;

  // JOINED UNITS
  logic [MISS_ENTRIES-1:0] refill_pending;
  logic [4:0]              refill_entry;
  logic [7:0]              refill_entry_set;
  logic [32:0]             refill_entry_tag;
  logic                    refill_entry_ok;
  logic                    refill_written;

  ic_miss_unit #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss_unit (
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
    .merge_demand_held   (),
    .merge_demand_squash (),
    .wait_start          (),
    .wait_start_entry    (),
    .wait_start_half     (),
    .lookup_valid        (lookup_valid),
    .lookup_set          (lookup_set),
    .lookup_tag          (lookup_tag),
    .fill_hit            (),
    .fill_entry          (),
    .fill_corrupt        (),
    .wait_valid          (wait_valid),
    .wait_entry          (wait_entry),
    .wait_received       (),
    .wait_corrupt        (),
    .second_valid        (second_valid),
    .second_entry        (second_entry),
    .beat_valid          (beat_valid),
    .beat_source         (beat_source),
    .beat_bad            (beat_bad),
    .beat_stray          (),
    .beat_write          (),
    .beat_half           (),
    .refill_pending      (refill_pending),
    .refill_entry        (refill_entry),
    .refill_set          (refill_entry_set),
    .refill_tag          (refill_entry_tag),
    .refill_entry_ok     (refill_entry_ok),
    .refill_written      (refill_written),
    .l2_a_valid          (),
    .l2_a_ready          (l2_a_ready),
    .l2_a_address        (),
    .l2_a_source         (),
    .entries_live        (),
    .event_stray_beat    (),
    .event_corrupt_line  ()
  );

  ic_refill #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_refill (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .inval_now      (inval_now),
    .mask_change    (mask_change),
    .way_enable     (way_enable),
    .pending        (refill_pending),
    .entry          (refill_entry),
    .entry_set      (refill_entry_set),
    .entry_tag      (refill_entry_tag),
    .entry_ok       (refill_entry_ok),
    .written        (refill_written),
    .fill_read_data (fill_read_data),
    .write_data     (),
    .valid_row      (valid_row),
    .plru           (plru),
    .clear_valid    (),
    .fill_valid     (),
    .write_go       (write_go),
    .read_go        (read_go),
    .active         (),
    .phase          (),
    .read_done      (),
    .priority_now   (),
    .set            (),
    .tag_word       (),
    .victim         ()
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

  // FUNCTIONAL MODE
  // In shift mode every clock gate is open and the chains move the flops,
  // which the RTL does not model.
  always_comb begin
    assume (!scan_en);
  end

  // WRITE OF A COMPLETE ENTRY
  // Checked from the first cycle after reset, as the miters assume it.
  always_comb begin
    if (!first_cycle && rst_n && refill_written) begin
      assert (u_miss_unit.live[refill_entry] && u_miss_unit.complete[refill_entry] && !u_miss_unit.discard[refill_entry]);
    end
  end

endmodule
