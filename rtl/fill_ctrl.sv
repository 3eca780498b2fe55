// ============================================================================
// fill_ctrl.sv : input word placement and fill writes
// ============================================================================

module fill_ctrl
  import dsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slot_phase,

  // Buffer permission
  input  logic        fill_allow,
  input  logic        fill_half,
  input  logic        set_complete,

  // FIFO head
  input  logic [63:0] fifo_data,
  input  logic        fifo_valid,
  output logic        fifo_pop,

  // Fill write request
  output logic        fill_valid,
  output logic [2:0]  fill_bank,
  output logic [9:0]  fill_address,
  output logic [63:0] fill_data,
  input  logic        fill_grant,

  // Word to the outer encoder
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [5:0]  word_column,
  output logic        word_half,
  output logic        word_first,
  output logic        word_last
);

  logic [5:0] row;
  logic [5:0] column;
  logic       draining;
  logic       last_column;
  logic       last_word;

  // ==========================================================================
  // Pop
  // ==========================================================================

  // One word a frame, which is the outer encoder's rate. A fill write is
  // granted at the latest in slot 2 of its own frame, so the request
  // register is always free again by the next pop phase.
  assign last_column = (column == LAST_COLUMN);
  assign last_word   = last_column & (row == LAST_DATA_ROW);
  assign fifo_pop    = (slot_phase == POP_PHASE) & fifo_valid & fill_allow & ~draining & ~fill_valid;

  // ==========================================================================
  // Position
  // ==========================================================================

  // After the last word of a set no word is taken until its parity is
  // written, so that the owner of the next half is decided first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row      <= '0;
      column   <= '0;
      draining <= 1'b0;
    end else begin
      if (fifo_pop) begin
        if (last_column) begin
          column <= '0;
        end else begin
          column <= column + 6'd1;
        end
        if (last_word) begin
          row <= '0;
        end else if (last_column) begin
          row <= row + 6'd1;
        end
      end
      if (fifo_pop & last_word) begin
        draining <= 1'b1;
      end else if (set_complete) begin
        draining <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Fill write request
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid   <= 1'b0;
      fill_bank    <= '0;
      fill_address <= '0;
    end else if (fifo_pop) begin
      fill_valid   <= 1'b1;
      fill_bank    <= row[2:0] + column[2:0];
      fill_address <= {fill_half, row, column[5:3]};
    end else if (fill_grant) begin
      fill_valid   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      fill_data <= fifo_data;
    end
  end

  // ==========================================================================
  // Word to the outer encoder
  // ==========================================================================

  assign word_valid  = fifo_pop;
  assign word_data   = fifo_data;
  assign word_column = column;
  assign word_half   = fill_half;
  assign word_first  = (row == 6'd0);
  assign word_last   = last_word;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  fill_granted_in_frame: assert property (@(posedge clk) disable iff (!rst_n)
    (slot_phase != 2'd2) || !fill_valid);

  complete_after_fill: assert property (@(posedge clk) disable iff (!rst_n)
    !set_complete || (draining && !fill_valid));

endmodule
