`timescale 1ns/1ps
module ic_last_slot_tb;

  localparam int MISS_ENTRIES = 24;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        flush_now = 1'b0;
  logic        merge_load = 1'b0;
  logic        merge_load_demand = 1'b0;
  logic [32:0] merge_load_tag = '0;
  logic        beat_valid = 1'b0;
  logic [4:0]  beat_source = '0;
  logic        refill_written = 1'b0;
  logic [4:0]  refill_entry = '0;
  logic        l2_a_ready = 1'b0;
  logic        l2_a_valid;
  logic [4:0]  l2_a_source;
  logic [MISS_ENTRIES-1:0] refill_pending;
  bit          use_flush;
  bit          early_beat;
  int          cycle = 0;
  int          filled_at = -1;

  always #5 clk = !clk;

  ic_miss_unit #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .prefetch_enable     (1'b1),
    .prefetch_limit      (5'd31),
    .way_enable          (4'b1111),
    .redirect_now        (1'b0),
    .flush_now           (flush_now),
    .inval_now           (1'b0),
    .merge_load          (merge_load),
    .merge_load_demand   (merge_load_demand),
    .merge_load_set      (8'd0),
    .merge_load_tag      (merge_load_tag),
    .merge_load_sector   (2'd0),
    .merge_demand_held   (),
    .merge_demand_squash (),
    .wait_start          (),
    .wait_start_entry    (),
    .wait_start_half     (),
    .lookup_valid        (1'b0),
    .lookup_set          (8'd0),
    .lookup_tag          (33'd0),
    .fill_hit            (),
    .fill_entry          (),
    .fill_corrupt        (),
    .wait_valid          (1'b0),
    .wait_entry          (5'd0),
    .wait_received       (),
    .wait_corrupt        (),
    .second_valid        (1'b0),
    .second_entry        (5'd0),
    .beat_valid          (beat_valid),
    .beat_source         (beat_source),
    .beat_bad            (1'b0),
    .beat_stray          (),
    .beat_write          (),
    .beat_half           (),
    .refill_pending      (refill_pending),
    .refill_entry        (refill_entry),
    .refill_set          (),
    .refill_tag          (),
    .refill_entry_ok     (),
    .refill_written      (refill_written),
    .l2_a_valid          (l2_a_valid),
    .l2_a_ready          (l2_a_ready),
    .l2_a_address        (),
    .l2_a_source         (l2_a_source),
    .entries_live        (),
    .event_stray_beat    (),
    .event_corrupt_line  ()
  );

  // ENVIRONMENT RULES
  // The stimulus keeps both rules that the formal miters assume.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && beat_valid && l2_a_valid && beat_source == l2_a_source) begin
      $display("LAST SLOT FAIL: beat for source %0d while it waits on the A port, cycle %0d", beat_source, cycle);
      $finish;
    end
    if (rst_n && refill_written
        && !(dut.live[refill_entry] && dut.complete[refill_entry] && !dut.discard[refill_entry])) begin
      $display("LAST SLOT FAIL: refill_written names entry %0d, which is not complete, cycle %0d", refill_entry, cycle);
      $finish;
    end
    if (dut.u_demand_queue.slot_valid[MISS_ENTRIES-1] && filled_at < 0) begin
      filled_at = cycle;
    end
  end

  task automatic request(input bit demand, input int line);
    merge_load        <= 1'b1;
    merge_load_demand <= demand;
    merge_load_tag    <= 33'(line);
    @(posedge clk);
    merge_load <= 1'b0;
  endtask

  task automatic show(input string label);
    int waiting;
    int queued;
    waiting = 0;
    queued = 0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      waiting += dut.live[e] && !dut.issued[e];
    end
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      queued += dut.u_demand_queue.slot_valid[i];
    end
    $display("last_slot: %s at cycle %0d: %0d entries waiting, %0d demand slots valid, A valid %0b source %0d",
             label, cycle, waiting, queued, l2_a_valid, l2_a_source);
  endtask

  initial begin
    use_flush  = !$test$plusargs("no_flush");
    early_beat = $test$plusargs("early_beat");
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // FILL EVERY ENTRY
    // The L2 holds the A port, so the first demand request stays on it.
    for (int line = 0; line < 4; line++) request(1'b1, line);
    for (int line = 4; line < MISS_ENTRIES; line++) request(1'b0, line);
    for (int line = 4; line < MISS_ENTRIES; line++) request(1'b1, line);
    repeat (2) @(posedge clk);
    show("filled");
    if (early_beat) begin
      beat_valid  <= 1'b1;
      beat_source <= 5'd0;
      @(posedge clk);
      beat_valid <= 1'b0;
    end

    // EMPTY THE A REGISTER
    // While the flush is held nothing issues, so the accepted request leaves
    // the A register empty.
    flush_now  <= use_flush;
    l2_a_ready <= 1'b1;
    @(posedge clk);
    l2_a_ready <= 1'b0;
    @(posedge clk);
    show("accepted");

    // GRANT AND REFILL OF ENTRY 0
    beat_valid  <= 1'b1;
    beat_source <= 5'd0;
    repeat (2) @(posedge clk);
    beat_valid <= 1'b0;
    @(posedge clk);
    refill_entry   <= 5'd0;
    refill_written <= 1'b1;
    @(posedge clk);
    refill_written <= 1'b0;
    repeat (2) @(posedge clk);
    show("written");

    // ALLOCATE AGAIN
    request(1'b1, 100);
    repeat (3) @(posedge clk);
    show("again");

    if (filled_at >= 0) begin
      $display("LAST SLOT PASS: slot %0d of the demand queue valid at cycle %0d", MISS_ENTRIES - 1, filled_at);
    end else begin
      $display("LAST SLOT FAIL: slot %0d of the demand queue never valid", MISS_ENTRIES - 1);
    end
    $finish;
  end

endmodule
