// =============================================================================
// unit_seq_clear_tb.sv    Sequencer events against a soft reset whose clear
//                         reaches its registers one after another
// =============================================================================

`timescale 1ns/1ps

// A zero-delay simulation clears every register of the soft reset's domain at
// the same instant. Here the clear reaches some registers first, 0.5 ns before
// a rising clock edge, by a force to their reset value, and the rest 0.5 ns
// after the edge, when the bench takes rst_n low. So the edge between sees a
// partly cleared sequencer, as it can on the chip, where the clear travels
// the reset tree asynchronously to core_clk.
//
// Cases (+case=NAME):
//   sent      in the last period of a set, slot_count odd: slot_count[5:1]
//             cleared first, so the count reads 1 at the edge. The set was
//             cut before its last bit, so sent_toggle must not change.
//   underrun  at the step edge of a set's last bit cycle, its successor
//             ready: read_continue cleared first. The run was stopped by the
//             soft reset, so underrun_toggle must not change.
//   plain     the sent case with every register cleared at once: no event.
//   none      no soft reset: one sent event, after the set's last bit
//             cycle, and no underrun.
module unit_seq_clear_tb;
  import dsf_pkg::*;

  localparam realtime PERIOD_NS = 10.0;
  localparam int      WATCHDOG  = 40000;

  string case_name;
  int    checks   = 0;
  int    failures = 0;

  logic        clk          = 1'b0;
  logic        rst_n        = 1'b0;
  logic        hard_rst_n   = 1'b0;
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

  seq_ctrl u_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .hard_rst_n      (hard_rst_n),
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

  always #(PERIOD_NS / 2) clk = ~clk;

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition) begin
      failures++;
      $display("ERROR %0.3f ns %s", $realtime, text);
    end
  endfunction

  // Counts of toggle changes, and the time of the last sent change
  int      sent_changes     = 0;
  int      underrun_changes = 0;
  realtime sent_change_at   = -1.0;

  always @(sent_toggle) if ($realtime > 0.0 && !$isunknown(sent_toggle)) begin
    sent_changes++;
    sent_change_at = $realtime;
  end
  always @(underrun_toggle) if ($realtime > 0.0 && !$isunknown(underrun_toggle))
    underrun_changes++;

  task automatic complete_set();
    do
      @(negedge clk);
    while (fill_allow !== 1'b1);
    set_complete = 1'b1;
    @(negedge clk);
    set_complete = 1'b0;
  endtask

  // Waits for the last period of the set's last row at the given count,
  // and returns 0.5 ns before the next rising edge. At PERIOD_STEP_COUNT
  // that edge is the step edge, which begins the set's last bit cycle.
  task automatic last_period_at(int count);
    do
      @(negedge clk);
    while (!(read_state == READ_SEND && read_row == 2'd2 && read_period == LAST_PERIOD
             && slot_count == 6'(count)));
    #(PERIOD_NS / 2 - 0.5);
  endtask

  // The rest of the clear, 0.5 ns after the edge, then a soft reset of ten
  // cycles with the forces released, and 200 cycles after it
  task automatic clear_rest();
    @(posedge clk);
    #0.5;
    rst_n = 1'b0;
    #1.0;
    release u_seq.slot_count;
    release u_seq.read_continue;
    repeat (10) @(posedge clk);
    #2.0;
    rst_n = 1'b1;
    repeat (200) @(posedge clk);
  endtask

  int         sent_before;
  int         underrun_before;
  logic [5:0] count_now;
  realtime    step_edge;

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "sent";
    $display("unit_seq_clear_tb: case %s", case_name);

    #12.0;
    rst_n      = 1'b1;
    hard_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    sent_changes     = 0;
    underrun_changes = 0;

    // A run of one set (two in the underrun case, whose second set is ready
    // before the first ends)
    @(negedge clk);
    run_sets    = (case_name == "underrun") ? 16'd2 : 16'd1;
    start_pulse = 1'b1;
    @(negedge clk);
    start_pulse = 1'b0;
    complete_set();
    if (case_name == "underrun")
      complete_set();

    case (case_name)
      "sent", "plain": begin
        last_period_at(21);
        sent_before     = sent_changes;
        underrun_before = underrun_changes;
        if (case_name == "sent") begin
          count_now = slot_count;
          force u_seq.slot_count = {5'd0, count_now[0]};
        end
        clear_rest();
        check(sent_changes == sent_before,
              $sformatf("sent_toggle changed %0d times for a set cut before its last bit",
                        sent_changes - sent_before));
        check(underrun_changes == underrun_before, "underrun_toggle changed");
      end
      "underrun": begin
        last_period_at(PERIOD_STEP_COUNT);
        check(read_continue === 1'b1, "the second set is not ready at the end of the first");
        underrun_before = underrun_changes;
        force u_seq.read_continue = 1'b0;
        clear_rest();
        check(underrun_changes == underrun_before,
              $sformatf("underrun_toggle changed %0d times for a run that a soft reset stopped",
                        underrun_changes - underrun_before));
      end
      "none": begin
        last_period_at(PERIOD_STEP_COUNT);
        sent_before = sent_changes;
        @(posedge clk);
        step_edge = $realtime;
        repeat (4) @(posedge clk);
        check(sent_changes == sent_before + 1,
              $sformatf("sent_toggle changed %0d times at the end of the set", sent_changes - sent_before));
        check(sent_change_at == step_edge + PERIOD_NS,
              $sformatf("sent_toggle changed at %0.3f ns, not one cycle after the step edge at %0.3f ns",
                        sent_change_at, step_edge));
        repeat (200) @(posedge clk);
        check(underrun_changes == 0, "underrun_toggle changed in a run that ended");
        check(run_active === 1'b0, "the run of one set did not end");
      end
      default: begin
        check(1'b0, $sformatf("unknown case %s", case_name));
      end
    endcase

    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d of %0d checks failed", failures, checks);
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("BENCH FAIL: watchdog after %0d cycles", WATCHDOG);
    $finish;
  end

endmodule
