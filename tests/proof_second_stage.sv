// =============================================================================
// proof_second_stage.sv    rst_sync with second_stage never reset, against the RTL
// =============================================================================

// The core's hard reset synchronizer, the release's and a copy whose second
// register has lost its reset, each with the ring slave and seq_ctrl that it
// resets and their own core reset synchronizer, wired as in the core with
// test_mode at 0. The ring reset synchronizer is shared. The FIFO's and the
// outer encoder's signals, ring_in and both clocks are free. rst_n is free
// but for its minimum length. The copy is written by tests/run_proofs.py.
// With SELF_TEST defined the ring slave is release 2.2's, and the hard reset
// also clears the self-test sequencer's end-of-test report, so each side
// holds its own sequencer and clock gate. The bank fail flags are free.

module proof_second_stage
  import dsf_pkg::*;
(
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_in,
  input  logic        ovf_req,
  input  logic        fifo_empty,
`ifdef SELF_TEST
  input  logic [7:0]  bist_bank_fail,
`endif
  input  logic        set_complete
);

  // ===========================================================================
  // Reset length
  // ===========================================================================

  // The interface, section 6.1, holds rst_n low for at least eight ring_clk
  // cycles (320 ns) with all three input clocks running, which spans 32 or
  // more core_clk edges at either grade. The harness asks for two. The
  // register on rst_n's rising edge samples the count from before the edge.
  logic [1:0] reset_edges;
  logic       release_allowed;

  always_ff @(posedge core_clk or posedge rst_n) begin
    if (rst_n) begin
      reset_edges <= '0;
    end else if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_ff @(posedge rst_n) begin
    release_allowed <= (reset_edges == 2'd2);
  end

  always_comb
    assume (!rst_n || release_allowed);

  // ===========================================================================
  // Ring reset
  // ===========================================================================

  logic ring_rst_n;

  rst_sync u_rst_ring (
    .clk        (ring_clk),
    .arst_n     (rst_n),
    .test_mode  (1'b0),
    .test_rst_n (rst_n),
    .rst_n_out  (ring_rst_n)
  );

  // ===========================================================================
  // The release and the copy
  // ===========================================================================

  logic              release_hard_rst_n,  copy_hard_rst_n;
  logic              release_rst_n,       copy_rst_n;
  logic              release_ring_out,    copy_ring_out;
  logic              release_fault,       copy_fault;
  logic              release_soft_reset,  copy_soft_reset;
  logic              release_ovf_ack,     copy_ovf_ack;
  logic              release_start,       copy_start;
  logic [15:0]       release_run_sets,    copy_run_sets;
  logic              release_sent,        copy_sent;
  logic              release_underrun,    copy_underrun;
  logic              release_run_active,  copy_run_active;
  logic [5:0]        release_slot_count,  copy_slot_count;
  logic              release_fill_allow,  copy_fill_allow;
  logic              release_fill_half,   copy_fill_half;
  read_state_t       release_read_state,  copy_read_state;
  logic [1:0]        release_read_row,    copy_read_row;
  logic [5:0]        release_read_period, copy_read_period;
  logic [3:0]        release_read_set,    copy_read_set;
  logic              release_continue,    copy_continue;
`ifdef SELF_TEST
  logic              release_bist_start,  copy_bist_start;
  logic              release_bist_invert, copy_bist_invert;
  logic              release_bist_done,   copy_bist_done;
  logic              release_bist_clock,  copy_bist_clock;
  logic              release_bist_gclk,   copy_bist_gclk;
  logic              release_bist_enable, copy_bist_enable;
  logic              release_bist_clear,  copy_bist_clear;
  logic              release_bist_menable, copy_bist_menable;
  logic              release_bist_wenable, copy_bist_wenable;
  logic              release_bist_renable, copy_bist_renable;
  logic [9:0]        release_bist_address, copy_bist_address;
  logic              release_write_even,  copy_write_even;
  logic              release_write_odd,   copy_write_odd;
  logic              release_compare,     copy_compare;
  logic              release_expect_even, copy_expect_even;
  logic              release_expect_odd,  copy_expect_odd;
`endif

  rst_sync u_release_hard (
    .clk        (core_clk),
    .arst_n     (rst_n),
    .test_mode  (1'b0),
    .test_rst_n (rst_n),
    .rst_n_out  (release_hard_rst_n)
  );

  rst_sync u_release_core (
    .clk        (core_clk),
    .arst_n     (rst_n & ~release_soft_reset),
    .test_mode  (1'b0),
    .test_rst_n (rst_n),
    .rst_n_out  (release_rst_n)
  );

  ring_slave u_release_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (release_ring_out),
    .fault           (release_fault),
    .soft_reset      (release_soft_reset),
    .ovf_req         (ovf_req),
    .ovf_ack         (release_ovf_ack),
    .core_clk        (core_clk),
    .core_hard_rst_n (release_hard_rst_n),
    .start_pulse     (release_start),
    .run_sets        (release_run_sets),
    .sent_toggle     (release_sent),
    .underrun_toggle (release_underrun),
    .run_active      (release_run_active),
`ifdef SELF_TEST
    .bist_start_pulse (release_bist_start),
    .bist_run_invert  (release_bist_invert),
    .bist_done_toggle (release_bist_done),
    .bist_bank_fail   (bist_bank_fail),
`endif
    .fifo_empty      (fifo_empty)
  );

  seq_ctrl u_release_seq (
    .clk             (core_clk),
    .rst_n           (release_rst_n),
    .hard_rst_n      (release_hard_rst_n),
    .start_pulse     (release_start),
    .run_sets        (release_run_sets),
    .run_active      (release_run_active),
    .sent_toggle     (release_sent),
    .underrun_toggle (release_underrun),
    .slot_count      (release_slot_count),
    .set_complete    (set_complete),
    .fill_allow      (release_fill_allow),
    .fill_half       (release_fill_half),
    .read_state      (release_read_state),
    .read_row        (release_read_row),
    .read_period     (release_read_period),
    .read_set        (release_read_set),
    .read_continue   (release_continue)
  );

`ifdef SELF_TEST
  clk_gate u_release_bist_gate (
    .clk     (core_clk),
    .enable  (release_bist_clock),
    .scan_en (1'b0),
    .gclk    (release_bist_gclk)
  );

  mbist_seq u_release_mbist (
    .clk          (core_clk),
    .gclk         (release_bist_gclk),
    .rst_n        (release_rst_n),
    .hard_rst_n   (release_hard_rst_n),
    .start_pulse  (release_bist_start),
    .invert       (release_bist_invert),
    .clock_enable (release_bist_clock),
    .done_toggle  (release_bist_done),
    .bist_enable  (release_bist_enable),
    .clear        (release_bist_clear),
    .menable      (release_bist_menable),
    .wenable      (release_bist_wenable),
    .renable      (release_bist_renable),
    .address      (release_bist_address),
    .write_even   (release_write_even),
    .write_odd    (release_write_odd),
    .compare      (release_compare),
    .expect_even  (release_expect_even),
    .expect_odd   (release_expect_odd)
  );
`endif

  rst_sync_mutant u_copy_hard (
    .clk        (core_clk),
    .arst_n     (rst_n),
    .test_mode  (1'b0),
    .test_rst_n (rst_n),
    .rst_n_out  (copy_hard_rst_n)
  );

  rst_sync u_copy_core (
    .clk        (core_clk),
    .arst_n     (rst_n & ~copy_soft_reset),
    .test_mode  (1'b0),
    .test_rst_n (rst_n),
    .rst_n_out  (copy_rst_n)
  );

  ring_slave u_copy_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (copy_ring_out),
    .fault           (copy_fault),
    .soft_reset      (copy_soft_reset),
    .ovf_req         (ovf_req),
    .ovf_ack         (copy_ovf_ack),
    .core_clk        (core_clk),
    .core_hard_rst_n (copy_hard_rst_n),
    .start_pulse     (copy_start),
    .run_sets        (copy_run_sets),
    .sent_toggle     (copy_sent),
    .underrun_toggle (copy_underrun),
    .run_active      (copy_run_active),
`ifdef SELF_TEST
    .bist_start_pulse (copy_bist_start),
    .bist_run_invert  (copy_bist_invert),
    .bist_done_toggle (copy_bist_done),
    .bist_bank_fail   (bist_bank_fail),
`endif
    .fifo_empty      (fifo_empty)
  );

  seq_ctrl u_copy_seq (
    .clk             (core_clk),
    .rst_n           (copy_rst_n),
    .hard_rst_n      (copy_hard_rst_n),
    .start_pulse     (copy_start),
    .run_sets        (copy_run_sets),
    .run_active      (copy_run_active),
    .sent_toggle     (copy_sent),
    .underrun_toggle (copy_underrun),
    .slot_count      (copy_slot_count),
    .set_complete    (set_complete),
    .fill_allow      (copy_fill_allow),
    .fill_half       (copy_fill_half),
    .read_state      (copy_read_state),
    .read_row        (copy_read_row),
    .read_period     (copy_read_period),
    .read_set        (copy_read_set),
    .read_continue   (copy_continue)
  );

`ifdef SELF_TEST
  clk_gate u_copy_bist_gate (
    .clk     (core_clk),
    .enable  (copy_bist_clock),
    .scan_en (1'b0),
    .gclk    (copy_bist_gclk)
  );

  mbist_seq u_copy_mbist (
    .clk          (core_clk),
    .gclk         (copy_bist_gclk),
    .rst_n        (copy_rst_n),
    .hard_rst_n   (copy_hard_rst_n),
    .start_pulse  (copy_bist_start),
    .invert       (copy_bist_invert),
    .clock_enable (copy_bist_clock),
    .done_toggle  (copy_bist_done),
    .bist_enable  (copy_bist_enable),
    .clear        (copy_bist_clear),
    .menable      (copy_bist_menable),
    .wenable      (copy_bist_wenable),
    .renable      (copy_bist_renable),
    .address      (copy_bist_address),
    .write_even   (copy_write_even),
    .write_odd    (copy_write_odd),
    .compare      (copy_compare),
    .expect_even  (copy_expect_even),
    .expect_odd   (copy_expect_odd)
  );
`endif

  // ===========================================================================
  // Outputs
  // ===========================================================================

  // What leaves the ring slave and seq_ctrl for the pins and the rest of the
  // core, the core reset included
  always_comb begin
    assert (release_ring_out == copy_ring_out);
    assert (release_fault == copy_fault);
    assert (release_ovf_ack == copy_ovf_ack);
    assert (release_soft_reset == copy_soft_reset);
    assert (release_rst_n == copy_rst_n);
    assert (release_slot_count == copy_slot_count);
    assert (release_fill_allow == copy_fill_allow);
    assert (release_fill_half == copy_fill_half);
    assert (release_read_state == copy_read_state);
    assert (release_read_row == copy_read_row);
    assert (release_read_period == copy_read_period);
    assert (release_read_set == copy_read_set);
    assert (release_continue == copy_continue);
`ifdef SELF_TEST
    assert (release_bist_enable == copy_bist_enable);
    assert (release_bist_clear == copy_bist_clear);
    assert (release_bist_menable == copy_bist_menable);
    assert (release_bist_wenable == copy_bist_wenable);
    assert (release_bist_renable == copy_bist_renable);
    assert (release_bist_address == copy_bist_address);
    assert (release_write_even == copy_write_even);
    assert (release_write_odd == copy_write_odd);
    assert (release_compare == copy_compare);
    assert (release_expect_even == copy_expect_even);
    assert (release_expect_odd == copy_expect_odd);
`endif
  end

  // ===========================================================================
  // Invariant
  // ===========================================================================

  // The copy's hard reset falls at the first core_clk edge in rst_n instead
  // of at once. Until then every register that reads the hard reset's
  // registers is itself held in reset by rst_n, through the ring reset and
  // the core reset, and after it both sides hold the same reset values.
  logic hard_differs;

  assign hard_differs = u_release_hard.second_stage != u_copy_hard.second_stage;

  always_comb begin
    assert (!hard_differs || (!rst_n && u_copy_hard.second_stage && reset_edges != 2'd2));
    assert (u_release_hard.first_stage == u_copy_hard.first_stage);
    assert (!u_release_hard.second_stage || u_release_hard.first_stage);
    assert (!u_copy_hard.second_stage || u_copy_hard.first_stage || !rst_n);
    assert (!u_rst_ring.second_stage || u_rst_ring.first_stage);
    assert (u_release_core.first_stage == u_copy_core.first_stage);
    assert (u_release_core.second_stage == u_copy_core.second_stage);
    assert (!u_release_core.second_stage || u_release_core.first_stage);

    // Hard reset's registers, outside the window
    assert (hard_differs || u_release_ring.run_active_core == u_copy_ring.run_active_core);
    assert (hard_differs || u_release_ring.fifo_filled_core == u_copy_ring.fifo_filled_core);
    assert (hard_differs || u_release_ring.u_start_sync.first_stage == u_copy_ring.u_start_sync.first_stage);
    assert (hard_differs || u_release_ring.start_toggle_core == u_copy_ring.start_toggle_core);
    assert (hard_differs || u_release_ring.start_toggle_previous == u_copy_ring.start_toggle_previous);
    assert (hard_differs || release_start == copy_start);
    assert (hard_differs || release_run_sets == copy_run_sets);
    assert (hard_differs || release_sent == copy_sent);
    assert (hard_differs || release_underrun == copy_underrun);

    // Ring side
    assert (u_release_ring.ring_sample == u_copy_ring.ring_sample);
    assert (u_release_ring.in_frame == u_copy_ring.in_frame);
    assert (u_release_ring.bit_index == u_copy_ring.bit_index);
    assert (u_release_ring.write_frame == u_copy_ring.write_frame);
    assert (u_release_ring.address == u_copy_ring.address);
    assert (u_release_ring.data_shift == u_copy_ring.data_shift);
    assert (u_release_ring.start_toggle == u_copy_ring.start_toggle);
    assert (u_release_ring.run_pending == u_copy_ring.run_pending);
    assert (u_release_ring.overflow_flag == u_copy_ring.overflow_flag);
    assert (u_release_ring.underrun_flag == u_copy_ring.underrun_flag);
    assert (u_release_ring.count == u_copy_ring.count);
    assert (u_release_ring.sets == u_copy_ring.sets);
    assert (u_release_ring.u_run_active_sync.first_stage == u_copy_ring.u_run_active_sync.first_stage);
    assert (u_release_ring.run_active_ring == u_copy_ring.run_active_ring);
    assert (u_release_ring.u_fifo_filled_sync.first_stage == u_copy_ring.u_fifo_filled_sync.first_stage);
    assert (u_release_ring.fifo_filled_ring == u_copy_ring.fifo_filled_ring);
    assert (u_release_ring.u_sent_sync.first_stage == u_copy_ring.u_sent_sync.first_stage);
    assert (u_release_ring.sent_toggle_ring == u_copy_ring.sent_toggle_ring);
    assert (u_release_ring.u_underrun_sync.first_stage == u_copy_ring.u_underrun_sync.first_stage);
    assert (u_release_ring.underrun_toggle_ring == u_copy_ring.underrun_toggle_ring);
    assert (u_release_ring.u_ovf_req_sync.first_stage == u_copy_ring.u_ovf_req_sync.first_stage);
    assert (u_release_ring.ovf_req_ring == u_copy_ring.ovf_req_ring);
    assert (u_release_ring.sent_toggle_previous == u_copy_ring.sent_toggle_previous);
    assert (u_release_ring.underrun_toggle_previous == u_copy_ring.underrun_toggle_previous);

    // Core side
    assert (u_release_seq.sent_event == u_copy_seq.sent_event);
    assert (u_release_seq.underrun_event == u_copy_seq.underrun_event);
    assert (u_release_seq.held_sets == u_copy_seq.held_sets);
    assert (u_release_seq.fill_count == u_copy_seq.fill_count);
    assert (u_release_seq.read_count == u_copy_seq.read_count);
    assert (release_run_active == copy_run_active);
  end

`ifdef SELF_TEST
  // The copy's START into core_clk and its sequencer's report may differ
  // while the copy's hard reset has not fallen, which is before the first
  // core_clk edge in rst_n, and the ring and the core reset hold every
  // reader. The gate's latch can then take a different START until the next
  // low phase of core_clk, which comes before the second edge in rst_n.
  always_comb begin
    assert (!hard_differs || reset_edges == 2'd0);
    assert (hard_differs || u_release_ring.u_bist_start_sync.first_stage == u_copy_ring.u_bist_start_sync.first_stage);
    assert (hard_differs || u_release_ring.bist_start_core == u_copy_ring.bist_start_core);
    assert (hard_differs || u_release_ring.bist_start_previous == u_copy_ring.bist_start_previous);
    assert (hard_differs || release_bist_start == copy_bist_start);
    assert (hard_differs || release_bist_invert == copy_bist_invert);
    assert (hard_differs || release_bist_done == copy_bist_done);
    assert (u_release_bist_gate.u_icg.enable == u_copy_bist_gate.u_icg.enable || (!rst_n && reset_edges != 2'd2));

    assert (u_release_ring.overflow_enable == u_copy_ring.overflow_enable);
    assert (u_release_ring.underrun_enable == u_copy_ring.underrun_enable);
    assert (u_release_ring.bist_start_toggle == u_copy_ring.bist_start_toggle);
    assert (u_release_ring.bist_invert == u_copy_ring.bist_invert);
    assert (u_release_ring.bist_busy == u_copy_ring.bist_busy);
    assert (u_release_ring.bist_done == u_copy_ring.bist_done);
    assert (u_release_ring.bist_fail == u_copy_ring.bist_fail);
    assert (u_release_ring.bist_bank_result == u_copy_ring.bist_bank_result);
    assert (u_release_ring.u_bist_done_sync.first_stage == u_copy_ring.u_bist_done_sync.first_stage);
    assert (u_release_ring.bist_done_ring == u_copy_ring.bist_done_ring);
    assert (u_release_ring.bist_done_previous == u_copy_ring.bist_done_previous);

    assert (u_release_mbist.running == u_copy_mbist.running);
    assert (u_release_mbist.finish_event == u_copy_mbist.finish_event);
    assert (u_release_mbist.phase == u_copy_mbist.phase);
    assert (u_release_mbist.run_invert == u_copy_mbist.run_invert);
    assert (u_release_mbist.lead_count == u_copy_mbist.lead_count);
    assert (u_release_mbist.tail_count == u_copy_mbist.tail_count);
    assert (u_release_mbist.pass == u_copy_mbist.pass);
    assert (u_release_mbist.element == u_copy_mbist.element);
    assert (u_release_mbist.step == u_copy_mbist.step);
    assert (u_release_mbist.word == u_copy_mbist.word);
    assert (u_release_mbist.compare_delay == u_copy_mbist.compare_delay);
    assert (u_release_mbist.expect_even_delay == u_copy_mbist.expect_even_delay);
    assert (u_release_mbist.expect_odd_delay == u_copy_mbist.expect_odd_delay);
  end
`endif

endmodule
