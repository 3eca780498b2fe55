// ============================================================================
// in_port.sv : input bus capture, halfword packer and word FIFO
// ============================================================================

module in_port (
  input  logic        in_clk,
  input  logic        in_rst_n,
  input  logic        in_data_rst_n,
  input  logic        in_hard_rst_n,
  input  logic [15:0] in_data,
  input  logic        in_valid,
  output logic        in_stall,
  output logic        ovf_req,
  input  logic        ovf_ack,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [63:0] fifo_data,
  output logic        fifo_valid,
  input  logic        fifo_pop
);

  // Skid allowance in words: after the last edge that sees 3 free words, 11
  // halfwords may still come (capture register, the next two edges, then the
  // sender's 8). Three free words hold 12, and two only 11 with a full packer.
  localparam int DEPTH      = 8;
  localparam int SKID_WORDS = 2;
  localparam int STALL_USED = DEPTH - SKID_WORDS;

  logic [1:0]             reset_release;
  logic                   capture_valid;
  logic [15:0]            capture_data;
  logic [1:0]             halfword_count;
  logic [47:0]            packed_data;
  logic                   word_complete;
  logic                   fifo_full;
  logic                   write_word;
  logic                   drop_word;
  logic [3:0]             write_pointer;
  logic [3:0]             write_pointer_next;
  logic [3:0]             write_gray;
  logic [DEPTH-1:0][63:0] word_store;
  logic [3:0]             read_gray_seen;
  logic [3:0]             read_pointer_seen;
  logic [3:0]             used_words;
  logic [3:0]             occupied_words;
  logic                   overflow_pulse;
  logic                   overflow_pending;
  logic                   ovf_ack_seen;
  logic                   report_ready;
  logic [3:0]             write_gray_seen;
  logic [3:0]             read_pointer;
  logic [3:0]             read_pointer_next;
  logic [3:0]             read_gray;
  logic                   read_word;

  // ==========================================================================
  // Write side (in_clk)
  // ==========================================================================

  // Reset release
  // in_stall falls at the second edge out of reset, and the port takes
  // transfers from the third, so a sender that runs through reset is ignored
  // until it has seen in_stall low.
  // These two registers alone take in_rst_n, which a soft reset asserts at
  // once: they raise in_stall and stop the capture. Every other register of
  // the write side takes in_data_rst_n, which follows in_rst_n two in_clk
  // edges later, when no transfer is captured any more. So the soft reset
  // clears the packer and the pointers on a clock edge, and in_stall and the
  // overflow report, which rst_n alone resets, never take a partly cleared
  // state: in_stall is already held at 1 and word_complete at 0.
  always_ff @(posedge in_clk or negedge in_rst_n) begin
    if (!in_rst_n) begin
      reset_release <= '0;
    end else begin
      reset_release <= {reset_release[0], 1'b1};
    end
  end

  // Pad capture
  always_ff @(posedge in_clk or negedge in_data_rst_n) begin
    if (!in_data_rst_n) begin
      capture_valid <= 1'b0;
      capture_data  <= '0;
    end else begin
      capture_valid <= in_valid & reset_release[1];
      capture_data  <= in_data;
    end
  end

  // Halfword packer
  always_ff @(posedge in_clk or negedge in_data_rst_n) begin
    if (!in_data_rst_n) begin
      halfword_count <= '0;
      packed_data    <= '0;
    end else if (capture_valid) begin
      halfword_count <= halfword_count + 2'd1;
      packed_data    <= {packed_data[31:0], capture_data};
    end
  end

  assign word_complete = capture_valid & (halfword_count == 2'd3);

  // Full test and word write
  assign fifo_full          = (write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]});
  assign write_word         = word_complete & ~fifo_full;
  assign drop_word          = word_complete & fifo_full;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge in_clk or negedge in_data_rst_n) begin
    if (!in_data_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_word) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge in_clk or negedge in_data_rst_n) begin
    if (!in_data_rst_n) begin
      word_store <= '0;
    end else if (write_word) begin
      word_store[write_pointer[2:0]] <= {packed_data, capture_data};
    end
  end

  // Read pointer into in_clk
  sync_2ff #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk   (in_clk),
    .rst_n (in_data_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign read_pointer_seen[3] = read_gray_seen[3];
  assign read_pointer_seen[2] = read_pointer_seen[3] ^ read_gray_seen[2];
  assign read_pointer_seen[1] = read_pointer_seen[2] ^ read_gray_seen[1];
  assign read_pointer_seen[0] = read_pointer_seen[1] ^ read_gray_seen[0];

  // Stall, counting a part-packed word as used
  assign used_words     = write_pointer - read_pointer_seen;
  assign occupied_words = used_words + {3'd0, halfword_count != 2'd0};

  // rst_n sets in_stall at once, but a soft reset only at the next in_clk
  // edge, so that in_stall moves on in_clk edges whenever the soft reset acts.
  always_ff @(posedge in_clk or negedge in_hard_rst_n) begin
    if (!in_hard_rst_n) begin
      in_stall <= 1'b1;
    end else begin
      in_stall <= ~reset_release[0] | (occupied_words >= 4'(STALL_USED));
    end
  end

  // ==========================================================================
  // Overflow report (in_clk, rst_n only)
  // ==========================================================================

  // A drop while a report is outstanding is held and sent once the
  // acknowledge returns, so a clear in the ring can never hide it.
  sync_2ff u_ovf_ack_sync (
    .clk   (in_clk),
    .rst_n (in_hard_rst_n),
    .d     (ovf_ack),
    .q     (ovf_ack_seen)
  );

  assign report_ready = (ovf_req == ovf_ack_seen);

  always_ff @(posedge in_clk or negedge in_hard_rst_n) begin
    if (!in_hard_rst_n) begin
      overflow_pulse   <= 1'b0;
      overflow_pending <= 1'b0;
      ovf_req          <= 1'b0;
    end else begin
      overflow_pulse <= drop_word;
      if ((overflow_pulse | overflow_pending) & report_ready) begin
        ovf_req          <= ~ovf_req;
        overflow_pending <= 1'b0;
      end else if (overflow_pulse) begin
        overflow_pending <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read side (core_clk)
  // ==========================================================================

  // Write pointer into core_clk
  sync_2ff #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  // Head word, qualified by the synchronized write pointer
  assign fifo_valid        = (read_gray != write_gray_seen);
  assign fifo_data         = word_store[read_pointer[2:0]];
  assign read_word         = fifo_pop & fifo_valid;
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_word) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  write_gray_step: assert property (@(posedge in_clk) disable iff (!in_data_rst_n)
    $countones(write_gray ^ $past(write_gray)) <= 1);

  read_gray_step: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    $countones(read_gray ^ $past(read_gray)) <= 1);

  overflow_handshake: assert property (@(posedge in_clk) disable iff (!in_hard_rst_n)
    ovf_req == $past(ovf_req) || $past(ovf_req == ovf_ack_seen));

  pop_when_valid: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !fifo_pop || fifo_valid);

endmodule
