// =============================================================================
// proof_byte_start.sv    rd_sched with byte_start never reset, against the RTL
// =============================================================================

// The release's rd_sched and a copy whose byte_start register has lost its
// reset, each driving a track encoder, from the same free inputs, clock and
// reset included. The copy is written by tests/run_proofs.py.

module proof_byte_start
  import dsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  slot_count,
  input  logic [1:0]  read_state_code,
  input  logic [1:0]  read_row,
  input  logic [5:0]  read_period,
  input  logic [3:0]  read_set,
  input  logic        read_continue,
  input  logic [63:0] readout_word,
  input  logic        readout_load
);

  read_state_t read_state;

  assign read_state = read_state_t'(read_state_code);

  // ===========================================================================
  // The release and the copy
  // ===========================================================================

  logic        release_valid,   copy_valid;
  logic [2:0]  release_bank,    copy_bank;
  logic [9:0]  release_address, copy_address;
  logic [3:0]  release_track,   copy_track;
  logic        release_row,     copy_row;
  logic        release_data,    copy_data;
  logic        release_word,    copy_word;
  logic        release_byte,    copy_byte;
  logic        release_middle,  copy_middle;
  logic        release_set,     copy_set;
  logic        release_bit,     copy_bit;

  rd_sched u_release (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_count      (slot_count),
    .read_state      (read_state),
    .read_row        (read_row),
    .read_period     (read_period),
    .read_set        (read_set),
    .read_continue   (read_continue),
    .request_valid   (release_valid),
    .request_bank    (release_bank),
    .request_address (release_address),
    .request_track   (release_track),
    .track_row       (release_row),
    .track_data      (release_data),
    .word_start      (release_word),
    .byte_start      (release_byte),
    .byte_middle     (release_middle),
    .set_start       (release_set)
  );

  trk_enc #(
    .TRACKS (1)
  ) u_release_track (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .readout_word (readout_word),
    .readout_load (readout_load),
    .track_row    (release_row),
    .track_data   (release_data),
    .word_start   (release_word),
    .byte_start   (release_byte),
    .byte_middle  (release_middle),
    .track_bit    (release_bit)
  );

  rd_sched_mutant u_copy (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_count      (slot_count),
    .read_state      (read_state),
    .read_row        (read_row),
    .read_period     (read_period),
    .read_set        (read_set),
    .read_continue   (read_continue),
    .request_valid   (copy_valid),
    .request_bank    (copy_bank),
    .request_address (copy_address),
    .request_track   (copy_track),
    .track_row       (copy_row),
    .track_data      (copy_data),
    .word_start      (copy_word),
    .byte_start      (copy_byte),
    .byte_middle     (copy_middle),
    .set_start       (copy_set)
  );

  trk_enc #(
    .TRACKS (1)
  ) u_copy_track (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .readout_word (readout_word),
    .readout_load (readout_load),
    .track_row    (copy_row),
    .track_data   (copy_data),
    .word_start   (copy_word),
    .byte_start   (copy_byte),
    .byte_middle  (copy_middle),
    .track_bit    (copy_bit)
  );

  // ===========================================================================
  // Outputs
  // ===========================================================================

  always_comb begin
    assert (release_valid == copy_valid);
    assert (release_bank == copy_bank);
    assert (release_address == copy_address);
    assert (release_track == copy_track);
    assert (release_row == copy_row);
    assert (release_data == copy_data);
    assert (release_word == copy_word);
    assert (release_middle == copy_middle);
    assert (release_set == copy_set);
    assert (release_bit == copy_bit);
  end

  // ===========================================================================
  // Invariant
  // ===========================================================================

  // byte_start may differ from the start of a reset until the first clock
  // edge after it, while the encoder's row, data and parity ring are all 0.
  // The ring clock gate's latch differs with it, and keeps the difference
  // while clk is high after that edge, when no ring clock edge can come.
  logic byte_differs;
  logic latch_differs;

  assign byte_differs  = release_byte != copy_byte;
  assign latch_differs = u_release_track.u_ring_gate.u_icg.enable != u_copy_track.u_ring_gate.u_icg.enable;

  always_comb begin
    assert (u_release.fetch_valid == u_copy.fetch_valid);
    assert (u_release.fetch_word == u_copy.fetch_word);
    assert (u_release.fetch_row == u_copy.fetch_row);
    assert (u_release.fetch_set == u_copy.fetch_set);
    assert (u_release_track.ring == u_copy_track.ring);
    assert (u_release_track.g_track[0].next_word == u_copy_track.g_track[0].next_word);
    assert (u_release_track.g_track[0].current_word == u_copy_track.g_track[0].current_word);
    assert (u_release_track.g_track[0].parity_serial == u_copy_track.g_track[0].parity_serial);
    assert (u_release_track.u_main_gate.u_icg.enable == u_copy_track.u_main_gate.u_icg.enable);
    assert (u_release_track.g_track[0].u_next_gate.u_icg.enable
            == u_copy_track.g_track[0].u_next_gate.u_icg.enable);
    assert (!byte_differs || (!release_byte && !release_row && !release_data && u_release_track.ring == '0));
    assert (!latch_differs || clk || byte_differs);
  end

endmodule
