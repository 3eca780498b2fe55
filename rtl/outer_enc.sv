// ============================================================================
// outer_enc.sv : RS(48,40) column parity read-modify-write
// ============================================================================

module outer_enc
  import dsf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       slot_phase,

  // Input word, taken in the pop phase
  input  logic             word_valid,
  input  logic [63:0]      word_data,
  input  logic [5:0]       word_column,
  input  logic             word_half,
  input  logic             word_first,
  input  logic             word_last,

  // Parity rows 40 to 47 of the column, in row order
  input  logic [7:0][63:0] parity_return,

  // Requests to the banks
  output logic             read_valid,
  output logic [5:0]       read_column,
  output logic             read_half,
  output logic             write_valid,
  output logic [5:0]       write_column,
  output logic             write_half,
  output logic [7:0][63:0] write_data,

  // Parity write of word (39, 57) latched at the end of this cycle
  output logic             set_complete
);

  logic             frame_edge;
  logic             stage_enable;
  logic             capture_enable;
  logic             update_enable;
  logic             stage_clk;
  logic             capture_clk;
  logic             update_clk;

  // Word stages: A from the pop, B from A one frame later
  logic             stage_a_valid;
  logic [63:0]      stage_a_data;
  logic [5:0]       stage_a_column;
  logic             stage_a_half;
  logic             stage_a_last;
  logic             stage_b_valid;
  logic [63:0]      stage_b_data;
  logic [5:0]       stage_b_column;
  logic             stage_b_half;
  logic             stage_b_last;

  logic [7:0][63:0] parity_old;
  logic [7:0][63:0] parity_new;
  logic [7:0][63:0] parity_banked;

  // ==========================================================================
  // Control
  // ==========================================================================

  // A word popped at the end of phase 3 is read in slot 1 of the next frame,
  // captured at the end of phase 0 one frame later, updated at the end of
  // phase 1 and written in slot 3, so two words can be in flight.
  assign frame_edge     = (slot_phase == POP_PHASE);
  assign stage_enable   = frame_edge & (word_valid | stage_a_valid);
  assign capture_enable = (slot_phase == CAPTURE_PHASE) & stage_b_valid;
  assign update_enable  = (slot_phase == UPDATE_PHASE) & stage_b_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      read_valid    <= 1'b0;
      write_valid   <= 1'b0;
      set_complete  <= 1'b0;
    end else begin
      if (frame_edge) begin
        stage_a_valid <= word_valid;
        stage_b_valid <= stage_a_valid;
      end
      read_valid   <= frame_edge & word_valid & ~word_first;
      write_valid  <= update_enable;
      set_complete <= write_valid & stage_b_last;
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  clk_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_enable),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  clk_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture_enable),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  clk_gate u_update_gate (
    .clk     (clk),
    .enable  (update_enable),
    .scan_en (scan_en),
    .gclk    (update_clk)
  );

  // ==========================================================================
  // Word stages
  // ==========================================================================

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_column <= '0;
      stage_a_half   <= 1'b0;
      stage_a_last   <= 1'b0;
      stage_b_column <= '0;
      stage_b_half   <= 1'b0;
      stage_b_last   <= 1'b0;
    end else begin
      stage_a_column <= word_column;
      stage_a_half   <= word_half;
      stage_a_last   <= word_last;
      stage_b_column <= stage_a_column;
      stage_b_half   <= stage_a_half;
      stage_b_last   <= stage_a_last;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_a_data <= word_data;
    stage_b_data <= stage_a_data;
  end

  assign read_column  = stage_a_column;
  assign read_half    = stage_a_half;
  assign write_column = stage_b_column;
  assign write_half   = stage_b_half;

  // ==========================================================================
  // Parity capture
  // ==========================================================================

  // No read is made for row 0, and the crossbar then returns zero, which is
  // the old parity of a new column.
  always_ff @(posedge capture_clk) begin
    parity_old <= parity_return;
  end

  // ==========================================================================
  // Parity update
  // ==========================================================================

  // Remainder of each byte lane
  always_comb begin
    logic [63:0] remainder;
    logic [63:0] remainder_next;
    logic [7:0]  feedback;
    parity_new = '0;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++) begin
        remainder[63 - 8 * i -: 8] = parity_old[i][63 - 8 * k -: 8];
      end
      feedback       = stage_b_data[63 - 8 * k -: 8] ^ remainder[63:56];
      remainder_next = rs_step(remainder, feedback);
      for (int i = 0; i < 8; i++) begin
        parity_new[i][63 - 8 * k -: 8] = remainder_next[63 - 8 * i -: 8];
      end
    end
  end

  // Back into bank order
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      parity_banked[b] = parity_new[3'(b) - stage_b_column[2:0]];
    end
  end

  always_ff @(posedge update_clk) begin
    write_data <= parity_banked;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  pop_in_phase: assert property (@(posedge clk) disable iff (!rst_n)
    !word_valid || frame_edge);

endmodule
