// =============================================================================
// proof_read_pointer.sv    in_port with read_pointer[3] inverted, against the RTL
// =============================================================================

// The release's in_port and a copy whose read pointer bit 3 is inverted
// wherever it is read, both popped by one fill_ctrl on seq_ctrl's slot
// counter, as in the core. The three resets of the core share core_rst_n
// there as here. Clocks, resets and every other input are free. The copy is
// written by tests/run_proofs.py. With SELF_TEST defined the port is release
// 2.2's, whose word store sits behind a clock gate a word.

module proof_read_pointer
  import dsf_pkg::*;
(
  input  logic        in_clk,
  input  logic        core_clk,
  input  logic        in_rst_n,
  input  logic        in_data_rst_n,
  input  logic        in_hard_rst_n,
  input  logic        core_rst_n,
  input  logic        core_hard_rst_n,
  input  logic [15:0] in_data,
  input  logic        in_valid,
  input  logic        ovf_ack,
  input  logic        start_pulse,
  input  logic [15:0] run_sets,
  input  logic        set_complete,
  input  logic        fill_grant
);

  // ===========================================================================
  // Sequence and fill
  // ===========================================================================

  logic        run_active;
  logic        sent_toggle;
  logic        underrun_toggle;
  logic [5:0]  slot_count;
  logic        fill_allow;
  logic        fill_half;
  read_state_t read_state;
  logic [1:0]  read_row;
  logic [5:0]  read_period;
  logic [3:0]  read_set;
  logic        read_continue;
  logic        fifo_pop;
  logic        fill_valid;
  logic [2:0]  fill_bank;
  logic [9:0]  fill_address;
  logic [63:0] fill_data;
  logic        word_valid;
  logic [63:0] word_data;
  logic [5:0]  word_column;
  logic        word_half;
  logic        word_first;
  logic        word_last;

  logic        release_stall,   copy_stall;
  logic        release_request, copy_request;
  logic [63:0] release_data,    copy_data;
  logic        release_valid,   copy_valid;

  seq_ctrl u_seq (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .hard_rst_n      (core_hard_rst_n),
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

  // The copy's FIFO outputs are asserted equal to the release's below, so
  // the one fill_ctrl may read the release's
  fill_ctrl u_fill (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .slot_phase   (slot_count[1:0]),
    .fill_allow   (fill_allow),
    .fill_half    (fill_half),
    .set_complete (set_complete),
    .fifo_data    (release_data),
    .fifo_valid   (release_valid),
    .fifo_pop     (fifo_pop),
    .fill_valid   (fill_valid),
    .fill_bank    (fill_bank),
    .fill_address (fill_address),
    .fill_data    (fill_data),
    .fill_grant   (fill_grant),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_column  (word_column),
    .word_half    (word_half),
    .word_first   (word_first),
    .word_last    (word_last)
  );

  // ===========================================================================
  // The release and the copy
  // ===========================================================================

  in_port u_release (
    .in_clk        (in_clk),
    .in_rst_n      (in_rst_n),
    .in_data_rst_n (in_data_rst_n),
    .in_hard_rst_n (in_hard_rst_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_stall      (release_stall),
    .ovf_req       (release_request),
    .ovf_ack       (ovf_ack),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fifo_data     (release_data),
    .fifo_valid    (release_valid),
`ifdef SELF_TEST
    .scan_en       (1'b0),
`endif
    .fifo_pop      (fifo_pop)
  );

  in_port_mutant u_copy (
    .in_clk        (in_clk),
    .in_rst_n      (in_rst_n),
    .in_data_rst_n (in_data_rst_n),
    .in_hard_rst_n (in_hard_rst_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_stall      (copy_stall),
    .ovf_req       (copy_request),
    .ovf_ack       (ovf_ack),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fifo_data     (copy_data),
    .fifo_valid    (copy_valid),
`ifdef SELF_TEST
    .scan_en       (1'b0),
`endif
    .fifo_pop      (fifo_pop)
  );

  // ===========================================================================
  // Outputs
  // ===========================================================================

  always_comb begin
    assert (release_stall == copy_stall);
    assert (release_request == copy_request);
    assert (release_data == copy_data);
    assert (release_valid == copy_valid);
  end

  // ===========================================================================
  // Invariant
  // ===========================================================================

  // The copy's stored bit 3 flips at every core_clk edge without a pop, and
  // the slot counter's bit 0 with it. Pops come only in phase 3, where the
  // counter is odd, so each pop reads the true pointer.
  always_comb begin
    assert (u_copy.read_pointer_stored[2:0] == u_release.read_pointer[2:0]);
    assert (u_copy.read_pointer_stored[3] == (u_release.read_pointer[3] ^ slot_count[0]));
    assert (u_copy.read_gray == u_release.read_gray);
    assert (u_copy.u_write_gray_sync.first_stage == u_release.u_write_gray_sync.first_stage);
    assert (u_copy.write_gray_seen == u_release.write_gray_seen);
    assert (u_copy.reset_release == u_release.reset_release);
    assert (u_copy.capture_valid == u_release.capture_valid);
    assert (u_copy.capture_data == u_release.capture_data);
    assert (u_copy.halfword_count == u_release.halfword_count);
    assert (u_copy.packed_data == u_release.packed_data);
    assert (u_copy.write_pointer == u_release.write_pointer);
    assert (u_copy.write_gray == u_release.write_gray);
    assert (u_copy.word_store == u_release.word_store);
    assert (u_copy.u_read_gray_sync.first_stage == u_release.u_read_gray_sync.first_stage);
    assert (u_copy.read_gray_seen == u_release.read_gray_seen);
    assert (u_copy.u_ovf_ack_sync.first_stage == u_release.u_ovf_ack_sync.first_stage);
    assert (u_copy.ovf_ack_seen == u_release.ovf_ack_seen);
    assert (u_copy.overflow_pulse == u_release.overflow_pulse);
    assert (u_copy.overflow_pending == u_release.overflow_pending);
  end

`ifdef SELF_TEST
  for (genvar w = 0; w < 8; w++) begin : g_gate
    always_comb
      assert (u_copy.g_word[w].u_word_gate.u_icg.enable == u_release.g_word[w].u_word_gate.u_icg.enable);
  end
`endif

endmodule
