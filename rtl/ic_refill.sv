// Refill of one complete miss entry into a victim way by two bank writes.
module ic_refill #(
  parameter int MISS_ENTRIES = 16,
  parameter int REFILL_WAIT  = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // CONTROL
  input  logic                    inval_now,
  input  logic                    mask_change,
  input  logic [3:0]              way_enable,

  // MISS ENTRIES
  input  logic [MISS_ENTRIES-1:0] pending,
  output logic [4:0]              entry,
  input  logic [7:0]              entry_set,
  input  logic [32:0]             entry_tag,
  input  logic                    entry_ok,
  output logic                    written,

  // FILL BUFFER AND BANK WRITE DATA
  input  logic [255:0]            fill_read_data,
  output logic [255:0]            write_data,

  // LINE STATE
  input  logic [3:0]              valid_row,
  input  logic [2:0]              plru,
  output logic                    clear_valid,
  output logic                    fill_valid,

  // SCHEDULE
  input  logic                    write_go,
  input  logic                    read_go,
  output logic                    active,
  output logic                    phase,
  output logic                    read_done,
  output logic                    priority_now,
  output logic [7:0]              set,
  output logic [33:0]             tag_word,
  output logic [3:0]              victim
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] LOAD   = 2'd1;
  localparam logic [1:0] CHOOSE = 2'd2;
  localparam logic [1:0] WRITE  = 2'd3;

  localparam int WAIT_WIDTH = $clog2(REFILL_WAIT + 1);

  logic [1:0]            state;
  logic [WAIT_WIDTH-1:0] waited;
  logic [32:0]           tag;
  logic                  abort;
  logic                  done;
  logic                  read_last;     // half read last cycle, on the read port now
  logic                  holding;       // half kept in held_data, not yet written
  logic [255:0]          held_data;
  logic [4:0]            first_pending;
  logic [4:0]            start;         // entry after the last one written

  // ORDER
  // Entries are taken in turn: the first pending entry at or above start,
  // else the lowest pending entry. start moves past each entry written, so
  // a complete entry waits for at most MISS_ENTRIES - 1 other refills. A
  // refill sent back to Take leaves start where it is.
  logic [4:0] first_ahead;
  logic       any_ahead;

  always_comb begin
    first_pending = '0;
    first_ahead   = '0;
    any_ahead     = 1'b0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (pending[e]) begin
        first_pending = 5'(e);
      end
      if (pending[e] && 5'(e) >= start) begin
        first_ahead = 5'(e);
        any_ahead   = 1'b1;
      end
    end
  end

  // VICTIM
  // The lowest invalid enabled way, else the tree victim with every
  // disabled subtree skipped.
  logic [3:0] invalid_way;
  logic [3:0] choice;
  logic       right;
  logic       left_way;
  logic       right_way;

  assign invalid_way = ~valid_row & way_enable;
  assign right       = (plru[0] && (way_enable[2] || way_enable[3])) || !(way_enable[0] || way_enable[1]);
  assign left_way    = (plru[1] && way_enable[1]) || !way_enable[0];
  assign right_way   = (plru[2] && way_enable[3]) || !way_enable[2];

  always_comb begin
    if (invalid_way[0]) begin
      choice = 4'b0001;
    end else if (invalid_way[1]) begin
      choice = 4'b0010;
    end else if (invalid_way[2]) begin
      choice = 4'b0100;
    end else if (invalid_way[3]) begin
      choice = 4'b1000;
    end else if (right) begin
      choice = right_way ? 4'b1000 : 4'b0100;
    end else begin
      choice = left_way ? 4'b0010 : 4'b0001;
    end
  end

  // SEQUENCE
  // A mask change or an invalidate sends the refill back to the start, and
  // an entry that was discarded meanwhile is dropped.
  assign abort        = state != IDLE && (inval_now || mask_change || !entry_ok);
  assign active       = state == WRITE && entry_ok;
  assign done         = active && write_go && phase;
  assign written      = done;
  assign clear_valid  = active && write_go && !phase;
  assign fill_valid   = done;
  assign priority_now = active && waited == WAIT_WIDTH'(REFILL_WAIT);
  assign tag_word     = {^tag, tag};
  assign read_done    = read_last || holding;

  logic                  restart;
  logic [WAIT_WIDTH-1:0] waited_step;

  assign restart     = state == IDLE || abort || done;
  assign waited_step = WAIT_WIDTH'(waited != WAIT_WIDTH'(REFILL_WAIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      phase     <= 1'b0;
      read_last <= 1'b0;
      holding   <= 1'b0;
      waited    <= '0;
    end else begin
      read_last <= read_go && !abort;
      holding   <= active && !abort && read_done && !write_go;
      phase     <= active && (phase || write_go) && !done;
      waited    <= restart ? '0 : waited + waited_step;
      if (abort || done) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE:    state <= pending != '0 ? LOAD : IDLE;
          LOAD:    state <= CHOOSE;
          CHOOSE:  state <= WRITE;
          default: state <= WRITE;
        endcase
      end
    end
  end

  // ENTRY, LINE AND VICTIM REGISTERS
  logic entry_clk;
  logic line_clk;
  logic victim_clk;
  logic entry_load;
  logic line_load;
  logic victim_load;

  assign entry_load  = state == IDLE;
  assign line_load   = state == LOAD;
  assign victim_load = state == CHOOSE;

  ic_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  ic_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  ic_clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (victim_load),
    .test_enable (scan_en),
    .gated_clk   (victim_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= any_ahead ? first_ahead : first_pending;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= '0;
    end else if (done) begin
      start <= entry == 5'(MISS_ENTRIES - 1) ? '0 : entry + 5'd1;
    end
  end

  always_ff @(posedge line_clk) begin
    set <= entry_set;
    tag <= entry_tag;
  end

  always_ff @(posedge victim_clk) begin
    victim <= choice;
  end

  // HELD HALF
  // A write that loses the banks keeps the half it read, so the next free
  // bank cycle writes it without a second read. Otherwise redirects two
  // cycles apart land on every write cycle and the line is never written.
  logic hold_load;
  logic hold_clk;

  assign hold_load = read_last && !write_go;

  ic_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_data <= fill_read_data;
  end

  assign write_data = holding ? held_data : fill_read_data;

  // CHECKS
  // The schedule reads again while a half is held only beside the write of
  // that half, so the held register is never overwritten before it is used.
  no_read_while_holding: assert property (
    @(posedge clk) disable iff (!rst_n) !(holding && read_go && !write_go));

  one_half_in_flight: assert property (
    @(posedge clk) disable iff (!rst_n) !(holding && read_last));

endmodule
