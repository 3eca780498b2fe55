// =============================================================================
// proof_fifo_filled.sv    fifo_filled never reset, against the RTL
// =============================================================================

// dsf_core's fifo_filled register, as the release has it and as a copy whose
// register has lost its reset, each taken by tests/run_proofs.py from
// dsf_core.sv into a module of its own, and each feeding a ring slave's
// STATUS.EMPTY report as in the core. The core's reset synchronizers are
// wired as in the core with test_mode at 0. Both clocks, rst_n, ring_in, the
// FIFO's state and the other reports are free but for three assumptions:
// rst_n low spans two core_clk edges (the interface asks for 32 or more),
// fifo_valid is 0 while the core's reset holds the FIFO's read side cleared,
// and at least three core_clk rising edges come between two ring_clk rising
// edges, as at ring_clk's highest 25 MHz against core_clk's 100 or 125 MHz.
// Besides the ring's outputs, the synchronized report that STATUS reads
// (fifo_filled_ring) is compared. With SELF_TEST defined the ring slave is
// release 2.2's, whose self-test report and bank fail flags are free.

module proof_fifo_filled
  import dsf_pkg::*;
(
  input  logic core_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_in,
  input  logic ovf_req,
  input  logic sent_toggle,
  input  logic underrun_toggle,
  input  logic run_active,
`ifdef SELF_TEST
  input  logic       bist_done_toggle,
  input  logic [7:0] bist_bank_fail,
`endif
  input  logic fifo_valid
);

  // ===========================================================================
  // Assumptions
  // ===========================================================================

  // rst_n low spans two core_clk edges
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

  // Three core_clk edges between ring_clk edges: each ring_clk edge flips
  // ring_toggle, the next core_clk edge takes it and restarts the count
  logic       ring_toggle;
  logic       core_seen;
  logic [1:0] core_edges;

  always_ff @(posedge ring_clk) begin
    ring_toggle <= ~ring_toggle;
  end

  always_ff @(posedge core_clk) begin
    if (core_seen != ring_toggle) begin
      core_seen  <= ring_toggle;
      core_edges <= 2'd1;
    end else if (core_edges != 2'd3) begin
      core_edges <= core_edges + 2'd1;
    end
  end

  always_ff @(posedge ring_clk)
    assume (core_seen == ring_toggle && core_edges == 2'd3);

  // ===========================================================================
  // Resets, as in the core
  // ===========================================================================

  logic ring_rst_n;
  logic core_hard_rst_n;
  logic core_rst_n;
  logic soft_reset;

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

  rst_sync u_rst_core (
    .clk        (core_clk),
    .arst_n     (rst_n & ~soft_reset),
    .test_mode  (1'b0),
    .test_rst_n (rst_n),
    .rst_n_out  (core_rst_n)
  );

  // The read side's pointers are cleared with the core
  always_comb
    assume (core_rst_n || !fifo_valid);

  // ===========================================================================
  // The release and the copy
  // ===========================================================================

  logic        release_filled,     copy_filled;
  logic        release_ring_out,   copy_ring_out;
  logic        release_fault,      copy_fault;
  logic        release_soft_reset, copy_soft_reset;
  logic        release_ovf_ack,    copy_ovf_ack;
  logic        release_start,      copy_start;
  logic [15:0] release_run_sets,   copy_run_sets;
`ifdef SELF_TEST
  logic        release_bist_start,  copy_bist_start;
  logic        release_bist_invert, copy_bist_invert;
`endif

  assign soft_reset = release_soft_reset;

  dsf_core_fifo_filled u_release_filled (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fifo_valid  (fifo_valid),
    .fifo_filled (release_filled)
  );

  dsf_core_fifo_filled_mutant u_copy_filled (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fifo_valid  (fifo_valid),
    .fifo_filled (copy_filled)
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
    .core_hard_rst_n (core_hard_rst_n),
    .start_pulse     (release_start),
    .run_sets        (release_run_sets),
    .sent_toggle     (sent_toggle),
    .underrun_toggle (underrun_toggle),
    .run_active      (run_active),
`ifdef SELF_TEST
    .bist_start_pulse (release_bist_start),
    .bist_run_invert  (release_bist_invert),
    .bist_done_toggle (bist_done_toggle),
    .bist_bank_fail   (bist_bank_fail),
`endif
    .fifo_empty      (~release_filled)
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
    .core_hard_rst_n (core_hard_rst_n),
    .start_pulse     (copy_start),
    .run_sets        (copy_run_sets),
    .sent_toggle     (sent_toggle),
    .underrun_toggle (underrun_toggle),
    .run_active      (run_active),
`ifdef SELF_TEST
    .bist_start_pulse (copy_bist_start),
    .bist_run_invert  (copy_bist_invert),
    .bist_done_toggle (bist_done_toggle),
    .bist_bank_fail   (bist_bank_fail),
`endif
    .fifo_empty      (~copy_filled)
  );

  // ===========================================================================
  // Outputs
  // ===========================================================================

  always_comb begin
    assert (release_ring_out == copy_ring_out);
    assert (release_fault == copy_fault);
    assert (release_ovf_ack == copy_ovf_ack);
    assert (release_soft_reset == copy_soft_reset);
    assert (release_start == copy_start);
    assert (release_run_sets == copy_run_sets);
    assert (u_release_ring.fifo_filled_ring == u_copy_ring.fifo_filled_ring);
`ifdef SELF_TEST
    assert (release_bist_start == copy_bist_start);
    assert (release_bist_invert == copy_bist_invert);
`endif
  end

  // ===========================================================================
  // Invariant
  // ===========================================================================

  // The copy's register keeps its value from the start of a reset to the
  // next core_clk edge, where it takes fifo_valid, 0 in reset. A soft reset
  // starts at a ring_clk edge, and the report register in the ring differs
  // only from that core_clk edge to the next, while the ring waits for its
  // third. rst_n holds the report register and the ring in reset itself.
  always_comb begin
    assert (!u_rst_core.second_stage || u_rst_core.first_stage);
    assert (!u_rst_core_hard.second_stage || u_rst_core_hard.first_stage);
    assert (!u_rst_ring.second_stage || u_rst_ring.first_stage);
    assert (release_filled == copy_filled || (!core_rst_n && !release_filled && core_seen != ring_toggle)
            || (!core_rst_n && !release_filled && !core_hard_rst_n));
    assert (u_release_ring.fifo_filled_core == u_copy_ring.fifo_filled_core
            || (core_seen == ring_toggle && core_edges == 2'd1) || !core_hard_rst_n);
    assert (u_release_ring.u_fifo_filled_sync.first_stage == u_copy_ring.u_fifo_filled_sync.first_stage);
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
  end

endmodule
