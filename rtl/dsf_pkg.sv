// ============================================================================
// dsf_pkg.sv : core constants and Reed-Solomon helpers
// ============================================================================

package dsf_pkg;

  // ==========================================================================
  // Format
  // ==========================================================================

  localparam int          BANKS          = 8;
  localparam int          TRACK_COUNT    = 16;
  localparam logic [5:0]  LAST_DATA_ROW  = 6'd39;
  localparam logic [5:0]  LAST_COLUMN    = 6'd57;
  localparam logic [2:0]  PARITY_ROW_TOP = 3'b101;   // rows 40 to 47 are {101, k}

  // Word periods of a row: 58 data words, then 2 periods of parity bytes
  localparam logic [5:0]  LAST_DATA_PERIOD    = 6'd57;
  localparam logic [5:0]  FIRST_PARITY_PERIOD = 6'd58;
  localparam logic [5:0]  LAST_PERIOD         = 6'd59;
  localparam logic [1:0]  LAST_ROW            = 2'd2;

  // ==========================================================================
  // Slot cycle
  // ==========================================================================

  // Track t's request leaves rd_sched at the end of count 4t-2, its bank
  // latches it in slot 0 at the end of count 4t, and the word reaches the
  // track's next-word register at the end of count 4t+3, that is at counts 3
  // to 63. A word's first bit is sent at count 2 straight from the next-word
  // register, which the word leaves at the end of that cycle. So every word
  // arrives after the register is freed (count 3 against 2) and before it is
  // needed (count 63 against 66), with one and two cycles to spare.
  localparam logic [5:0]  PERIOD_STEP_COUNT = 6'd1;    // readout state steps
  localparam logic [5:0]  WORD_START_COUNT  = 6'd2;    // first bit of a word
  localparam logic [5:0]  FETCH_STEP_COUNT  = 6'd61;   // just before track 0's request
  localparam logic [1:0]  REQUEST_PHASE     = 2'd2;    // counts 4t-2
  localparam logic [1:0]  POP_PHASE         = 2'd3;    // FIFO pop, outer read request next
  localparam logic [1:0]  CAPTURE_PHASE     = 2'd0;    // outer parity capture
  localparam logic [1:0]  UPDATE_PHASE      = 2'd1;    // outer parity update

  // ==========================================================================
  // Readout states
  // ==========================================================================

  typedef enum logic [1:0] {
    READ_IDLE = 2'd0,
    READ_LEAD = 2'd1,
    READ_SEND = 2'd2
  } read_state_t;

  // ==========================================================================
  // GF(256) and the generator
  // ==========================================================================

  localparam logic [7:0] FIELD_LOW = 8'h1D;             // x^8 = x^4+x^3+x^2+1

  // g(x) below its leading 1, highest degree first
  localparam logic [7:0] GENERATOR [8] = '{
    8'hFF, 8'h0B, 8'h51, 8'h36, 8'hEF, 8'hAD, 8'hC8, 8'h18
  };

  function automatic logic [7:0] gf_times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? FIELD_LOW : 8'h00);
  endfunction

  // Bit j of value * constant is the parity of value & masks[j]
  function automatic logic [7:0][7:0] gf_masks(input logic [7:0] constant);
    logic [7:0][7:0] masks;
    logic [7:0]      column;
    masks  = '0;
    column = constant;
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 8; j++) begin
        masks[j][b] = column[j];
      end
      column = gf_times_alpha(column);
    end
    return masks;
  endfunction

  localparam logic [7:0][7:0] GENERATOR_MASKS [8] = '{
    gf_masks(GENERATOR[0]), gf_masks(GENERATOR[1]),
    gf_masks(GENERATOR[2]), gf_masks(GENERATOR[3]),
    gf_masks(GENERATOR[4]), gf_masks(GENERATOR[5]),
    gf_masks(GENERATOR[6]), gf_masks(GENERATOR[7])
  };

  // Constant multiplier as one XOR tree a bit
  function automatic logic [7:0] gf_apply(input logic [7:0][7:0] masks,
                                          input logic [7:0]       value);
    logic [7:0] product;
    for (int j = 0; j < 8; j++) begin
      product[j] = ^(value & masks[j]);
    end
    return product;
  endfunction

  // One step of the parity division. Byte 0 (bits 63:56) of the remainder
  // is its highest coefficient, p7, and the caller forms the feedback.
  function automatic logic [63:0] rs_step(input logic [63:0] remainder,
                                          input logic [7:0]  feedback);
    logic [63:0] result;
    for (int i = 0; i < 7; i++) begin
      result[63 - 8 * i -: 8] = remainder[55 - 8 * i -: 8] ^ gf_apply(GENERATOR_MASKS[i], feedback);
    end
    result[7:0] = gf_apply(GENERATOR_MASKS[7], feedback);
    return result;
  endfunction

endpackage
