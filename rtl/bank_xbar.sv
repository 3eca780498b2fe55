// ============================================================================
// bank_xbar.sv : bank arbiter, request and return crossbar
// ============================================================================

module bank_xbar
  import dsf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Readout requests
  input  logic              readout_valid,
  input  logic [2:0]        readout_bank,
  input  logic [9:0]        readout_address,
  input  logic [3:0]        readout_track,

  // Outer encoder requests, all eight banks at once
  input  logic              outer_read,
  input  logic [5:0]        outer_read_column,
  input  logic              outer_read_half,
  input  logic              outer_write,
  input  logic [5:0]        outer_write_column,
  input  logic              outer_write_half,
  input  logic [7:0][63:0]  outer_write_data,

  // Fill writes
  input  logic              fill_valid,
  input  logic [2:0]        fill_bank,
  input  logic [9:0]        fill_address,
  input  logic [63:0]       fill_data,
  output logic              fill_grant,

  // Banks
  output logic [7:0]        bank_menable,
  output logic [7:0]        bank_wenable,
  output logic [7:0]        bank_renable,
  output logic [7:0][9:0]   bank_address,
  output logic [7:0][63:0]  bank_write_data,
  input  logic [7:0][63:0]  bank_read_data,

  // Returns
  output logic [7:0][63:0]  parity_return,
  output logic [63:0]       readout_word,
  output logic [15:0]       readout_load
);

  logic              outer_hit;
  logic              outer_half;
  logic [5:0]        outer_column;
  logic [7:0]        readout_hit;
  logic [7:0][63:0]  read_data;

  // Read tags along the pipeline, stage 1 at the bank request register
  logic [3:1]        readout_tag_valid;
  logic [3:1][2:0]   readout_tag_bank;
  logic [3:1][3:0]   readout_tag_track;
  logic [3:1]        outer_tag_valid;
  logic [3:1][2:0]   outer_tag_rotation;

  logic [7:0]        readout_select;
  logic [7:0]        outer_select;
  logic [63:0]       readout_word_next;
  logic [7:0][63:0]  parity_return_next;

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  // Readout, outer encoder and fill come in fixed slots of the four-cycle
  // frame, so readout never meets the outer encoder and always wins a bank.
  assign outer_hit    = outer_read | outer_write;
  assign outer_half   = outer_write ? outer_write_half : outer_read_half;
  assign outer_column = outer_write ? outer_write_column : outer_read_column;

  for (genvar b = 0; b < BANKS; b++) begin : g_hit
    assign readout_hit[b] = readout_valid & (readout_bank == 3'(b));
  end

  assign fill_grant = fill_valid & ~readout_hit[fill_bank] & ~outer_hit;

  // ==========================================================================
  // Bank channels
  // ==========================================================================

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    logic        fill_granted;
    logic [2:0]  parity_row;
    logic [9:0]  address_next;
    logic        request_menable;
    logic        request_wenable;
    logic        request_renable;
    logic [9:0]  request_address;
    logic [63:0] request_data;
    logic [63:0] read_data_q;

    assign fill_granted = fill_valid & (fill_bank == 3'(b)) & ~readout_hit[b] & ~outer_hit;
    assign parity_row   = 3'(b) - outer_column[2:0];

    always_comb begin
      if (readout_hit[b]) begin
        address_next = readout_address;
      end else if (outer_hit) begin
        address_next = {outer_half, PARITY_ROW_TOP, parity_row, outer_column[5:3]};
      end else begin
        address_next = fill_address;
      end
    end

    // Bank request register, placed at the macro's pins
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_menable <= 1'b0;
        request_wenable <= 1'b0;
        request_renable <= 1'b0;
      end else begin
        request_menable <= readout_hit[b] | outer_hit | fill_granted;
        request_wenable <= (~readout_hit[b] & outer_write) | fill_granted;
        request_renable <= readout_hit[b] | outer_read;
      end
    end

    always_ff @(posedge clk) begin
      request_address <= address_next;
      request_data    <= outer_hit ? outer_write_data[b] : fill_data;
    end

    // Bank read-data register, placed at the macro's A_DOUT pins. The macro
    // holds A_DOUT until its next read, so it loads every cycle.
    always_ff @(posedge clk) begin
      read_data_q <= bank_read_data[b];
    end

    assign bank_menable[b]    = request_menable;
    assign bank_wenable[b]    = request_wenable;
    assign bank_renable[b]    = request_renable;
    assign bank_address[b]    = request_address;
    assign bank_write_data[b] = request_data;
    assign read_data[b]       = read_data_q;

  end

  // ==========================================================================
  // Read tags
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_tag_valid  <= '0;
      readout_tag_bank   <= '0;
      readout_tag_track  <= '0;
      outer_tag_valid    <= '0;
      outer_tag_rotation <= '0;
    end else begin
      readout_tag_valid  <= {readout_tag_valid[2:1], readout_valid};
      readout_tag_bank   <= {readout_tag_bank[2:1], readout_bank};
      readout_tag_track  <= {readout_tag_track[2:1], readout_track};
      outer_tag_valid    <= {outer_tag_valid[2:1], outer_read};
      outer_tag_rotation <= {outer_tag_rotation[2:1], outer_read_column[2:0]};
    end
  end

  // ==========================================================================
  // Return crossbar
  // ==========================================================================

  // One-hot selects, all low when no read is returning, so an idle return
  // is zero. The outer encoder relies on this for the old parity of row 0.
  for (genvar b = 0; b < BANKS; b++) begin : g_select
    assign readout_select[b] = readout_tag_valid[3] & (readout_tag_bank[3] == 3'(b));
    assign outer_select[b]   = outer_tag_valid[3] & (outer_tag_rotation[3] == 3'(b));
  end

  // Readout select
  always_comb begin
    readout_word_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      readout_word_next = readout_word_next | ({64{readout_select[b]}} & read_data[b]);
    end
  end

  // Rotation into row order: parity row 40+k of column c is in bank (k+c) mod 8
  always_comb begin
    parity_return_next = '0;
    for (int k = 0; k < BANKS; k++) begin
      for (int rotation = 0; rotation < BANKS; rotation++) begin
        parity_return_next[k] = parity_return_next[k] | ({64{outer_select[rotation]}} & read_data[(k + rotation) % BANKS]);
      end
    end
  end

  // Crossbar return register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_load <= '0;
    end else begin
      readout_load <= readout_tag_valid[3] ? (16'd1 << readout_tag_track[3]) : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    readout_word  <= readout_word_next;
    parity_return <= parity_return_next;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  readout_alone: assert property (@(posedge clk) disable iff (!rst_n)
    !readout_valid || !outer_hit);

  outer_one_kind: assert property (@(posedge clk) disable iff (!rst_n)
    !(outer_read && outer_write));

endmodule
