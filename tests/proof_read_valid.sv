// =============================================================================
// proof_read_valid.sv    outer_enc with read_valid never reset, against the RTL
// =============================================================================

// The release's outer_enc and a copy whose read_valid register has lost its
// reset, each with its own crossbar and bank read ports. A bank read returns
// any word, the same to both sides when both read that bank at one edge,
// which they then must do at one address. The slot counter is
// seq_ctrl's, fill_valid a register on the same reset, and a word comes only
// in the pop phase, as fill_ctrl gives it. Every other input is free, clock
// and reset included. The copy is written by tests/run_proofs.py.

module proof_read_valid
  import dsf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             word_valid,
  input  logic [63:0]      word_data,
  input  logic [5:0]       word_column,
  input  logic             word_half,
  input  logic             word_first,
  input  logic             word_last,
  input  logic             readout_valid,
  input  logic [2:0]       readout_bank,
  input  logic [9:0]       readout_address,
  input  logic [3:0]       readout_track,
  input  logic             fill_request,
  input  logic [2:0]       fill_bank,
  input  logic [9:0]       fill_address,
  input  logic [63:0]      fill_data,
  input  logic [7:0][63:0] bank_word
);

  // ===========================================================================
  // Surroundings
  // ===========================================================================

  logic [5:0] slot_count;
  logic       fill_valid;
  logic [3:0] edges;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
      fill_valid <= 1'b0;
      edges      <= '0;
    end else begin
      slot_count <= slot_count + 6'd1;
      fill_valid <= fill_request;
      edges      <= (edges == 4'd15) ? edges : edges + 4'd1;
    end
  end

  always_comb
    assume (!word_valid || slot_count[1:0] == POP_PHASE);

  // ===========================================================================
  // The release and the copy
  // ===========================================================================

  logic             release_read,   copy_read;
  logic [5:0]       release_read_column, copy_read_column;
  logic             release_read_half,   copy_read_half;
  logic             release_write,  copy_write;
  logic [5:0]       release_write_column, copy_write_column;
  logic             release_write_half,   copy_write_half;
  logic [7:0][63:0] release_write_data,   copy_write_data;
  logic             release_complete, copy_complete;
  logic [7:0][63:0] release_parity, copy_parity;
  logic             release_grant,  copy_grant;
  logic [7:0]       release_menable, copy_menable;
  logic [7:0]       release_wenable, copy_wenable;
  logic [7:0]       release_renable, copy_renable;
  logic [7:0][9:0]  release_address, copy_address;
  logic [7:0][63:0] release_bank_data, copy_bank_data;
  logic [7:0][63:0] release_dout, copy_dout;
  logic [63:0]      release_word, copy_word;
  logic [15:0]      release_load, copy_load;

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
    .parity_return      (copy_parity),
    .readout_word       (copy_word),
    .readout_load       (copy_load)
  );

  // ===========================================================================
  // Banks
  // ===========================================================================

  // A read latches a word at the clock edge and holds it until the next
  // read. Any word may come, so the contents need no model.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (release_menable[b] && release_renable[b])
        release_dout[b] <= bank_word[b];
      if (copy_menable[b] && copy_renable[b])
        copy_dout[b] <= bank_word[b];
    end
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  // What leaves the pair: the grant to fill, the readout words and loads,
  // the set completion, and every bank write, which the copy must make
  // exactly as the release does
  always_comb begin
    assert (release_grant == copy_grant);
    assert (release_word == copy_word);
    assert (release_load == copy_load);
    assert (release_complete == copy_complete);
    for (int b = 0; b < BANKS; b++) begin
      assert (!(release_menable[b] && release_renable[b] && copy_menable[b] && copy_renable[b])
              || release_address[b] == copy_address[b]);
      assert ((release_menable[b] && release_wenable[b]) == (copy_menable[b] && copy_wenable[b]));
      assert (!(release_menable[b] && release_wenable[b])
              || (release_address[b] == copy_address[b] && release_bank_data[b] == copy_bank_data[b]));
    end
  end

  // ===========================================================================
  // Invariant
  // ===========================================================================

  // read_valid may differ from the start of a reset until the first clock
  // edge after it. At that edge the copy reads every bank once more, and its
  // outer tag runs down the pipeline for three edges, so its parity return
  // differs after the fourth. A bank word that only the copy read is never
  // selected, because any selection of a bank follows a read of it by both.
  // The stage registers stay empty until the eighth edge, so no parity is
  // captured from the difference.
  logic [7:0] release_readout_2;
  logic [7:0] release_readout_3;

  for (genvar b = 0; b < BANKS; b++) begin : g_select
    assign release_readout_2[b] = u_release_xbar.readout_tag_valid[2] && u_release_xbar.readout_tag_bank[2] == 3'(b);
    assign release_readout_3[b] = u_release_xbar.readout_tag_valid[3] && u_release_xbar.readout_tag_bank[3] == 3'(b);

    always_comb begin
      assert (!(u_release_xbar.readout_tag_valid[1] && u_release_xbar.readout_tag_bank[1] == 3'(b))
              || (release_menable[b] && release_renable[b] && copy_menable[b] && copy_renable[b]));
      assert (!u_release_xbar.outer_tag_valid[1] || (release_menable[b] && release_renable[b]));
      assert (!u_copy_xbar.outer_tag_valid[1] || (copy_menable[b] && copy_renable[b]));
      assert (release_dout[b] == copy_dout[b] || (!release_readout_2[b] && !u_release_xbar.outer_tag_valid[2]));
      assert (u_release_xbar.g_bank[b].read_data_q == u_copy_xbar.g_bank[b].read_data_q
              || (!release_readout_3[b] && !u_release_xbar.outer_tag_valid[3]));
    end
  end

  always_comb begin
    assert (edges == 4'd15 || slot_count == 6'(edges));
    assert (edges != 4'd0 || !fill_valid);
    assert (release_read == copy_read || (edges == 4'd0 && !release_read));
    assert (edges != 4'd0 || (release_menable == '0 && copy_menable == '0 && release_renable == '0
                              && copy_renable == '0 && u_release_xbar.outer_tag_valid == '0
                              && u_copy_xbar.outer_tag_valid == '0 && u_release_xbar.readout_tag_valid == '0));
    assert (edges == 4'd1 || (release_menable == copy_menable && release_renable == copy_renable));
    assert (edges <= 4'd1 || (release_address == copy_address && release_bank_data == copy_bank_data));
    assert (release_wenable == copy_wenable);
    assert (u_release_xbar.readout_tag_valid == u_copy_xbar.readout_tag_valid);
    assert (u_release_xbar.readout_tag_bank == u_copy_xbar.readout_tag_bank);
    assert (u_release_xbar.readout_tag_track == u_copy_xbar.readout_tag_track);
    assert (u_release_xbar.outer_tag_rotation == u_copy_xbar.outer_tag_rotation);
    assert ((u_release_xbar.outer_tag_valid & ~u_copy_xbar.outer_tag_valid) == '0);
    assert (u_release_xbar.outer_tag_valid == u_copy_xbar.outer_tag_valid
            || (edges >= 4'd1 && edges <= 4'd3
                && (u_release_xbar.outer_tag_valid ^ u_copy_xbar.outer_tag_valid) == 3'(1 << (edges - 4'd1))));
    assert (release_parity == copy_parity || edges == 4'd4 || edges == 4'd0);
    assert (edges > 4'd3 || !u_release.stage_a_valid);
    assert (edges > 4'd7 || (!u_release.stage_b_valid && !u_copy.stage_b_valid));
    assert (u_release.stage_a_valid == u_copy.stage_a_valid);
    assert (u_release.stage_a_column == u_copy.stage_a_column);
    assert (u_release.stage_a_half == u_copy.stage_a_half);
    assert (u_release.stage_a_last == u_copy.stage_a_last);
    assert (u_release.stage_a_data == u_copy.stage_a_data);
    assert (u_release.stage_b_column == u_copy.stage_b_column);
    assert (u_release.stage_b_half == u_copy.stage_b_half);
    assert (u_release.stage_b_last == u_copy.stage_b_last);
    assert (u_release.stage_b_data == u_copy.stage_b_data);
    assert (u_release.u_stage_gate.u_icg.enable == u_copy.u_stage_gate.u_icg.enable);
    assert (u_release.u_capture_gate.u_icg.enable == u_copy.u_capture_gate.u_icg.enable);
    assert (u_release.u_update_gate.u_icg.enable == u_copy.u_update_gate.u_icg.enable);
    assert (u_release.stage_b_valid == u_copy.stage_b_valid);
    assert (u_release.write_valid == u_copy.write_valid);
    assert (u_release.set_complete == u_copy.set_complete);
    assert (u_release.parity_old == u_copy.parity_old);
    assert (u_release.write_data == u_copy.write_data);
  end

endmodule
