`timescale 1ns/1ps
module kielce_ic_xprop_tb;

  // CLOCKS
  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam int  RESET_RING_CYCLES = 30;
  localparam real BENCH_LIMIT_NS = 20000.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD / 2) clk = !clk;

  // The ring clock is unrelated to the core clock, so its edges start off the core grid.
  initial begin
    #3.3;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // PORTS
  logic         rst_n;
  logic         ring_rst_n;
  logic         bp_req_valid;
  logic         bp_req_ready;
  logic [7:0]   bp_req_set;
  logic [32:0]  bp_req_tag;
  logic [1:0]   bp_req_sector;
  logic         bp_redirect;
  logic         bp_flush;
  logic         bp_inval;
  logic         bp_inval_busy;
  logic         pf_req_valid;
  logic         pf_req_ready;
  logic [7:0]   pf_req_set;
  logic [32:0]  pf_req_tag;
  logic         fq_valid;
  logic [511:0] fq_data;
  logic [3:0]   fq_sector_valid;
  logic         fq_last;
  logic         fq_corrupt;
  logic         fq_credit;
  logic         l2_a_valid;
  logic         l2_a_ready;
  logic [44:0]  l2_a_address;
  logic [4:0]   l2_a_source;
  logic         l2_d_valid;
  logic         l2_d_ready;
  logic [255:0] l2_d_data;
  logic [31:0]  l2_d_ecc;
  logic [4:0]   l2_d_source;
  logic         l2_d_corrupt;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  kielce_ic u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .bp_req_valid    (bp_req_valid),
    .bp_req_ready    (bp_req_ready),
    .bp_req_set      (bp_req_set),
    .bp_req_tag      (bp_req_tag),
    .bp_req_sector   (bp_req_sector),
    .bp_redirect     (bp_redirect),
    .bp_flush        (bp_flush),
    .bp_inval        (bp_inval),
    .bp_inval_busy   (bp_inval_busy),
    .pf_req_valid    (pf_req_valid),
    .pf_req_ready    (pf_req_ready),
    .pf_req_set      (pf_req_set),
    .pf_req_tag      (pf_req_tag),
    .fq_valid        (fq_valid),
    .fq_data         (fq_data),
    .fq_sector_valid (fq_sector_valid),
    .fq_last         (fq_last),
    .fq_corrupt      (fq_corrupt),
    .fq_credit       (fq_credit),
    .l2_a_valid      (l2_a_valid),
    .l2_a_ready      (l2_a_ready),
    .l2_a_address    (l2_a_address),
    .l2_a_source     (l2_a_source),
    .l2_d_valid      (l2_d_valid),
    .l2_d_ready      (l2_d_ready),
    .l2_d_data       (l2_d_data),
    .l2_d_ecc        (l2_d_ecc),
    .l2_d_source     (l2_d_source),
    .l2_d_corrupt    (l2_d_corrupt),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // INPUT LEVELS
  task automatic drive_unknown();
    bp_req_valid  = 'x;
    bp_req_set    = 'x;
    bp_req_tag    = 'x;
    bp_req_sector = 'x;
    bp_redirect   = 'x;
    bp_flush      = 'x;
    bp_inval      = 'x;
    pf_req_valid  = 'x;
    pf_req_set    = 'x;
    pf_req_tag    = 'x;
    fq_credit     = 'x;
    l2_a_ready    = 'x;
    l2_d_valid    = 'x;
    l2_d_data     = 'x;
    l2_d_ecc      = 'x;
    l2_d_source   = 'x;
    l2_d_corrupt  = 'x;
    ring_in_data  = 'x;
    ring_in_frame = 'x;
    scan_en       = 'x;
    scan_in       = 'x;
  endtask

  task automatic drive_core_unknown();
    bp_req_valid  = 'x;
    bp_req_set    = 'x;
    bp_req_tag    = 'x;
    bp_req_sector = 'x;
    bp_redirect   = 'x;
    bp_flush      = 'x;
    bp_inval      = 'x;
    pf_req_valid  = 'x;
    pf_req_set    = 'x;
    pf_req_tag    = 'x;
    fq_credit     = 'x;
    l2_a_ready    = 'x;
    l2_d_valid    = 'x;
    l2_d_data     = 'x;
    l2_d_ecc      = 'x;
    l2_d_source   = 'x;
    l2_d_corrupt  = 'x;
  endtask

  // The L2 side is always ready for a request, so l2_a_ready idles high.
  task automatic drive_idle();
    bp_req_valid  = 1'b0;
    bp_req_set    = '0;
    bp_req_tag    = '0;
    bp_req_sector = '0;
    bp_redirect   = 1'b0;
    bp_flush      = 1'b0;
    bp_inval      = 1'b0;
    pf_req_valid  = 1'b0;
    pf_req_set    = '0;
    pf_req_tag    = '0;
    fq_credit     = 1'b0;
    l2_a_ready    = 1'b1;
    l2_d_valid    = 1'b0;
    l2_d_data     = '0;
    l2_d_ecc      = '0;
    l2_d_source   = '0;
    l2_d_corrupt  = 1'b0;
    ring_in_data  = '0;
    ring_in_frame = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
  endtask

  // CYCLE COUNT AND ERRORS
  // Cycles count rising edges since the reset pin of that domain was released.
  bit core_released = 0;
  bit ring_released = 0;
  bit watching = 0;
  bit in_reset_check = 0;
  int core_cycle = 0;
  int ring_cycle = 0;
  int control_x = 0;
  int data_x = 0;
  int reset_value_errors = 0;
  int traffic_errors = 0;
  int reports = 0;

  always @(posedge clk) begin
    if (core_released) begin
      core_cycle = core_cycle + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_released) begin
      ring_cycle = ring_cycle + 1;
    end
  end

  function automatic string stamp();
    if (!core_released) begin
      return $sformatf("at %0.3f ns (before the core reset release, ring cycle %0d after release)", $realtime, ring_cycle);
    end
    return $sformatf("at %0.3f ns (core cycle %0d, ring cycle %0d after release)", $realtime, core_cycle, ring_cycle);
  endfunction

  function automatic void report(string message);
    reports = reports + 1;
    if (reports <= 80) begin
      $display("%s", message);
    end
  endfunction

  function automatic void traffic_error(string message);
    traffic_errors = traffic_errors + 1;
    report({"TRAFFIC ", message, " ", stamp()});
  endfunction

  // CONTROL OUTPUTS
  string control_name [11];
  int    control_count [11];
  int    control_first [11];
  int    control_last [11];

  initial begin
    control_name = '{"bp_req_ready", "bp_inval_busy", "pf_req_ready", "fq_valid", "fq_sector_valid", "fq_last",
                     "fq_corrupt", "l2_a_valid", "l2_d_ready", "ring_out_frame", "scan_out"};
  end

  function automatic void check_control(int index, logic [7:0] value);
    if ((^value) === 1'bx) begin
      control_x = control_x + 1;
      if (control_count[index] == 0) begin
        control_first[index] = core_cycle;
      end
      control_last[index] = core_cycle;
      control_count[index] = control_count[index] + 1;
      if (control_count[index] <= 3) begin
        report($sformatf("X control %s = %b %s", control_name[index], value, stamp()));
      end
    end
  endfunction

  function automatic void check_controls();
    check_control(0, {7'd0, bp_req_ready});
    check_control(1, {7'd0, bp_inval_busy});
    check_control(2, {7'd0, pf_req_ready});
    check_control(3, {7'd0, fq_valid});
    check_control(4, {4'd0, fq_sector_valid});
    check_control(5, {7'd0, fq_last});
    check_control(6, {7'd0, fq_corrupt});
    check_control(7, {7'd0, l2_a_valid});
    check_control(8, {7'd0, l2_d_ready});
    check_control(9, {7'd0, ring_out_frame});
    check_control(10, scan_out);
  endfunction

  // Every change is checked, and both clocks' falling edges catch a level that is unknown from the start.
  always @(bp_req_ready or bp_inval_busy or pf_req_ready or fq_valid or fq_sector_valid or fq_last or fq_corrupt
           or l2_a_valid or l2_d_ready or ring_out_frame or scan_out) begin
    if (watching) begin
      check_controls();
    end
  end

  always @(negedge clk) begin
    if (watching) begin
      check_controls();
    end
  end

  always @(negedge ring_clk) begin
    if (watching) begin
      check_controls();
    end
  end

  // DATA OUTPUTS
  function automatic string unknown_sectors(logic [511:0] data);
    string text;
    text = "";
    for (int sector = 0; sector < 4; sector++) begin
      if ((^data[128*sector +: 128]) === 1'bx) begin
        text = {text, $sformatf(" %0d", sector)};
      end
    end
    return text;
  endfunction

  always @(negedge clk) begin
    if (watching && fq_valid === 1'b1 && (^fq_data) === 1'bx) begin
      data_x = data_x + 1;
      report($sformatf("X data fq_data in sectors%s with fq_sector_valid %b %s", unknown_sectors(fq_data), fq_sector_valid, stamp()));
    end
    if (watching && l2_a_valid === 1'b1 && (^{l2_a_address, l2_a_source}) === 1'bx) begin
      data_x = data_x + 1;
      report($sformatf("X data l2_a_address %h l2_a_source %b %s", l2_a_address, l2_a_source, stamp()));
    end
  end

  // The node forwards every byte, so ring_out_data is checked on every ring cycle, not only with the frame.
  always @(negedge ring_clk) begin
    if (watching && (^ring_out_data) === 1'bx) begin
      data_x = data_x + 1;
      report($sformatf("X data ring_out_data = %b with ring_out_frame %b %s", ring_out_data, ring_out_frame, stamp()));
    end
  end

  // OUTPUTS IN RESET
  // No port accepts a transfer while its domain is in reset, and busy is high in core reset.
  function automatic void check_reset_value(string name, logic value, logic expected);
    if (value !== expected) begin
      reset_value_errors = reset_value_errors + 1;
      if (reset_value_errors <= 5) begin
        report($sformatf("RESET %s = %b in reset, expected %b, at %0.3f ns", name, value, expected, $realtime));
      end
    end
  endfunction

  function automatic void check_outputs_in_reset(bit ring_too);
    check_reset_value("bp_req_ready", bp_req_ready, 1'b0);
    check_reset_value("pf_req_ready", pf_req_ready, 1'b0);
    check_reset_value("bp_inval_busy", bp_inval_busy, 1'b1);
    check_reset_value("fq_valid", fq_valid, 1'b0);
    check_reset_value("l2_a_valid", l2_a_valid, 1'b0);
    check_reset_value("l2_d_ready", l2_d_ready, 1'b0);
    if (ring_too) begin
      check_reset_value("ring_out_frame", ring_out_frame, 1'b0);
    end
    if ((^{fq_sector_valid, fq_last, fq_corrupt, scan_out, ring_out_data}) === 1'bx) begin
      reset_value_errors = reset_value_errors + 1;
      if (reset_value_errors <= 5) begin
        report($sformatf("RESET unknown output in reset: fq_sector_valid %b fq_last %b fq_corrupt %b scan_out %b ring_out_data %b at %0.3f ns",
          fq_sector_valid, fq_last, fq_corrupt, scan_out, ring_out_data, $realtime));
      end
    end
  endfunction

  always @(negedge clk) begin
    if (in_reset_check) begin
      check_outputs_in_reset(1);
    end
  end

  // LINE DATA AND SEC-DED CHECK BITS
  localparam logic [7:0]  LINE_SET = 8'h5a;
  localparam logic [32:0] LINE_TAG = 33'h1_2345_6789;
  localparam logic [7:0]  OTHER_SET = 8'h21;
  localparam logic [32:0] OTHER_TAG = 33'h0_0bad_c0de;

  function automatic logic [511:0] line_data();
    logic [511:0] line;
    for (int word = 0; word < 8; word++) begin
      line[64*word +: 64] = {32'hc0de_0000 | 32'(word), LINE_TAG[31:0] ^ (32'h1111_1111 * 32'(word + 1))};
    end
    return line;
  endfunction

  // Data bit i sits at the i-th position from 3 that is not a power of two, and the
  // eighth check bit makes all 72 bits even.
  function automatic logic [7:0] word_check(logic [63:0] data);
    logic [7:0] check;
    int         position;
    check = '0;
    position = 3;
    for (int i = 0; i < 64; i++) begin
      while ((position & (position - 1)) == 0) begin
        position = position + 1;
      end
      for (int k = 0; k < 7; k++) begin
        if (position[k]) begin
          check[k] = check[k] ^ data[i];
        end
      end
      position = position + 1;
    end
    check[7] = ^{data, check[6:0]};
    return check;
  endfunction

  function automatic logic [31:0] beat_check(logic [255:0] data);
    logic [31:0] check;
    for (int word = 0; word < 4; word++) begin
      check[8*word +: 8] = word_check(data[64*word +: 64]);
    end
    return check;
  endfunction

  // FETCH QUEUE
  // Every transfer returns its credit in the next cycle.
  int           transfers = 0;
  logic [3:0]   seen_sector_valid [8];
  logic         seen_last [8];
  logic         seen_corrupt [8];
  logic [511:0] seen_data [8];
  bit           credit_return = 0;

  always @(posedge clk) begin
    if (watching && fq_valid === 1'b1) begin
      if (transfers < 8) begin
        seen_sector_valid[transfers] = fq_sector_valid;
        seen_last[transfers]         = fq_last;
        seen_corrupt[transfers]      = fq_corrupt;
        seen_data[transfers]         = fq_data;
      end
      transfers = transfers + 1;
    end
    if (credit_return) begin
      fq_credit <= #0.1 (fq_valid === 1'b1);
    end
  end

  task automatic expect_transfer(int index, logic [3:0] sector_valid, logic last);
    logic [511:0] line;
    logic [511:0] mask;
    line = line_data();
    for (int sector = 0; sector < 4; sector++) begin
      mask[128*sector +: 128] = {128{sector_valid[sector]}};
    end
    if (seen_sector_valid[index] !== sector_valid || seen_last[index] !== last || seen_corrupt[index] !== 1'b0) begin
      traffic_error($sformatf("transfer %0d: sector_valid %b last %b corrupt %b, expected %b %b 0", index,
        seen_sector_valid[index], seen_last[index], seen_corrupt[index], sector_valid, last));
    end else if ((seen_data[index] & mask) !== (line & mask)) begin
      traffic_error($sformatf("transfer %0d: data of the valid sectors differs from the line", index));
    end
  endtask

  // L2 A CHANNEL
  int          requests = 0;
  logic [44:0] request_address;
  logic [4:0]  request_source;
  logic [4:0]  last_source;

  always @(posedge clk) begin
    if (watching && l2_a_valid === 1'b1 && l2_a_ready === 1'b1) begin
      if (requests == 0) begin
        request_address = l2_a_address;
        request_source  = l2_a_source;
      end
      last_source = l2_a_source;
      requests = requests + 1;
    end
  end

  // TRAFFIC STEPS
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic fetch(logic [7:0] set, logic [32:0] tag, logic [1:0] sector, string what);
    int guard;
    bit accepted;
    bp_req_valid  = 1'b1;
    bp_req_set    = set;
    bp_req_tag    = tag;
    bp_req_sector = sector;
    guard = 0;
    accepted = 0;
    while (!accepted && guard < 200) begin
      @(posedge clk);
      accepted = (bp_req_ready === 1'b1);
      guard = guard + 1;
    end
    #0.1;
    bp_req_valid  = 1'b0;
    bp_req_set    = '0;
    bp_req_tag    = '0;
    bp_req_sector = '0;
    if (!accepted) begin
      traffic_error({what, " not accepted within 200 cycles"});
    end
  endtask

  task automatic prefetch(logic [7:0] set, logic [32:0] tag, string what);
    int guard;
    bit accepted;
    pf_req_valid = 1'b1;
    pf_req_set   = set;
    pf_req_tag   = tag;
    guard = 0;
    accepted = 0;
    while (!accepted && guard < 200) begin
      @(posedge clk);
      accepted = (pf_req_ready === 1'b1);
      guard = guard + 1;
    end
    #0.1;
    pf_req_valid = 1'b0;
    pf_req_set   = '0;
    pf_req_tag   = '0;
    if (!accepted) begin
      traffic_error({what, " not accepted within 200 cycles"});
    end
  endtask

  task automatic send_beat(logic half);
    int guard;
    bit taken;
    logic [511:0] line;
    line = line_data();
    l2_d_valid   = 1'b1;
    l2_d_data    = line[256*half +: 256];
    l2_d_ecc     = beat_check(line[256*half +: 256]);
    l2_d_source  = request_source;
    l2_d_corrupt = 1'b0;
    guard = 0;
    taken = 0;
    while (!taken && guard < 100) begin
      @(posedge clk);
      taken = (l2_d_ready === 1'b1);
      guard = guard + 1;
    end
    #0.1;
    l2_d_valid   = 1'b0;
    l2_d_data    = '0;
    l2_d_ecc     = '0;
    l2_d_source  = '0;
    if (!taken) begin
      traffic_error($sformatf("beat of half %0d not taken within 100 cycles", half));
    end
  endtask

  task automatic wait_transfers(int count, int limit, string what);
    int guard;
    guard = 0;
    while (transfers < count && guard < limit) begin
      @(posedge clk);
      guard = guard + 1;
    end
    #0.1;
    if (transfers < count) begin
      traffic_error($sformatf("%s: %0d transfers after %0d cycles, expected %0d", what, transfers, limit, count));
    end
  endtask

  // Reads at hop 0: CONTROL, then both bytes of the corrected-word counter. A byte
  // driven after ring edge p is on ring_out_data just before edge p+2.
  task automatic ring_reads();
    logic [7:0] packet [12];
    logic [7:0] expected [12];
    logic [7:0] reply [12];
    packet = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h10, 8'h00, 8'h00, 8'h00, 8'h11, 8'h00};
    expected = '{8'hff, 8'h80, 8'h00, 8'h03, 8'hff, 8'h80, 8'h10, 8'h00, 8'hff, 8'h80, 8'h11, 8'h00};
    for (int i = 0; i < 14; i++) begin
      @(posedge ring_clk);
      if (i >= 2) begin
        reply[i - 2] = ring_out_data;
      end
      #1.0;
      ring_in_data  = (i < 12) ? packet[i] : 8'd0;
      ring_in_frame = (i < 12) && (i % 4 == 0);
    end
    for (int i = 0; i < 12; i++) begin
      if (reply[i] !== expected[i]) begin
        traffic_error($sformatf("ring reply byte %0d = %h, expected %h", i, reply[i], expected[i]));
      end
    end
  endtask

  // Line A missed, granted critical half first, then hit
  task automatic miss_then_hit();
    int guard;
    fetch(LINE_SET, LINE_TAG, 2'd3, "first fetch");
    guard = 0;
    while (requests == 0 && guard < 100) begin
      @(posedge clk);
      guard = guard + 1;
    end
    #0.1;
    if (requests == 0) begin
      traffic_error("no L2 request for the missing line");
    end else if (request_address !== {LINE_TAG, LINE_SET[5:0], 2'd3, 4'd0}) begin
      traffic_error($sformatf("L2 address %h, expected %h", request_address, {LINE_TAG, LINE_SET[5:0], 2'd3, 4'd0}));
    end
    $display("L2 request %h source %0d %s", request_address, request_source, stamp());
    wait_core(3);
    send_beat(1'b1);
    send_beat(1'b0);
    wait_transfers(2, 100, "miss");
    $display("miss delivered in %0d transfers %s", transfers, stamp());
    wait_core(20);
    fetch(LINE_SET, LINE_TAG, 2'd0, "refetch");
    wait_transfers(3, 100, "refetch");
    $display("refetch delivered %s", stamp());
    if (transfers >= 3) begin
      expect_transfer(0, 4'b1100, 1'b0);
      expect_transfer(1, 4'b0011, 1'b1);
      expect_transfer(2, 4'b1111, 1'b1);
    end
    wait_core(60);
    if (transfers != 3) begin
      traffic_error($sformatf("%0d transfers in all, expected 3", transfers));
    end
    if (requests != 1) begin
      traffic_error($sformatf("%0d L2 requests in all, expected 1", requests));
    end
  endtask

  function automatic logic [511:0] other_line(logic [7:0] set);
    logic [511:0] line;
    for (int word = 0; word < 8; word++) begin
      line[64*word +: 64] = {24'hfeed_00, set, OTHER_TAG[31:0] ^ (32'h0101_0101 * 32'(word + 1))};
    end
    return line;
  endfunction

  // SEQUENCE
  // The script reads every register from the dump, at the core release and after the reset of one cycle.
  string dump_file;

  initial begin
    int           guard;
    logic [4:0]   refill_source;
    logic [4:0]   granted_source;
    logic [511:0] grant_line;
    if (!$value$plusargs("dump=%s", dump_file)) begin
      $display("no +dump=FILE given for the register values at the core release");
      $display("XPROP FAIL");
      $finish;
    end
    drive_unknown();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // both resets with both clocks running, inputs unknown
    repeat (5) @(posedge ring_clk);
    in_reset_check = 1;
    repeat (RESET_RING_CYCLES - 5) @(posedge ring_clk);
    #2.0;
    drive_idle();
    in_reset_check = 0;
    ring_rst_n = 1'b1;
    ring_released = 1;
    watching = 1;
    check_controls();
    $display("ring reset released at %0.3f ns, checking from here", $realtime);
    repeat (4) @(posedge clk);
    #0.1;
    $dumpfile(dump_file);
    $dumpvars(0, u_dut);
    rst_n = 1'b1;
    core_released = 1;
    credit_return = 1;
    $display("core reset released at %0.3f ns", $realtime);

    // settings arrive from the ring
    guard = 0;
    while (bp_req_ready !== 1'b1 && guard < 300) begin
      @(posedge clk);
      guard = guard + 1;
    end
    #0.1;
    if (bp_req_ready !== 1'b1) begin
      traffic_error("bp_req_ready not high within 300 cycles of the release");
    end
    $display("bp_req_ready high %s", stamp());

    fork
      ring_reads();
      miss_then_hit();
    join

    // CORE RESET OF ONE CYCLE IN MID-TRAFFIC
    // The pin is low across one rising edge, so the logic is in reset at the third edge alone.
    // Every register with a reset must take it there, whatever the traffic, while one without
    // reset loads its next state. At that edge hits of line A stream to the fetch queue, the
    // refill of a granted prefetch waits for bank cycles, the beats of a second one have just
    // arrived, two more prefetches wait behind a held A request, and the core inputs are unknown.
    prefetch(OTHER_SET, OTHER_TAG, "first granted prefetch");
    wait_core(10);
    refill_source = last_source;
    prefetch(OTHER_SET + 8'd1, OTHER_TAG, "second granted prefetch");
    wait_core(10);
    granted_source = last_source;
    if (requests != 3) begin
      traffic_error($sformatf("%0d L2 requests for the granted prefetches, expected 2", requests - 1));
    end
    l2_a_ready = 1'b0;
    prefetch(OTHER_SET + 8'd2, OTHER_TAG, "held prefetch");
    prefetch(OTHER_SET + 8'd3, OTHER_TAG, "queued prefetch");
    wait_core(10);
    if (l2_a_valid !== 1'b1) begin
      traffic_error("no prefetch held on the A pins before the core reset");
    end
    bp_req_valid  = 1'b1;
    bp_req_set    = LINE_SET;
    bp_req_tag    = LINE_TAG;
    bp_req_sector = 2'd0;
    wait_core(2);
    grant_line = other_line(OTHER_SET);
    l2_d_valid  = 1'b1;
    l2_d_source = refill_source;
    l2_d_data   = grant_line[255:0];
    l2_d_ecc    = beat_check(grant_line[255:0]);
    wait_core(1);
    l2_d_data   = grant_line[511:256];
    l2_d_ecc    = beat_check(grant_line[511:256]);
    wait_core(1);
    l2_d_valid  = 1'b0;
    wait_core(6);
    if (transfers <= 3) begin
      traffic_error("no hits streaming before the core reset");
    end

    // One corrected word in the first beat, and a corrected and an uncorrectable word in the second
    rst_n = 1'b0;
    grant_line = other_line(OTHER_SET + 8'd1);
    l2_d_valid  = 1'b1;
    l2_d_source = granted_source;
    l2_d_data   = grant_line[255:0] ^ 256'h1;
    l2_d_ecc    = beat_check(grant_line[255:0]);
    wait_core(1);
    rst_n = 1'b1;
    credit_return = 0;
    l2_d_data = grant_line[511:256] ^ {128'h0, 64'h3, 64'h1};
    l2_d_ecc  = beat_check(grant_line[511:256]);
    wait_core(1);
    drive_core_unknown();
    wait_core(1);
    drive_idle();
    @(negedge clk);
    $display("core reset of one cycle, logic in reset at the edge at %0.3f ns", $realtime - CORE_PERIOD / 2);
    check_outputs_in_reset(0);
    $dumpall;
    transfers = 0;
    requests = 0;
    credit_return = 1;

    // The reset emptied the cache, so line A misses again.
    miss_then_hit();

    // VERDICT
    $display("checked %0d core cycles and %0d ring cycles after release", core_cycle, ring_cycle);
    $display("unknown control outputs %0d, unknown data outputs %0d, wrong outputs in reset %0d, traffic errors %0d",
      control_x, data_x, reset_value_errors, traffic_errors);
    for (int index = 0; index < 11; index++) begin
      if (control_count[index] > 0) begin
        $display("%s unknown in %0d checks, core cycles %0d to %0d after release", control_name[index],
          control_count[index], control_first[index], control_last[index]);
      end
    end
    if (control_x == 0 && data_x == 0 && reset_value_errors == 0 && traffic_errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

  initial begin
    #(BENCH_LIMIT_NS);
    $display("bench time limit of %0.0f ns reached %s", BENCH_LIMIT_NS, stamp());
    $display("XPROP FAIL");
    $finish;
  end

endmodule
