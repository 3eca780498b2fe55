// ============================================================================
// dsf_core.sv : data set formatter core
// ============================================================================

module dsf_core
  import dsf_pkg::*;
#(
  parameter int TRACK_ENCODERS = 16          // 8 to 16
) (
  input  logic [15:0] in_data,
  input  logic        in_valid,
  input  logic        in_clk,
  output logic        in_stall,
  output logic [15:0] trk_data,
  output logic        trk_clk,
  output logic        trk_strobe,
  input  logic        ring_clk,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        fault,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en
);

  // Encoders below PAIRED serve two adjacent tracks, the rest one each
  localparam int PAIRED = TRACK_COUNT - TRACK_ENCODERS;

  // Clocks and resets
  logic              in_clk_m;
  logic              ring_clk_m;
  logic              soft_reset;
  logic              soft_or_hard_rst_n;
  logic              core_hard_rst_n;
  logic              core_rst_n;
  logic              in_hard_rst_n;
  logic              in_rst_n;
  logic              in_data_rst_n;
  logic              ring_rst_n;

  // Input port and ring
  logic              ovf_req;
  logic              ovf_ack;
  logic [63:0]       fifo_data;
  logic              fifo_valid;
  logic              fifo_pop;
  logic              fifo_filled;
  logic              start_pulse;
  logic [15:0]       run_sets;
  logic              sent_toggle;
  logic              underrun_toggle;
  logic              run_active;

  // Sequence
  logic [5:0]        slot_count;
  logic              set_complete;
  logic              fill_allow;
  logic              fill_half;
  read_state_t       read_state;
  logic [1:0]        read_row;
  logic [5:0]        read_period;
  logic [3:0]        read_set;
  logic              read_continue;

  // Fill
  logic              fill_valid;
  logic [2:0]        fill_bank;
  logic [9:0]        fill_address;
  logic [63:0]       fill_data;
  logic              fill_grant;
  logic              word_valid;
  logic [63:0]       word_data;
  logic [5:0]        word_column;
  logic              word_half;
  logic              word_first;
  logic              word_last;

  // Outer encoder
  logic              outer_read;
  logic [5:0]        outer_read_column;
  logic              outer_read_half;
  logic              outer_write;
  logic [5:0]        outer_write_column;
  logic              outer_write_half;
  logic [7:0][63:0]  outer_write_data;
  logic [7:0][63:0]  parity_return;

  // Readout
  logic              request_valid;
  logic [2:0]        request_bank;
  logic [9:0]        request_address;
  logic [3:0]        request_track;
  logic [63:0]       readout_word;
  logic [15:0]       readout_load;
  logic              track_row;
  logic              track_data;
  logic              word_start;
  logic              byte_start;
  logic              byte_middle;
  logic              set_start;

  // Banks
  logic [7:0]        bank_menable;
  logic [7:0]        bank_wenable;
  logic [7:0]        bank_renable;
  logic [7:0][9:0]   bank_address;
  logic [7:0][63:0]  bank_write_data;
  logic [7:0][63:0]  bank_read_data;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  clk_mux u_in_clk_mux (
    .clk0    (in_clk),
    .clk1    (core_clk),
    .sel     (test_mode),
    .clk_out (in_clk_m)
  );

  clk_mux u_ring_clk_mux (
    .clk0    (ring_clk),
    .clk1    (core_clk),
    .sel     (test_mode),
    .clk_out (ring_clk_m)
  );

  assign trk_clk = core_clk;

  // The soft reset register is itself in a scan chain, so it is kept off the
  // synchronizers' asynchronous clears in test modes, where rst_n alone
  // must control every reset.
  assign soft_or_hard_rst_n = rst_n & ~(soft_reset & ~test_mode);

  rst_sync u_rst_core_hard (
    .clk        (core_clk),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (core_hard_rst_n)
  );

  rst_sync u_rst_core (
    .clk        (core_clk),
    .arst_n     (soft_or_hard_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (core_rst_n)
  );

  rst_sync u_rst_in_hard (
    .clk        (in_clk_m),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (in_hard_rst_n)
  );

  rst_sync u_rst_in (
    .clk        (in_clk_m),
    .arst_n     (soft_or_hard_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (in_rst_n)
  );

  // The rest of the in_clk side follows u_rst_in two edges later, so that
  // a soft reset clears it on a clock edge (in_port)
  rst_follow u_rst_in_data (
    .clk        (in_clk_m),
    .arst_n     (rst_n),
    .rst_n_in   (in_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (in_data_rst_n)
  );

  rst_sync u_rst_ring (
    .clk        (ring_clk_m),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (ring_rst_n)
  );

  // ==========================================================================
  // Input port and register ring
  // ==========================================================================

  in_port u_in_port (
    .in_clk        (in_clk_m),
    .in_rst_n      (in_rst_n),
    .in_data_rst_n (in_data_rst_n),
    .in_hard_rst_n (in_hard_rst_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_stall      (in_stall),
    .ovf_req       (ovf_req),
    .ovf_ack       (ovf_ack),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fifo_data     (fifo_data),
    .fifo_valid    (fifo_valid),
    .fifo_pop      (fifo_pop)
  );

  // The FIFO's state for STATUS.EMPTY, registered in the soft reset's domain
  // so that the report register in the ring, which rst_n alone resets, takes
  // a single register that a soft reset can only clear.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_filled <= 1'b0;
    end else begin
      fifo_filled <= fifo_valid;
    end
  end

  ring_slave u_ring (
    .ring_clk        (ring_clk_m),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .fault           (fault),
    .soft_reset      (soft_reset),
    .ovf_req         (ovf_req),
    .ovf_ack         (ovf_ack),
    .core_clk        (core_clk),
    .core_hard_rst_n (core_hard_rst_n),
    .start_pulse     (start_pulse),
    .run_sets        (run_sets),
    .sent_toggle     (sent_toggle),
    .underrun_toggle (underrun_toggle),
    .run_active      (run_active),
    .fifo_empty      (~fifo_filled)
  );

  // ==========================================================================
  // Sequence and fill
  // ==========================================================================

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

  fill_ctrl u_fill (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .slot_phase   (slot_count[1:0]),
    .fill_allow   (fill_allow),
    .fill_half    (fill_half),
    .set_complete (set_complete),
    .fifo_data    (fifo_data),
    .fifo_valid   (fifo_valid),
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

  // ==========================================================================
  // Outer encoder
  // ==========================================================================

  outer_enc u_outer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .slot_phase    (slot_count[1:0]),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_column   (word_column),
    .word_half     (word_half),
    .word_first    (word_first),
    .word_last     (word_last),
    .parity_return (parity_return),
    .read_valid    (outer_read),
    .read_column   (outer_read_column),
    .read_half     (outer_read_half),
    .write_valid   (outer_write),
    .write_column  (outer_write_column),
    .write_half    (outer_write_half),
    .write_data    (outer_write_data),
    .set_complete  (set_complete)
  );

  // ==========================================================================
  // Crossbar and banks
  // ==========================================================================

  bank_xbar u_xbar (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .readout_valid      (request_valid),
    .readout_bank       (request_bank),
    .readout_address    (request_address),
    .readout_track      (request_track),
    .outer_read         (outer_read),
    .outer_read_column  (outer_read_column),
    .outer_read_half    (outer_read_half),
    .outer_write        (outer_write),
    .outer_write_column (outer_write_column),
    .outer_write_half   (outer_write_half),
    .outer_write_data   (outer_write_data),
    .fill_valid         (fill_valid),
    .fill_bank          (fill_bank),
    .fill_address       (fill_address),
    .fill_data          (fill_data),
    .fill_grant         (fill_grant),
    .bank_menable       (bank_menable),
    .bank_wenable       (bank_wenable),
    .bank_renable       (bank_renable),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .bank_read_data     (bank_read_data),
    .parity_return      (parity_return),
    .readout_word       (readout_word),
    .readout_load       (readout_load)
  );

  sram_bank u_bank_0 (
    .clk        (core_clk),
    .menable    (bank_menable[0]),
    .wenable    (bank_wenable[0]),
    .renable    (bank_renable[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  sram_bank u_bank_1 (
    .clk        (core_clk),
    .menable    (bank_menable[1]),
    .wenable    (bank_wenable[1]),
    .renable    (bank_renable[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  sram_bank u_bank_2 (
    .clk        (core_clk),
    .menable    (bank_menable[2]),
    .wenable    (bank_wenable[2]),
    .renable    (bank_renable[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  sram_bank u_bank_3 (
    .clk        (core_clk),
    .menable    (bank_menable[3]),
    .wenable    (bank_wenable[3]),
    .renable    (bank_renable[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  sram_bank u_bank_4 (
    .clk        (core_clk),
    .menable    (bank_menable[4]),
    .wenable    (bank_wenable[4]),
    .renable    (bank_renable[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_data[4]),
    .read_data  (bank_read_data[4])
  );

  sram_bank u_bank_5 (
    .clk        (core_clk),
    .menable    (bank_menable[5]),
    .wenable    (bank_wenable[5]),
    .renable    (bank_renable[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_data[5]),
    .read_data  (bank_read_data[5])
  );

  sram_bank u_bank_6 (
    .clk        (core_clk),
    .menable    (bank_menable[6]),
    .wenable    (bank_wenable[6]),
    .renable    (bank_renable[6]),
    .address    (bank_address[6]),
    .write_data (bank_write_data[6]),
    .read_data  (bank_read_data[6])
  );

  sram_bank u_bank_7 (
    .clk        (core_clk),
    .menable    (bank_menable[7]),
    .wenable    (bank_wenable[7]),
    .renable    (bank_renable[7]),
    .address    (bank_address[7]),
    .write_data (bank_write_data[7]),
    .read_data  (bank_read_data[7])
  );

  // ==========================================================================
  // Readout and tracks
  // ==========================================================================

  rd_sched u_rd_sched (
    .clk             (core_clk),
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

  for (genvar e = 0; e < TRACK_ENCODERS; e++) begin : g_trk

    localparam int ENCODER_TRACKS = (e < PAIRED) ? 2 : 1;
    localparam int FIRST_TRACK    = (e < PAIRED) ? 2 * e : e + PAIRED;

    trk_enc #(
      .TRACKS (ENCODER_TRACKS)
    ) u_trk (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .readout_word (readout_word),
      .readout_load (readout_load[FIRST_TRACK +: ENCODER_TRACKS]),
      .track_row    (track_row),
      .track_data   (track_data),
      .word_start   (word_start),
      .byte_start   (byte_start),
      .byte_middle  (byte_middle),
      .track_bit    (trk_data[FIRST_TRACK +: ENCODER_TRACKS])
    );

  end

  // Strobe output register, timed with the track output registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trk_strobe <= 1'b0;
    end else begin
      trk_strobe <= set_start;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  encoder_count: assert property (@(posedge core_clk)
    (TRACK_ENCODERS >= 8) && (TRACK_ENCODERS <= TRACK_COUNT));

endmodule
