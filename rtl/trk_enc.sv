// ============================================================================
// trk_enc.sv : RS(240,232) track encoder and bit serializer
// ============================================================================

module trk_enc
  import dsf_pkg::*;
#(
  parameter int TRACKS = 1                   // 1, or 2 for adjacent tracks
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Readout bus
  input  logic [63:0]       readout_word,
  input  logic [TRACKS-1:0] readout_load,

  // Track timing
  input  logic              track_row,
  input  logic              track_data,
  input  logic              word_start,
  input  logic              byte_start,
  input  logic              byte_middle,

  // Output registers, one a track
  output logic [TRACKS-1:0] track_bit
);

  // Two codewords a track, A for even row bytes and B for odd. The ring
  // holds them in update order (A0, B0 or A0, A1, B0, B1) and steps once a
  // codeword update, so the update always works on its first entry.
  localparam int RING = 2 * TRACKS;

  logic                    main_clk;
  logic                    ring_clk;
  logic                    ring_enable;
  logic [TRACKS-1:0][7:0]  track_byte;
  logic [RING-1:0][63:0]   ring;
  logic [7:0]              step_symbol;
  logic [7:0]              feedback;
  logic [63:0]             remainder_next;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // The main clock runs only while the tracks have a row, a next-word clock
  // only for a load and the ring clock only for a step. The ring clock also
  // runs in reset, so that a clock edge clears the ring as well. A simulation
  // that starts with the reset already low sees no reset edge at all.
  assign ring_enable = byte_start | ((TRACKS == 2) & byte_middle) | ~rst_n;

  clk_gate u_main_gate (
    .clk     (clk),
    .enable  (track_row),
    .scan_en (scan_en),
    .gclk    (main_clk)
  );

  clk_gate u_ring_gate (
    .clk     (clk),
    .enable  (ring_enable),
    .scan_en (scan_en),
    .gclk    (ring_clk)
  );

  // ==========================================================================
  // Word buffer and serializer, one a track
  // ==========================================================================

  for (genvar t = 0; t < TRACKS; t++) begin : g_track

    logic        next_clk;
    logic [63:0] next_word;
    logic [63:0] current_word;
    logic [7:0]  parity_serial;
    logic        bit_next;
    logic        output_bit;

    clk_gate u_next_gate (
      .clk     (clk),
      .enable  (readout_load[t]),
      .scan_en (scan_en),
      .gclk    (next_clk)
    );

    // Next word
    always_ff @(posedge next_clk) begin
      next_word <= readout_word;
    end

    // Current word. Its first bit is sent straight from the next word, which
    // frees the next-word register one cycle earlier.
    always_ff @(posedge main_clk) begin
      if (word_start) begin
        current_word <= {next_word[62:0], 1'b0};
      end else begin
        current_word <= {current_word[62:0], 1'b0};
      end
    end

    // Parity serializer, loaded with bits 6 to 0 of the byte being sent
    always_ff @(posedge main_clk) begin
      if (byte_start) begin
        parity_serial <= {ring[t][62:56], 1'b0};
      end else begin
        parity_serial <= {parity_serial[6:0], 1'b0};
      end
    end

    assign track_byte[t] = word_start ? next_word[63:56] : current_word[63:56];

    always_comb begin
      if (!track_row) begin
        bit_next = 1'b0;
      end else if (track_data) begin
        bit_next = track_byte[t][7];
      end else if (byte_start) begin
        bit_next = ring[t][63];
      end else begin
        bit_next = parity_serial[7];
      end
    end

    // Track output register, on the free-running clock so that it holds 0
    // while the track has no row
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        output_bit <= 1'b0;
      end else begin
        output_bit <= bit_next;
      end
    end

    assign track_bit[t] = output_bit;

  end

  // ==========================================================================
  // Parity ring
  // ==========================================================================

  // Track 0 steps at each byte start. A second track's byte is held there
  // and stepped four cycles later, in mid-byte.
  if (TRACKS == 2) begin : g_hold
    logic [7:0] held_byte;

    always_ff @(posedge main_clk) begin
      if (byte_start) begin
        held_byte <= track_byte[TRACKS-1];
      end
    end

    assign step_symbol = byte_middle ? held_byte : track_byte[0];
  end else begin : g_direct
    assign step_symbol = track_byte[0];
  end

  // Parity bytes are sent by stepping with zero feedback, which shifts each
  // codeword up a byte and leaves it zero after its eighth byte, ready for
  // the next row. The reset gives the first row the same start.
  assign feedback       = (step_symbol ^ ring[0][63:56]) & {8{track_data}};
  assign remainder_next = rs_step(ring[0], feedback);

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= '0;
    end else begin
      ring <= {remainder_next, ring[RING-1:1]};
    end
  end

endmodule
