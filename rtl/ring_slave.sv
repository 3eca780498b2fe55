// ============================================================================
// ring_slave.sv : register ring slave and its clock crossings
// ============================================================================

module ring_slave (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        fault,
  output logic        soft_reset,
  input  logic        ovf_req,
  output logic        ovf_ack,
  input  logic        core_clk,
  input  logic        core_hard_rst_n,
  output logic        start_pulse,
  output logic [15:0] run_sets,
  input  logic        sent_toggle,
  input  logic        underrun_toggle,
  input  logic        run_active,
  input  logic        fifo_empty
);

  // Frame bit positions
  localparam logic [4:0] BIT_WRITE         = 5'd1;
  localparam logic [4:0] BIT_ADDRESS_FIRST = 5'd2;
  localparam logic [4:0] BIT_ADDRESS_LAST  = 5'd5;
  localparam logic [4:0] BIT_SNAPSHOT      = 5'd6;
  localparam logic [4:0] BIT_DATA_FIRST    = 5'd8;
  localparam logic [4:0] BIT_LAST          = 5'd23;

  // Register addresses
  localparam logic [1:0] ADDRESS_CTRL   = 2'd0;
  localparam logic [1:0] ADDRESS_STATUS = 2'd1;
  localparam logic [1:0] ADDRESS_COUNT  = 2'd2;
  localparam logic [1:0] ADDRESS_SETS   = 2'd3;

  logic        ring_sample;
  logic        in_frame;
  logic [4:0]  bit_index;
  logic        write_frame;
  logic [3:0]  address;
  logic [15:0] data_shift;
  logic        frame_start;
  logic        header_write;
  logic        header_address;
  logic        snapshot;
  logic        data_bit;
  logic        frame_end;
  logic        implemented;
  logic        substitute;
  logic        write_commit;
  logic [15:0] write_data;
  logic [15:0] read_value;
  logic        ctrl_write;
  logic        status_write;
  logic        count_write;
  logic        sets_write;
  logic        start_request;
  logic        start_toggle;
  logic        run_pending;
  logic        run_status;
  logic        overflow_flag;
  logic        underrun_flag;
  logic [15:0] count;
  logic [15:0] count_base;
  logic [15:0] sets;
  logic        sent_toggle_ring;
  logic        sent_toggle_previous;
  logic        sent_event;
  logic        underrun_toggle_ring;
  logic        underrun_toggle_previous;
  logic        underrun_event;
  logic        ovf_req_ring;
  logic        overflow_event;
  logic        run_active_core;
  logic        run_active_ring;
  logic        fifo_filled_core;
  logic        fifo_filled_ring;
  logic        start_toggle_core;
  logic        start_toggle_previous;
  logic        start_edge;

  // ==========================================================================
  // Frame receiver (ring_clk)
  // ==========================================================================

  // Line sample
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_sample <= 1'b0;
    end else begin
      ring_sample <= ring_in;
    end
  end

  // Bit position
  assign frame_start    = ~in_frame & ring_sample;
  assign header_write   = in_frame & (bit_index == BIT_WRITE);
  assign header_address = in_frame & (bit_index >= BIT_ADDRESS_FIRST) & (bit_index <= BIT_ADDRESS_LAST);
  assign snapshot       = in_frame & (bit_index == BIT_SNAPSHOT);
  assign data_bit       = in_frame & (bit_index >= BIT_DATA_FIRST);
  assign frame_end      = in_frame & (bit_index == BIT_LAST);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_frame  <= 1'b0;
      bit_index <= '0;
    end else if (frame_start) begin
      in_frame  <= 1'b1;
      bit_index <= BIT_WRITE;
    end else if (in_frame) begin
      in_frame  <= ~frame_end;
      bit_index <= bit_index + 5'd1;
    end
  end

  // Header
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_frame <= 1'b0;
      address     <= '0;
    end else begin
      if (header_write) begin
        write_frame <= ring_sample;
      end
      if (header_address) begin
        address <= {address[2:0], ring_sample};
      end
    end
  end

  assign implemented = (address[3:2] == 2'b00);

  // Data field
  // One register serves both directions: it is loaded with the read value at
  // the edge that samples bit 7, shifts it out, and shifts the line data in.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      data_shift <= '0;
    end else if (snapshot) begin
      data_shift <= read_value;
    end else if (data_bit) begin
      data_shift <= {data_shift[14:0], ring_sample};
    end
  end

  assign substitute   = data_bit & ~write_frame & implemented;
  assign write_commit = frame_end & write_frame & implemented;
  assign write_data   = {data_shift[14:0], ring_sample};

  // Line output, two cycles after ring_in
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= 1'b0;
    end else if (substitute) begin
      ring_out <= data_shift[15];
    end else begin
      ring_out <= ring_sample;
    end
  end

  // ==========================================================================
  // Registers (ring_clk)
  // ==========================================================================

  assign ctrl_write   = write_commit & (address[1:0] == ADDRESS_CTRL);
  assign status_write = write_commit & (address[1:0] == ADDRESS_STATUS);
  assign count_write  = write_commit & (address[1:0] == ADDRESS_COUNT);
  assign sets_write   = write_commit & (address[1:0] == ADDRESS_SETS);

  // Read mux
  always_comb begin
    case (address[1:0])
      ADDRESS_CTRL:   read_value = {14'd0, soft_reset, run_status};
      ADDRESS_STATUS: read_value = {13'd0, underrun_flag, ~fifo_filled_ring, overflow_flag};
      ADDRESS_COUNT:  read_value = count;
      default:        read_value = sets;
    endcase
  end

  // CTRL
  // RUN reads 1 from the accepted START until the core's own run flag has
  // come back through its synchronizer, so the next frame already sees it.
  // A soft reset drops the pending start along with the core's run.
  assign start_request = ctrl_write & write_data[0] & ~write_data[1] & ~soft_reset & ~run_active_ring & ~run_pending;
  assign run_status    = run_active_ring | run_pending;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      soft_reset   <= 1'b0;
      start_toggle <= 1'b0;
      run_pending  <= 1'b0;
    end else begin
      if (ctrl_write) begin
        soft_reset <= write_data[1];
      end
      if (start_request) begin
        start_toggle <= ~start_toggle;
        run_pending  <= 1'b1;
      end else if (run_active_ring | soft_reset) begin
        run_pending  <= 1'b0;
      end
    end
  end

  // STATUS sticky bits, an event wins over a clear in the same cycle
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      overflow_flag <= 1'b0;
      underrun_flag <= 1'b0;
      fault         <= 1'b0;
    end else begin
      overflow_flag <= overflow_event | (overflow_flag & ~(status_write & write_data[0]));
      underrun_flag <= underrun_event | (underrun_flag & ~(status_write & write_data[2]));
      fault         <= overflow_flag | underrun_flag;
    end
  end

  // COUNT, a write and an event in one cycle give the written value plus one
  assign count_base = count_write ? write_data : count;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      count <= '0;
    end else begin
      count <= count_base + {15'd0, sent_event};
    end
  end

  // SETS
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sets <= '0;
    end else if (sets_write) begin
      sets <= write_data;
    end
  end

  // ==========================================================================
  // Reports into ring_clk
  // ==========================================================================

  // Core levels, registered so that each synchronizer has a single source
  always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
    if (!core_hard_rst_n) begin
      run_active_core  <= 1'b0;
      fifo_filled_core <= 1'b0;
    end else begin
      run_active_core  <= run_active;
      fifo_filled_core <= ~fifo_empty;
    end
  end

  sync_2ff u_run_active_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (run_active_core),
    .q     (run_active_ring)
  );

  sync_2ff u_fifo_filled_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (fifo_filled_core),
    .q     (fifo_filled_ring)
  );

  // Event toggles
  sync_2ff u_sent_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (sent_toggle),
    .q     (sent_toggle_ring)
  );

  sync_2ff u_underrun_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (underrun_toggle),
    .q     (underrun_toggle_ring)
  );

  sync_2ff u_ovf_req_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ovf_req),
    .q     (ovf_req_ring)
  );

  assign sent_event     = sent_toggle_ring ^ sent_toggle_previous;
  assign underrun_event = underrun_toggle_ring ^ underrun_toggle_previous;
  assign overflow_event = ovf_req_ring ^ ovf_ack;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sent_toggle_previous     <= 1'b0;
      underrun_toggle_previous <= 1'b0;
      ovf_ack                  <= 1'b0;
    end else begin
      sent_toggle_previous     <= sent_toggle_ring;
      underrun_toggle_previous <= underrun_toggle_ring;
      ovf_ack                  <= ovf_req_ring;
    end
  end

  // ==========================================================================
  // Start into core_clk
  // ==========================================================================

  sync_2ff u_start_sync (
    .clk   (core_clk),
    .rst_n (core_hard_rst_n),
    .d     (start_toggle),
    .q     (start_toggle_core)
  );

  assign start_edge = start_toggle_core ^ start_toggle_previous;

  // SETS is taken on the synchronized edge, one cycle before start_pulse
  always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
    if (!core_hard_rst_n) begin
      start_toggle_previous <= 1'b0;
      start_pulse           <= 1'b0;
      run_sets              <= '0;
    end else begin
      start_toggle_previous <= start_toggle_core;
      start_pulse           <= start_edge;
      if (start_edge) begin
        run_sets <= sets;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  overflow_set_wins: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    !$past(overflow_event) || overflow_flag);

  underrun_set_wins: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    !$past(underrun_event) || underrun_flag);

endmodule
