// ============================================================================
// rd_sched.sv : readout slot schedule and track timing
// ============================================================================

module rd_sched
  import dsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  slot_count,

  // Readout position from seq_ctrl
  input  read_state_t read_state,
  input  logic [1:0]  read_row,
  input  logic [5:0]  read_period,
  input  logic [3:0]  read_set,
  input  logic        read_continue,

  // Readout request
  output logic        request_valid,
  output logic [2:0]  request_bank,
  output logic [9:0]  request_address,
  output logic [3:0]  request_track,

  // Track timing, each for the cycle in which it is high
  output logic        track_row,
  output logic        track_data,
  output logic        word_start,
  output logic        byte_start,
  output logic        byte_middle,
  output logic        set_start
);

  logic        fetch_valid_next;
  logic [5:0]  fetch_word_next;
  logic [1:0]  fetch_row_next;
  logic [3:0]  fetch_set_next;
  logic        fetch_valid;
  logic [5:0]  fetch_word;
  logic [1:0]  fetch_row;
  logic [3:0]  fetch_set;

  logic [3:0]  slot_track;
  logic [3:0]  row_low;

  logic        period_row;
  logic        period_data;
  logic        successor_row;
  logic        successor_data;
  logic        successor_first;
  logic [5:0]  count_next;
  logic        cycle_row;
  logic        cycle_data;
  logic        cycle_first;

  // ==========================================================================
  // Fetch plan
  // ==========================================================================

  // Taken at count 61 from the period in progress. Its requests, one a
  // track, are captured during the next period, and fetch the word that
  // the tracks send in the period after that.
  always_comb begin
    fetch_valid_next = 1'b0;
    fetch_word_next  = read_period + 6'd2;
    fetch_row_next   = read_row;
    fetch_set_next   = read_set;
    case (read_state)
      READ_SEND: begin
        if (read_period < LAST_DATA_PERIOD - 6'd1) begin
          fetch_valid_next = 1'b1;
        end else if (read_period >= FIRST_PARITY_PERIOD) begin
          fetch_word_next = read_period - FIRST_PARITY_PERIOD;
          if (read_row != LAST_ROW) begin
            fetch_valid_next = 1'b1;
            fetch_row_next   = read_row + 2'd1;
          end else begin
            fetch_valid_next = read_continue;
            fetch_row_next   = 2'd0;
            fetch_set_next   = read_set + 4'd1;
          end
        end
      end
      READ_LEAD: begin
        fetch_valid_next = 1'b1;
        fetch_word_next  = read_period - FIRST_PARITY_PERIOD;
        fetch_row_next   = 2'd0;
      end
      default: begin
        fetch_valid_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_word  <= '0;
      fetch_row   <= '0;
      fetch_set   <= '0;
    end else if (slot_count == FETCH_STEP_COUNT) begin
      fetch_valid <= fetch_valid_next;
      fetch_word  <= fetch_word_next;
      fetch_row   <= fetch_row_next;
      fetch_set   <= fetch_set_next;
    end
  end

  // ==========================================================================
  // Readout requests
  // ==========================================================================

  // Row r of set n goes to track (r+n) mod 16, so track t's row is
  // {fetch_row, t-n}.
  assign slot_track = slot_count[5:2] + 4'd1;
  assign row_low    = slot_track - fetch_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid   <= 1'b0;
      request_bank    <= '0;
      request_address <= '0;
      request_track   <= '0;
    end else begin
      request_valid   <= fetch_valid & (slot_count[1:0] == REQUEST_PHASE);
      request_bank    <= row_low[2:0] + fetch_word[2:0];
      request_address <= {fetch_set[0], fetch_row, row_low, fetch_word[5:3]};
      request_track   <= slot_track;
    end
  end

  // ==========================================================================
  // Track timing
  // ==========================================================================

  // The period in progress, and the one that follows it at count 2
  assign period_row   = (read_state == READ_SEND);
  assign period_data  = period_row & (read_period <= LAST_DATA_PERIOD);

  always_comb begin
    successor_row   = 1'b0;
    successor_data  = 1'b0;
    successor_first = 1'b0;
    case (read_state)
      READ_SEND: begin
        if (read_period != LAST_PERIOD) begin
          successor_row  = 1'b1;
          successor_data = (read_period < LAST_DATA_PERIOD);
        end else if (read_row != LAST_ROW) begin
          successor_row  = 1'b1;
          successor_data = 1'b1;
        end else begin
          successor_row   = read_continue;
          successor_data  = read_continue;
          successor_first = read_continue;
        end
      end
      READ_LEAD: begin
        successor_row   = (read_period == LAST_PERIOD);
        successor_data  = (read_period == LAST_PERIOD);
        successor_first = (read_period == LAST_PERIOD);
      end
      default: begin
        successor_row = 1'b0;
      end
    endcase
  end

  // Registered for the cycle they describe, so the first cycle of a period
  // takes the successor, which is known a period ahead. The one exception,
  // idle to lead-in, has no track activity in its first period.
  assign count_next  = slot_count + 6'd1;
  assign cycle_row   = (count_next == WORD_START_COUNT) ? successor_row : period_row;
  assign cycle_data  = (count_next == WORD_START_COUNT) ? successor_data : period_data;
  assign cycle_first = (count_next == WORD_START_COUNT) & successor_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_row   <= 1'b0;
      track_data  <= 1'b0;
      word_start  <= 1'b0;
      byte_start  <= 1'b0;
      byte_middle <= 1'b0;
      set_start   <= 1'b0;
    end else begin
      track_row   <= cycle_row;
      track_data  <= cycle_data;
      word_start  <= cycle_data & (count_next == WORD_START_COUNT);
      byte_start  <= cycle_row & (count_next[2:0] == WORD_START_COUNT[2:0]);
      byte_middle <= cycle_row & (count_next[2:0] == WORD_START_COUNT[2:0] + 3'd4);
      set_start   <= cycle_first;
    end
  end

endmodule
