package ic_tb_pkg;

  // FIXED SIZES
  localparam int FQ_CREDITS     = 8;
  localparam int DEMAND_ENTRIES = 4;
  localparam int LATENCY_BOUND  = 5;
  localparam int REFILL_WAIT    = 8;
  localparam int MAX_ERRORS     = 30;

  // A reset pin change reaches the logic at the third rising edge of its clock after it, or the
  // fourth when the first synchronizer stage resolves late. Reset values, and any output at all
  // after power-up, are judged only once this many edges have passed.
  localparam int RESET_EDGES = 4;

  // Settings land in the core a few ring cycles after the write packet has returned.
  localparam int SETTINGS_SETTLE_RING = 8;

  typedef logic [38:0] line_t;

  typedef enum int {
    EXPECT_ANY,
    EXPECT_HIT,
    EXPECT_MISS
  } expect_t;

  typedef enum int {
    FAULT_NONE,
    FAULT_FLAG_FIRST,
    FAULT_FLAG_SECOND,
    FAULT_FLAG_BOTH,
    FAULT_DOUBLE_FIRST,
    FAULT_DOUBLE_SECOND,
    FAULT_WIDE_FIRST,
    FAULT_WIDE_SECOND
  } fault_t;

  localparam int FAULT_KINDS = 8;

  // RING REGISTERS
  localparam logic [7:0] REG_CONTROL       = 8'h00;
  localparam logic [7:0] REG_PF_LIMIT      = 8'h01;
  localparam logic [7:0] REG_WAY_EN        = 8'h02;
  localparam logic [7:0] REG_CORRECTED     = 8'h10;
  localparam logic [7:0] REG_UNCORRECTABLE = 8'h12;
  localparam logic [7:0] REG_CORRUPT       = 8'h14;
  localparam logic [7:0] REG_TAG_PARITY    = 8'h16;
  localparam logic [7:0] REG_STRAY         = 8'h18;

  // Pins of one core cycle, sampled at the falling edge: outputs as the DUT drives them in this
  // cycle, reset pins as the bench drives them.
  typedef struct {
    longint         cycle;
    bit             rst_n;
    longint         rst_n_edges;     // rising edges of clk since rst_n last changed
    bit             ring_rst_n;
    bit             bp_req_ready;
    bit             bp_inval_busy;
    bit             pf_req_ready;
    bit             fq_valid;
    logic [511:0]   fq_data;
    logic [3:0]     fq_sector_valid;
    bit             fq_last;
    bit             fq_corrupt;
    bit             l2_a_valid;
    logic [44:0]    l2_a_address;
    logic [4:0]     l2_a_source;
    bit             l2_d_ready;
  } core_pins_t;

  // Inputs the bench drives in one core cycle. Each component fills its own fields in its
  // step function, which returns them through this argument.
  typedef struct {
    bit           bp_req_valid;
    logic [7:0]   bp_req_set;
    logic [32:0]  bp_req_tag;
    logic [1:0]   bp_req_sector;
    bit           bp_redirect;
    bit           bp_flush;
    bit           bp_inval;
    bit           pf_req_valid;
    logic [7:0]   pf_req_set;
    logic [32:0]  pf_req_tag;
    bit           fq_credit;
    bit           l2_a_ready;
    bit           l2_d_valid;
    logic [255:0] l2_d_data;
    logic [31:0]  l2_d_ecc;
    logic [4:0]   l2_d_source;
    bit           l2_d_corrupt;
  } core_drive_t;

  typedef struct {
    bit         frame;
    logic [7:0] data;
  } ring_drive_t;

  typedef struct {
    longint      cycle;
    bit          ring_rst_n;
    longint      ring_rst_n_edges;  // rising edges of ring_clk since ring_rst_n last changed
    logic [7:0]  ring_out_data;
    bit          ring_out_frame;
  } ring_pins_t;

  typedef struct {
    logic [7:0]  set;
    logic [32:0] tag;
    logic [1:0]  sector;
    bit          redirect;
    expect_t     expectation;
    int          ticket;
  } fetch_command_t;

  typedef struct {
    logic [7:0]  set;
    logic [32:0] tag;
    int          ticket;
  } prefetch_command_t;

  // ERROR LOG
  int     error_count;
  string  test_name = "setup";
  longint core_cycle;

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR [%s] cycle %0d: %s", test_name, core_cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%s] cycle %0d: %s", test_name, core_cycle, message);
  endfunction

  // ADDRESSES
  function automatic line_t line_of(logic [32:0] tag, logic [7:0] set);
    return {tag, set[5:0]};
  endfunction

  function automatic logic [44:0] l2_address(logic [32:0] tag, logic [7:0] set, logic [1:0] sector);
    return {tag, set[5:0], sector, 4'b0000};
  endfunction

  function automatic logic [3:0] half_mask(bit half);
    return half ? 4'b1100 : 4'b0011;
  endfunction

  // HASHING
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] mixed;
    mixed = value + 64'h9e37_79b9_7f4a_7c15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
    return mixed ^ (mixed >> 31);
  endfunction

  // SEC-DED (72,64)
  function automatic int data_position(int bit_index);
    int position;
    int count;
    position = 3;
    count = 0;
    forever begin
      if ((position & (position - 1)) != 0) begin
        if (count == bit_index) begin
          return position;
        end
        count++;
      end
      position++;
    end
  endfunction

  function automatic logic [7:0] secded_check(logic [63:0] data);
    logic [7:0] check;
    int position;
    check = '0;
    position = 3;
    for (int i = 0; i < 64; i++) begin
      while ((position & (position - 1)) == 0) begin
        position++;
      end
      for (int k = 0; k < 7; k++) begin
        if (position[k]) begin
          check[k] ^= data[i];
        end
      end
      position++;
    end
    check[7] = ^{data, check[6:0]};
    return check;
  endfunction

  function automatic logic [31:0] beat_check(logic [255:0] data);
    logic [31:0] check;
    for (int word = 0; word < 4; word++) begin
      check[8*word +: 8] = secded_check(data[64*word +: 64]);
    end
    return check;
  endfunction

endpackage
