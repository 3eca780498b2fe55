// =============================================================================
// proof_ring.sv    trk_enc with ring[0] never reset, against the RTL
// =============================================================================

// The release's trk_enc and a copy whose first parity ring entry has lost its
// reset, both driven by one rd_sched, as each track encoder of the core is.
// core_rst_n comes from the core's reset synchronizer out of a free
// asynchronous reset, as it does with test_mode at 0. Clock, reset and every
// other input are free. The copy is written by tests/run_proofs.py.

module proof_ring
  import dsf_pkg::*;
(
  input  logic        clk,
  input  logic        arst_n,
  input  logic [5:0]  slot_count,
  input  logic [1:0]  read_state_code,
  input  logic [1:0]  read_row,
  input  logic [5:0]  read_period,
  input  logic [3:0]  read_set,
  input  logic        read_continue,
  input  logic [63:0] readout_word,
  input  logic        readout_load
);

  // ===========================================================================
  // Reset and readout sequence
  // ===========================================================================

  logic        core_rst_n;
  read_state_t read_state;
  logic        request_valid;
  logic [2:0]  request_bank;
  logic [9:0]  request_address;
  logic [3:0]  request_track;
  logic        track_row;
  logic        track_data;
  logic        word_start;
  logic        byte_start;
  logic        byte_middle;
  logic        set_start;

  assign read_state = read_state_t'(read_state_code);

  rst_sync u_rst_core (
    .clk        (clk),
    .arst_n     (arst_n),
    .test_mode  (1'b0),
    .test_rst_n (arst_n),
    .rst_n_out  (core_rst_n)
  );

  rd_sched u_rd_sched (
    .clk             (clk),
    .rst_n           (core_rst_n),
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

  // ===========================================================================
  // The release and the copy
  // ===========================================================================

  logic release_bit;
  logic copy_bit;

  trk_enc #(
    .TRACKS (1)
  ) u_release (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (1'b0),
    .readout_word (readout_word),
    .readout_load (readout_load),
    .track_row    (track_row),
    .track_data   (track_data),
    .word_start   (word_start),
    .byte_start   (byte_start),
    .byte_middle  (byte_middle),
    .track_bit    (release_bit)
  );

  trk_enc_mutant #(
    .TRACKS (1)
  ) u_copy (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (1'b0),
    .readout_word (readout_word),
    .readout_load (readout_load),
    .track_row    (track_row),
    .track_data   (track_data),
    .word_start   (word_start),
    .byte_start   (byte_start),
    .byte_middle  (byte_middle),
    .track_bit    (copy_bit)
  );

  // ===========================================================================
  // Outputs
  // ===========================================================================

  always_comb
    assert (release_bit == copy_bit);

  // ===========================================================================
  // Invariant
  // ===========================================================================

  // ring[0] may differ from the start of a reset until the first clock edge
  // in it, which the synchronizer's first stage has not yet seen. The ring
  // clock runs in reset, so that edge loads ring[0] from the cleared ring[1]
  // in the copy too. Until then rd_sched is held in reset, so no byte start
  // lets the parity serializer or the output read ring[0].
  always_comb begin
    assert (!u_rst_core.second_stage || u_rst_core.first_stage);
    assert (u_release.ring[1] == u_copy.ring[1]);
    assert (u_release.ring[0] == u_copy.ring[0] || (!core_rst_n && !u_rst_core.first_stage));
    assert (u_release.g_track[0].next_word == u_copy.g_track[0].next_word);
    assert (u_release.g_track[0].current_word == u_copy.g_track[0].current_word);
    assert (u_release.g_track[0].parity_serial == u_copy.g_track[0].parity_serial);
    assert (u_release.g_track[0].output_bit == u_copy.g_track[0].output_bit);
    assert (u_release.u_main_gate.u_icg.enable == u_copy.u_main_gate.u_icg.enable);
    assert (u_release.u_ring_gate.u_icg.enable == u_copy.u_ring_gate.u_icg.enable);
    assert (u_release.g_track[0].u_next_gate.u_icg.enable == u_copy.g_track[0].u_next_gate.u_icg.enable);
  end

endmodule
