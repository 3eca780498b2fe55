// =============================================================================
// proof_stage_enable.sv    outer_enc stage enable stuck at 1, against the RTL
// =============================================================================

// The release's outer_enc and a copy whose stage registers load at every
// frame edge, each with its own crossbar and bank read ports. Words come from
// fill_ctrl on seq_ctrl's slot counter, as in the core, and a bank read
// returns any word, the same to both sides when both read that bank at one
// edge. The FIFO, seq_ctrl's fill permission, the readout requests, clock and
// reset are free. The copy is written by tests/run_proofs.py. With SELF_TEST
// defined the crossbar is release 2.2's, whose self-test reads are free too.

module proof_stage_enable
  import dsf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fill_allow,
  input  logic             fill_half,
  input  logic [63:0]      fifo_data,
  input  logic             fifo_valid,
  input  logic             readout_valid,
  input  logic [2:0]       readout_bank,
  input  logic [9:0]       readout_address,
  input  logic [3:0]       readout_track,
`ifdef SELF_TEST
  input  logic [7:0]       bist_read,
`endif
  input  logic [7:0][63:0] bank_word
);

  // ===========================================================================
  // Slot counter and fill
  // ===========================================================================

  logic [5:0]  slot_count;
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

  logic             release_read,         copy_read;
  logic [5:0]       release_read_column,  copy_read_column;
  logic             release_read_half,    copy_read_half;
  logic             release_write,        copy_write;
  logic [5:0]       release_write_column, copy_write_column;
  logic             release_write_half,   copy_write_half;
  logic [7:0][63:0] release_write_data,   copy_write_data;
  logic             release_complete,     copy_complete;
  logic [7:0][63:0] release_parity,       copy_parity;
  logic             release_grant,        copy_grant;
  logic [7:0]       release_menable,      copy_menable;
  logic [7:0]       release_wenable,      copy_wenable;
  logic [7:0]       release_renable,      copy_renable;
  logic [7:0][9:0]  release_address,      copy_address;
  logic [7:0][63:0] release_bank_data,    copy_bank_data;
  logic [7:0][63:0] release_dout,         copy_dout;
  logic [63:0]      release_word,         copy_word;
  logic [15:0]      release_load,         copy_load;

  // seq_ctrl's slot counter, on the same reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 6'd1;
    end
  end

  // The copy's grant and set completion are asserted equal to the release's
  // below, so the one fill_ctrl may read the release's
  fill_ctrl u_fill (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot_phase   (slot_count[1:0]),
    .fill_allow   (fill_allow),
    .fill_half    (fill_half),
    .set_complete (release_complete),
    .fifo_data    (fifo_data),
    .fifo_valid   (fifo_valid),
    .fifo_pop     (fifo_pop),
    .fill_valid   (fill_valid),
    .fill_bank    (fill_bank),
    .fill_address (fill_address),
    .fill_data    (fill_data),
    .fill_grant   (release_grant),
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

  outer_enc u_release (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .slot_phase    (slot_count[1:0]),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_column   (word_column),
    .word_half     (word_half),
    .word_first    (word_first),
    .word_last     (word_last),
    .parity_return (release_parity),
    .read_valid    (release_read),
    .read_column   (release_read_column),
    .read_half     (release_read_half),
    .write_valid   (release_write),
    .write_column  (release_write_column),
    .write_half    (release_write_half),
    .write_data    (release_write_data),
    .set_complete  (release_complete)
  );

  bank_xbar u_release_xbar (
    .clk                (clk),
    .rst_n              (rst_n),
    .readout_valid      (readout_valid),
    .readout_bank       (readout_bank),
    .readout_address    (readout_address),
    .readout_track      (readout_track),
    .outer_read         (release_read),
    .outer_read_column  (release_read_column),
    .outer_read_half    (release_read_half),
    .outer_write        (release_write),
    .outer_write_column (release_write_column),
    .outer_write_half   (release_write_half),
    .outer_write_data   (release_write_data),
    .fill_valid         (fill_valid),
    .fill_bank          (fill_bank),
    .fill_address       (fill_address),
    .fill_data          (fill_data),
    .fill_grant         (release_grant),
    .bank_menable       (release_menable),
    .bank_wenable       (release_wenable),
    .bank_renable       (release_renable),
    .bank_address       (release_address),
    .bank_write_data    (release_bank_data),
    .bank_read_data     (release_dout),
`ifdef SELF_TEST
    .scan_en            (1'b0),
    .bist_read          (bist_read),
    .bank_read_q        (),
`endif
    .parity_return      (release_parity),
    .readout_word       (release_word),
    .readout_load       (release_load)
  );

  outer_enc_mutant u_copy (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .slot_phase    (slot_count[1:0]),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_column   (word_column),
    .word_half     (word_half),
    .word_first    (word_first),
    .word_last     (word_last),
    .parity_return (copy_parity),
    .read_valid    (copy_read),
    .read_column   (copy_read_column),
    .read_half     (copy_read_half),
    .write_valid   (copy_write),
    .write_column  (copy_write_column),
    .write_half    (copy_write_half),
    .write_data    (copy_write_data),
    .set_complete  (copy_complete)
  );

  bank_xbar u_copy_xbar (
    .clk                (clk),
    .rst_n              (rst_n),
    .readout_valid      (readout_valid),
    .readout_bank       (readout_bank),
    .readout_address    (readout_address),
    .readout_track      (readout_track),
    .outer_read         (copy_read),
    .outer_read_column  (copy_read_column),
    .outer_read_half    (copy_read_half),
    .outer_write        (copy_write),
    .outer_write_column (copy_write_column),
    .outer_write_half   (copy_write_half),
    .outer_write_data   (copy_write_data),
    .fill_valid         (fill_valid),
    .fill_bank          (fill_bank),
    .fill_address       (fill_address),
    .fill_data          (fill_data),
    .fill_grant         (copy_grant),
    .bank_menable       (copy_menable),
    .bank_wenable       (copy_wenable),
    .bank_renable       (copy_renable),
    .bank_address       (copy_address),
    .bank_write_data    (copy_bank_data),
    .bank_read_data     (copy_dout),
`ifdef SELF_TEST
    .scan_en            (1'b0),
    .bist_read          (bist_read),
    .bank_read_q        (),
`endif
    .parity_return      (copy_parity),
    .readout_word       (copy_word),
    .readout_load       (copy_load)
  );

  // ===========================================================================
  // Banks
  // ===========================================================================

  // A read latches a word at the clock edge and holds it until the next
  // read. Any word may come, so the contents need no model.
  logic [7:0] release_bank_read, copy_bank_read;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
`ifdef SELF_TEST
    // A self-test read takes the macro's own port at the same edge
    assign release_bank_read[b] = (release_menable[b] && release_renable[b]) || bist_read[b];
    assign copy_bank_read[b]    = (copy_menable[b] && copy_renable[b]) || bist_read[b];
`else
    assign release_bank_read[b] = release_menable[b] && release_renable[b];
    assign copy_bank_read[b]    = copy_menable[b] && copy_renable[b];
`endif

    always_ff @(posedge clk) begin
      if (release_bank_read[b])
        release_dout[b] <= bank_word[b];
      if (copy_bank_read[b])
        copy_dout[b] <= bank_word[b];
    end
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  // What leaves the pair: the grant to fill, the readout words and loads,
  // the set completion, and every bank access
  always_comb begin
    assert (release_grant == copy_grant);
    assert (release_word == copy_word);
    assert (release_load == copy_load);
    assert (release_complete == copy_complete);
    assert (release_menable == copy_menable);
    assert (release_wenable == copy_wenable);
    assert (release_renable == copy_renable);
    assert (release_address == copy_address);
    assert (release_bank_data == copy_bank_data);
  end

  // ===========================================================================
  // Invariant
  // ===========================================================================

  // The copy's stages also load at a frame edge with no word in flight,
  // which leaves both valid flags clear. So a stage may differ only while its
  // valid flag is 0, and the crossbar's outer rotation only where its tag is
  // not valid. A read is requested in phase 0 and a write in phase 2, both
  // before the next frame edge can reload the stage they name.
  logic stage_latch_release;
  logic stage_latch_copy;

  assign stage_latch_release = u_release.u_stage_gate.u_icg.enable;
  assign stage_latch_copy    = u_copy.u_stage_gate.u_icg.enable;

  always_comb begin
    assert (u_release.stage_a_valid == u_copy.stage_a_valid);
    assert (u_release.stage_b_valid == u_copy.stage_b_valid);
    assert (u_release.read_valid == u_copy.read_valid);
    assert (u_release.write_valid == u_copy.write_valid);
    assert (u_release.set_complete == u_copy.set_complete);
    assert (!u_release.read_valid || (u_release.stage_a_valid && slot_count[1:0] == CAPTURE_PHASE));
    assert (!u_release.write_valid || (u_release.stage_b_valid && slot_count[1:0] == UPDATE_PHASE + 2'd1));
    assert (!u_release.stage_a_valid
            || (u_release.stage_a_column == u_copy.stage_a_column && u_release.stage_a_half == u_copy.stage_a_half
                && u_release.stage_a_last == u_copy.stage_a_last && u_release.stage_a_data == u_copy.stage_a_data));
    assert (!u_release.stage_b_valid
            || (u_release.stage_b_column == u_copy.stage_b_column && u_release.stage_b_half == u_copy.stage_b_half
                && u_release.stage_b_last == u_copy.stage_b_last && u_release.stage_b_data == u_copy.stage_b_data));
    assert (!stage_latch_release || stage_latch_copy);
    assert (stage_latch_release == stage_latch_copy || !u_release.stage_a_valid);
    assert (u_release.u_capture_gate.u_icg.enable == u_copy.u_capture_gate.u_icg.enable);
    assert (u_release.u_update_gate.u_icg.enable == u_copy.u_update_gate.u_icg.enable);
    assert (u_release.parity_old == u_copy.parity_old);
    assert (u_release.write_data == u_copy.write_data);
    assert (release_dout == copy_dout);
    assert (release_parity == copy_parity);
    assert (u_release_xbar.readout_tag_valid == u_copy_xbar.readout_tag_valid);
    assert (u_release_xbar.readout_tag_bank == u_copy_xbar.readout_tag_bank);
    assert (u_release_xbar.readout_tag_track == u_copy_xbar.readout_tag_track);
    assert (u_release_xbar.outer_tag_valid == u_copy_xbar.outer_tag_valid);
    for (int i = 1; i <= 3; i++)
      assert (!u_release_xbar.outer_tag_valid[i]
              || u_release_xbar.outer_tag_rotation[i] == u_copy_xbar.outer_tag_rotation[i]);
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_return
    always_comb
      assert (u_release_xbar.g_bank[b].read_data_q == u_copy_xbar.g_bank[b].read_data_q);
  end

endmodule
