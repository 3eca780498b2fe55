// =============================================================================
// unit_readout_tb.sv    Readout sequence and requests against the buffer map
// =============================================================================

`timescale 1ns/1ps

module unit_readout_tb;
  import dsf_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam realtime PERIOD_NS   = 10.0;
  localparam int      ROWS        = 48;
  localparam int      COLUMNS     = 58;
  localparam int      SET_WORDS   = ROWS * COLUMNS;     // 2,784 reads a set
  localparam int      SET_CYCLES  = 11520;
  localparam int      FILL_CYCLES = 9000;               // fill time of a set, faster than readout
  localparam int      WATCHDOG    = 200000;

  string case_name;
  int    seed;

  // ===========================================================================
  // Sequencer and read scheduler
  // ===========================================================================

  logic        clk          = 1'b0;
  logic        rst_n        = 1'b0;
  logic        start_pulse  = 1'b0;
  logic [15:0] run_sets     = '0;
  logic        set_complete = 1'b0;
  wire         run_active;
  wire         sent_toggle;
  wire         underrun_toggle;
  wire  [5:0]  slot_count;
  wire         fill_allow;
  wire         fill_half;
  read_state_t read_state;
  wire  [1:0]  read_row;
  wire  [5:0]  read_period;
  wire  [3:0]  read_set;
  wire         read_continue;
  wire         request_valid;
  wire  [2:0]  request_bank;
  wire  [9:0]  request_address;
  wire  [3:0]  request_track;
  wire         track_row;
  wire         track_data;
  wire         word_start;
  wire         byte_start;
  wire         byte_middle;
  wire         set_start;

  seq_ctrl u_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .hard_rst_n      (rst_n),
    .start_pulse     (start_pulse),
    .run_sets        (run_sets),
    .run_active      (run_active),
    .sent_toggle     (sent_toggle),
    .underrun_toggle (underrun_toggle),
    .slot_count      (slot_count),
    .set_complete    (set_complete),
    .fill_allow      (fill_allow),
    .fill_half       (fill_half),
    .read_state      (read_state),
    .read_row        (read_row),
    .read_period     (read_period),
    .read_set        (read_set),
    .read_continue   (read_continue)
  );

  rd_sched u_rd_sched (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_count      (slot_count),
    .read_state      (read_state),
    .read_row        (read_row),
    .read_period     (read_period),
    .read_set        (read_set),
    .read_continue   (read_continue),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_address (request_address),
    .request_track   (request_track),
    .track_row       (track_row),
    .track_data      (track_data),
    .word_start      (word_start),
    .byte_start      (byte_start),
    .byte_middle     (byte_middle),
    .set_start       (set_start)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ===========================================================================
  // Failures
  // ===========================================================================

  int failures = 0;
  int checks   = 0;

  function automatic void check(bit ok, string message);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 12)
        $display("ERROR %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // ===========================================================================
  // Fill side
  // ===========================================================================

  // A set completes after FILL_CYCLES cycles in which fill_allow is high.
  // The pause holds the fill of one set for a number of cycles.
  int pause_set    = -1;
  int pause_cycles = 0;
  int sets_filled  = 0;

  initial begin
    int progress;
    int paused;

    progress = 0;
    paused   = 0;
    forever begin
      @(posedge clk);
      #(PERIOD_NS / 10.0);
      set_complete = 1'b0;
      if (rst_n && fill_allow) begin
        if (sets_filled == pause_set && progress == FILL_CYCLES / 2 && paused < pause_cycles)
          paused++;
        else
          progress++;
        if (progress == FILL_CYCLES) begin
          set_complete = 1'b1;
          sets_filled++;
          progress = 0;
          paused   = 0;
        end
      end
    end
  end

  // ===========================================================================
  // Requests against the buffer map
  // ===========================================================================

  // Word (r, c) of the set in half s lies in bank (r+c) mod 8 at address
  // {s, r, c[5:3]} (mallee-DSF specification, section 4), and row r of set n
  // goes to track (r+n) mod 16. A request belongs to the oldest set whose
  // reads are not all in, or to the one after it, by the half it names.
  bit sets_requested [int][int];   // set, then row * COLUMNS + column
  int sets_started   = 0;
  int sets_complete  = 0;

  always @(posedge clk) begin
    int row;
    int column;
    int half;
    int set_number;
    int key;

    if (rst_n && request_valid === 1'b1) begin
      half       = int'(request_address[9]);
      row        = int'(request_address[8:3]);
      column     = 8 * int'(request_address[2:0]) + int'(3'(request_bank - 3'(row)));
      set_number = (sets_complete % 2 == half) ? sets_complete : sets_complete + 1;
      key        = row * COLUMNS + column;
      check(row < ROWS && column < COLUMNS,
            $sformatf("request of bank %0d address %h, row %0d column %0d, outside the set", request_bank,
                      request_address, row, column));
      check(int'(request_track) == (row + set_number) % 16,
            $sformatf("row %0d of set %0d requested for track %0d", row, set_number, request_track));
      check(!sets_requested[set_number].exists(key),
            $sformatf("row %0d column %0d of set %0d requested again", row, column, set_number));
      sets_requested[set_number][key] = 1'b1;
      if (set_number == sets_complete && sets_requested[set_number].size() == SET_WORDS)
        sets_complete++;
    end
    if (rst_n && set_start === 1'b1)
      sets_started++;
  end

  int underruns = 0;

  always @(underrun_toggle)
    if (rst_n)
      underruns++;

  // ===========================================================================
  // Cases
  // ===========================================================================

  task automatic pulse_start();
    @(negedge clk);
    start_pulse = 1'b1;
    @(negedge clk);
    start_pulse = 1'b0;
  endtask

  task automatic start_run(int sets);
    run_sets = 16'(sets);
    pulse_start();
  endtask

  task automatic wait_idle(int limit);
    int waited;

    waited = 0;
    @(posedge clk);
    while (run_active !== 1'b0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(run_active === 1'b0, "the run did not end");
    repeat (4 * SET_CYCLES / 8) @(posedge clk);
  endtask

  // Every set that went out was requested whole, and no other set at all
  task automatic final_check(int sets);
    check(sets_started == sets, $sformatf("%0d sets started, expected %0d", sets_started, sets));
    foreach (sets_requested[n])
      check(n < sets && sets_requested[n].size() == SET_WORDS,
            $sformatf("set %0d: %0d words requested, %0d sets went out", n, sets_requested[n].size(), sets));
    for (int n = 0; n < sets; n++)
      check(sets_requested.exists(n), $sformatf("set %0d went out with no request", n));
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "steady";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (20 + seed) @(negedge clk);

    case (case_name)
      "steady": begin
        // Three sets back to back, and the run ends after the third. A START
        // pulse in mid-run is ignored (mallee-DSF interface, section 5.3),
        // although the ring slave already refuses START during a run.
        start_run(3);
        while (sets_started < 2)
          @(posedge clk);
        repeat (seed * 1000) @(posedge clk);
        pulse_start();
        wait_idle(6 * SET_CYCLES);
        final_check(3);
        check(underruns == 0, $sformatf("%0d underruns in a steady run", underruns));
      end
      "underrun": begin
        // Set 1 completes after set 0 has gone out, so readout leaves an
        // underrun and starts again with a lead-in
        pause_set    = 1;
        pause_cycles = SET_CYCLES;
        start_run(4);
        wait_idle(8 * SET_CYCLES);
        final_check(4);
        check(underruns == 1, $sformatf("%0d underruns, expected 1", underruns));
      end
      "ends": begin
        // A run of one set, then a run of two whose set 1 is late, each
        // counting its sets from 0
        start_run(1);
        wait_idle(4 * SET_CYCLES);
        final_check(1);
        sets_requested.delete();
        sets_started  = 0;
        sets_complete = 0;
        sets_filled   = 0;
        pause_set     = 1;
        pause_cycles  = SET_CYCLES;
        start_run(2);
        wait_idle(6 * SET_CYCLES);
        final_check(2);
        check(underruns == 1, $sformatf("%0d underruns over both runs, expected 1", underruns));
      end
      default: begin
        check(1'b0, $sformatf("unknown case %s", case_name));
      end
    endcase

    $display("NOTE case %s: %0d sets started, %0d sets requested whole, %0d underruns, %0d checks", case_name,
             sets_started, sets_complete, underruns, checks);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d of %0d checks failed", failures, checks);
    $finish;
  end

  initial begin
    #(WATCHDOG * PERIOD_NS);
    check(1'b0, "watchdog");
    $display("BENCH FAIL: watchdog after %0d cycles", WATCHDOG);
    $finish;
  end

endmodule
