// ============================================================================
// seq_ctrl.sv : run, buffer ownership and readout sequence
// ============================================================================

module seq_ctrl
  import dsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hard_rst_n,

  // Ring
  input  logic        start_pulse,
  input  logic [15:0] run_sets,
  output logic        run_active,
  output logic        sent_toggle,
  output logic        underrun_toggle,

  // Slot cycle
  output logic [5:0]  slot_count,

  // Fill side
  input  logic        set_complete,
  output logic        fill_allow,
  output logic        fill_half,

  // Readout position, for the period that starts at count 2
  output read_state_t read_state,
  output logic [1:0]  read_row,
  output logic [5:0]  read_period,
  output logic [3:0]  read_set,
  output logic        read_continue
);

  logic [15:0] fill_count;
  logic [15:0] read_count;
  logic [1:0]  held_sets;
  logic [1:0]  held_with_new;
  logic        period_step;
  logic        last_set;
  logic        fill_done;
  logic        run_start;

  read_state_t state_next;
  logic [1:0]  row_next;
  logic [5:0]  period_next;
  logic        continue_next;
  logic        run_end;
  logic        set_sent;
  logic        underrun;
  logic        sent_event;
  logic        underrun_event;

  // ==========================================================================
  // Slot cycle
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 6'd1;
    end
  end

  assign period_step = (slot_count == PERIOD_STEP_COUNT);

  // ==========================================================================
  // Buffer ownership
  // ==========================================================================

  // held_sets counts complete sets whose readout has not ended (0 to 2).
  // Sets are filled and read in order, so the set being filled goes to the
  // half that the held sets leave free. set_complete is high in the cycle
  // whose edge latches the last parity write, and counts at that edge.
  assign run_start     = start_pulse & ~run_active;
  assign held_with_new = held_sets + {1'b0, set_complete};
  assign last_set      = (run_sets != 16'd0) & (read_count == run_sets - 16'd1);
  assign fill_done     = (run_sets != 16'd0) & (fill_count == run_sets);
  assign fill_allow    = run_active & (held_sets != 2'd2) & ~fill_done;
  assign fill_half     = fill_count[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_sets  <= '0;
      fill_count <= '0;
    end else begin
      held_sets <= held_with_new - {1'b0, period_step & set_sent};
      if (run_start) begin
        fill_count <= '0;
      end else if (set_complete) begin
        fill_count <= fill_count + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Readout sequence
  // ==========================================================================

  // Steps once a period, at count 1. A set follows its predecessor only if
  // it is complete when the last row's parity periods begin. The lead-in
  // starts at the first step where a complete set is waiting, so the first
  // bit leaves 129 to 192 cycles after completion.
  always_comb begin
    state_next    = read_state;
    row_next      = read_row;
    period_next   = read_period;
    continue_next = read_continue;
    run_end       = 1'b0;
    set_sent      = 1'b0;
    underrun      = 1'b0;
    case (read_state)
      READ_IDLE: begin
        if (run_active && (held_with_new != 2'd0)) begin
          state_next  = READ_LEAD;
          period_next = FIRST_PARITY_PERIOD;
        end
      end
      READ_LEAD: begin
        if (read_period == FIRST_PARITY_PERIOD) begin
          period_next = LAST_PERIOD;
        end else begin
          state_next  = READ_SEND;
          row_next    = 2'd0;
          period_next = 6'd0;
        end
      end
      READ_SEND: begin
        if (read_period != LAST_PERIOD) begin
          period_next = read_period + 6'd1;
          if ((read_row == LAST_ROW) && (read_period == LAST_DATA_PERIOD)) begin
            continue_next = ~last_set & (held_with_new == 2'd2);
          end
        end else if (read_row != LAST_ROW) begin
          row_next    = read_row + 2'd1;
          period_next = 6'd0;
        end else begin
          set_sent      = 1'b1;
          continue_next = 1'b0;
          row_next      = 2'd0;
          period_next   = 6'd0;
          if (read_continue) begin
            state_next = READ_SEND;
          end else if (last_set) begin
            state_next = READ_IDLE;
            run_end    = 1'b1;
          end else begin
            underrun = 1'b1;
            if (held_with_new == 2'd2) begin
              state_next  = READ_LEAD;
              period_next = FIRST_PARITY_PERIOD;
            end else begin
              state_next  = READ_IDLE;
            end
          end
        end
      end
      default: begin
        state_next = READ_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state    <= READ_IDLE;
      read_row      <= '0;
      read_period   <= '0;
      read_continue <= 1'b0;
      read_count    <= '0;
      run_active    <= 1'b0;
    end else begin
      if (period_step) begin
        read_state    <= state_next;
        read_row      <= row_next;
        read_period   <= period_next;
        read_continue <= continue_next;
      end
      if (run_start) begin
        read_count <= '0;
      end else if (period_step & set_sent) begin
        read_count <= read_count + 16'd1;
      end
      if (run_start) begin
        run_active <= 1'b1;
      end else if (period_step & run_end) begin
        run_active <= 1'b0;
      end
    end
  end

  assign read_set = read_count[3:0];

  // ==========================================================================
  // Events
  // ==========================================================================

  // Each event is first registered here, in the soft reset's domain, at the
  // edge that begins the last bit cycle of a set: sent for every set, and
  // underrun when no set follows although the run goes on. The asynchronous
  // clear of a soft reset can only take these registers to 0, so a register
  // that catches a partly cleared sequence is itself cleared before the next
  // edge, as the clear reaches all its loads within one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_event     <= 1'b0;
      underrun_event <= 1'b0;
    end else begin
      sent_event     <= period_step & set_sent;
      underrun_event <= period_step & underrun;
    end
  end

  // The toggles survive a soft reset, so that neither it nor its end makes
  // an event. Each takes its register alone, at the edge that ends the last
  // bit cycle, so a set counts only if its last bit was held for its whole
  // cycle.
  always_ff @(posedge clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      sent_toggle     <= 1'b0;
      underrun_toggle <= 1'b0;
    end else begin
      if (sent_event) begin
        sent_toggle <= ~sent_toggle;
      end
      if (underrun_event) begin
        underrun_toggle <= ~underrun_toggle;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  held_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    held_with_new != 2'd3);

  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !run_start || ((read_state == READ_IDLE) && (held_sets == 2'd0)));

endmodule
