// =============================================================================
// proof_done_sync.sv    ring_slave with its report synchronizer inverted
// =============================================================================

// Release 2.2's ring slave and a copy whose end-of-test report synchronizer
// reads its first stage inverted, fed the same inputs, with the ring reset
// and the hard core reset from their synchronizers on one free rst_n, as in
// the core with test_mode at 0. ring_in, the end-of-test report, the bank
// fail flags, the core's levels and events, and both clocks are free. The
// copy is written by tests/run_proofs.py.

module proof_done_sync (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_in,
  input  logic       ovf_req,
  input  logic       sent_toggle,
  input  logic       underrun_toggle,
  input  logic       run_active,
  input  logic       fifo_empty,
  input  logic       bist_done_toggle,
  input  logic [7:0] bist_bank_fail
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic ring_rst_n;
  logic core_hard_rst_n;

  rst_sync u_rst_ring (
    .clk        (ring_clk),
    .arst_n     (rst_n),
    .test_mode  (1'b0),
    .test_rst_n (rst_n),
    .rst_n_out  (ring_rst_n)
  );

  rst_sync u_rst_core_hard (
    .clk        (core_clk),
    .arst_n     (rst_n),
    .test_mode  (1'b0),
    .test_rst_n (rst_n),
    .rst_n_out  (core_hard_rst_n)
  );

  // ===========================================================================
  // The release and the copy
  // ===========================================================================

  logic        release_ring_out,    copy_ring_out;
  logic        release_fault,       copy_fault;
  logic        release_soft_reset,  copy_soft_reset;
  logic        release_ovf_ack,     copy_ovf_ack;
  logic        release_start,       copy_start;
  logic [15:0] release_run_sets,    copy_run_sets;
  logic        release_bist_start,  copy_bist_start;
  logic        release_bist_invert, copy_bist_invert;

  ring_slave u_release (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in          (ring_in),
    .ring_out         (release_ring_out),
    .fault            (release_fault),
    .soft_reset       (release_soft_reset),
    .ovf_req          (ovf_req),
    .ovf_ack          (release_ovf_ack),
    .core_clk         (core_clk),
    .core_hard_rst_n  (core_hard_rst_n),
    .start_pulse      (release_start),
    .run_sets         (release_run_sets),
    .sent_toggle      (sent_toggle),
    .underrun_toggle  (underrun_toggle),
    .run_active       (run_active),
    .fifo_empty       (fifo_empty),
    .bist_start_pulse (release_bist_start),
    .bist_run_invert  (release_bist_invert),
    .bist_done_toggle (bist_done_toggle),
    .bist_bank_fail   (bist_bank_fail)
  );

  ring_slave_mutant u_copy (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in          (ring_in),
    .ring_out         (copy_ring_out),
    .fault            (copy_fault),
    .soft_reset       (copy_soft_reset),
    .ovf_req          (ovf_req),
    .ovf_ack          (copy_ovf_ack),
    .core_clk         (core_clk),
    .core_hard_rst_n  (core_hard_rst_n),
    .start_pulse      (copy_start),
    .run_sets         (copy_run_sets),
    .sent_toggle      (sent_toggle),
    .underrun_toggle  (underrun_toggle),
    .run_active       (run_active),
    .fifo_empty       (fifo_empty),
    .bist_start_pulse (copy_bist_start),
    .bist_run_invert  (copy_bist_invert),
    .bist_done_toggle (bist_done_toggle),
    .bist_bank_fail   (bist_bank_fail)
  );

  // ===========================================================================
  // Outputs
  // ===========================================================================

  // The pins, and what leaves for the core
  always_comb begin
    assert (release_ring_out == copy_ring_out);
    assert (release_fault == copy_fault);
    assert (release_soft_reset == copy_soft_reset);
    assert (release_ovf_ack == copy_ovf_ack);
    assert (release_start == copy_start);
    assert (release_run_sets == copy_run_sets);
    assert (release_bist_start == copy_bist_start);
    assert (release_bist_invert == copy_bist_invert);
  end

  // ===========================================================================
  // Invariant
  // ===========================================================================

  // The copy's synchronized report is the complement of the release's from
  // the first ring_clk edge after the ring reset, and the previous value
  // from the second. So the copy sees one report event that the release
  // does not, in the cycle after the first edge. BUSY is 0 then, because
  // only a whole write frame to BIST sets it and the frame receiver leaves
  // the reset idle with its line sample at 0.
  logic [1:0] ring_edges;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_edges <= '0;
    end else if (ring_edges != 2'd2) begin
      ring_edges <= ring_edges + 2'd1;
    end
  end

  always_comb begin
    assert (ring_edges != 2'd3);
    assert (u_copy.u_bist_done_sync.first_stage_stored == u_release.u_bist_done_sync.first_stage);
    if (ring_edges == 2'd0) begin
      assert (u_copy.bist_done_ring == u_release.bist_done_ring);
      assert (u_copy.bist_done_previous == u_release.bist_done_previous);
      assert (!u_release.u_bist_done_sync.first_stage);
      assert (!u_release.bist_done_ring && !u_release.bist_done_previous);
      assert (!u_release.ring_sample && !u_release.in_frame && !u_release.bist_busy);
    end else if (ring_edges == 2'd1) begin
      assert (u_copy.bist_done_ring == !u_release.bist_done_ring);
      assert (u_copy.bist_done_previous == u_release.bist_done_previous);
      assert (!u_release.bist_done_ring && !u_release.bist_done_previous);
      assert (!u_release.in_frame && !u_release.bist_busy);
    end else begin
      assert (u_copy.bist_done_ring == !u_release.bist_done_ring);
      assert (u_copy.bist_done_previous == !u_release.bist_done_previous);
    end

    // Frame receiver and registers
    assert (u_copy.ring_sample == u_release.ring_sample);
    assert (u_copy.in_frame == u_release.in_frame);
    assert (u_copy.bit_index == u_release.bit_index);
    assert (u_copy.write_frame == u_release.write_frame);
    assert (u_copy.address == u_release.address);
    assert (u_copy.data_shift == u_release.data_shift);
    assert (u_copy.start_toggle == u_release.start_toggle);
    assert (u_copy.run_pending == u_release.run_pending);
    assert (u_copy.overflow_enable == u_release.overflow_enable);
    assert (u_copy.underrun_enable == u_release.underrun_enable);
    assert (u_copy.overflow_flag == u_release.overflow_flag);
    assert (u_copy.underrun_flag == u_release.underrun_flag);
    assert (u_copy.count == u_release.count);
    assert (u_copy.sets == u_release.sets);
    assert (u_copy.bist_start_toggle == u_release.bist_start_toggle);
    assert (u_copy.bist_invert == u_release.bist_invert);
    assert (u_copy.bist_busy == u_release.bist_busy);
    assert (u_copy.bist_done == u_release.bist_done);
    assert (u_copy.bist_fail == u_release.bist_fail);
    assert (u_copy.bist_bank_result == u_release.bist_bank_result);

    // Reports into ring_clk
    assert (u_copy.run_active_core == u_release.run_active_core);
    assert (u_copy.fifo_filled_core == u_release.fifo_filled_core);
    assert (u_copy.u_run_active_sync.first_stage == u_release.u_run_active_sync.first_stage);
    assert (u_copy.run_active_ring == u_release.run_active_ring);
    assert (u_copy.u_fifo_filled_sync.first_stage == u_release.u_fifo_filled_sync.first_stage);
    assert (u_copy.fifo_filled_ring == u_release.fifo_filled_ring);
    assert (u_copy.u_sent_sync.first_stage == u_release.u_sent_sync.first_stage);
    assert (u_copy.sent_toggle_ring == u_release.sent_toggle_ring);
    assert (u_copy.u_underrun_sync.first_stage == u_release.u_underrun_sync.first_stage);
    assert (u_copy.underrun_toggle_ring == u_release.underrun_toggle_ring);
    assert (u_copy.u_ovf_req_sync.first_stage == u_release.u_ovf_req_sync.first_stage);
    assert (u_copy.ovf_req_ring == u_release.ovf_req_ring);
    assert (u_copy.sent_toggle_previous == u_release.sent_toggle_previous);
    assert (u_copy.underrun_toggle_previous == u_release.underrun_toggle_previous);

    // Starts into core_clk
    assert (u_copy.u_start_sync.first_stage == u_release.u_start_sync.first_stage);
    assert (u_copy.start_toggle_core == u_release.start_toggle_core);
    assert (u_copy.start_toggle_previous == u_release.start_toggle_previous);
    assert (u_copy.u_bist_start_sync.first_stage == u_release.u_bist_start_sync.first_stage);
    assert (u_copy.bist_start_core == u_release.bist_start_core);
    assert (u_copy.bist_start_previous == u_release.bist_start_previous);
  end

endmodule
