// =============================================================================
// mallee_dsf_tb.sv    Self-checking top-level testbench of mallee-DSF
// =============================================================================

`timescale 1ns/1ps

module mallee_dsf_tb;
  import dsf_ref_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam realtime IN_DRIVE_NS    = 2.0;     // input bus changes after in_clk
  localparam realtime RING_DRIVE_NS  = 5.0;     // ring_in changes after ring_clk
  localparam realtime RESET_SKEW_NS  = 10.0;    // rst_n edges after a ring_clk edge
  localparam realtime RESET_START_NS = 1.0;     // rst_n falls before any clock edge
  localparam realtime RING_FIRST_NS  = 2.0;     // first rising edge of ring_clk
  localparam realtime RESET_PULSE_NS = 2.5;     // rst_n high again
  localparam realtime RESET_AGAIN_NS = 3.0;     // and falls a second time
  localparam realtime CLOCK_START_NS = 4.0;     // first rising edge of core_clk
  localparam realtime CLEAR_NS       = 0.1;     // tracks seen cleared after a reset starts
  localparam int      RESET_CYCLES   = 8;       // minimum rst_n length in ring_clk cycles
  localparam int      EXIT_EDGES     = 4;       // in_stall falls at this in_clk edge out of reset
  localparam int      SKID_TRANSFERS = 8;
  localparam int      FIFO_WORDS     = 8;
  localparam int      LEAD_MIN       = 128;
  localparam int      LEAD_MAX       = 192;
  localparam int      COMPLETION_MAX = 32;
  localparam int      WINDOW_CYCLES  = 128;
  localparam int      REPORT_LIMIT   = 12;
  localparam realtime EDGE_MARGIN_NS = 0.01;    // edges closer than this count as one
  localparam realtime STROBE_SKEW_NS = 2.5;     // a reset this far into the strobe cycle
  localparam realtime RING_PERIOD_NS = 40.3;    // ring host 0.75% slow of 25 MHz
  localparam realtime RING_OTHER_NS  = 39.7;    // or 0.75% fast
  localparam realtime RING_WALK_NS   = 0.2;     // least phase walk a ring_clk cycle
  localparam realtime SCAN_PERIOD_NS = 40.0;    // shift and capture at 25 MHz

  localparam int      ADDR_CTRL      = 0;
  localparam int      ADDR_STATUS    = 1;
  localparam int      ADDR_COUNT     = 2;
  localparam int      ADDR_SETS      = 3;

  localparam string   WORKLOAD_FILE  = "tests/cases/workload_tracks.mem";

  string   test_name;
  int      seed;
  string   test_names [$] = '{"workload", "gaps", "skid", "underrun", "late", "runlength",
                              "rst_n", "softreset", "resets", "ring", "capture", "release"};

  // Loop lengths, set at run time so that they are not unrolled
  int      reference_sets;
  int      pointer_steps;
  int      overflow_steps;
  int      soft_steps;
  int      register_rounds;
  int      other_addresses;
  int      clear_steps;

  // Clock periods
  realtime core_period;
  realtime in_period;
  realtime ring_period;
  realtime watchdog_ns;

  // ===========================================================================
  // Chip
  // ===========================================================================

  logic [15:0] in_data   = '0;
  logic        in_valid  = 1'b0;
  logic        in_clk    = 1'b0;
  logic        ring_clk  = 1'b0;
  logic        ring_in   = 1'b0;
  logic        core_clk  = 1'b0;
  logic        rst_n     = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  wire         in_stall;
  wire  [15:0] trk_data;
  wire         trk_clk;
  wire         trk_strobe;
  wire         ring_out;
  wire         fault;

  mallee_dsf dut (
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_clk     (in_clk),
    .in_stall   (in_stall),
    .trk_data   (trk_data),
    .trk_clk    (trk_clk),
    .trk_strobe (trk_strobe),
    .ring_clk   (ring_clk),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .fault      (fault),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  // ===========================================================================
  // Check accounting
  // ===========================================================================

  typedef enum int {
    GROUP_BENCH,
    GROUP_REFERENCE,
    GROUP_TRACKS,
    GROUP_STROBE,
    GROUP_IDLE_TRACKS,
    GROUP_TRACK_TIMING,
    GROUP_LEAD_IN,
    GROUP_SEQUENCE,
    GROUP_THROUGHPUT,
    GROUP_RING_PASS,
    GROUP_RING_REPLY,
    GROUP_REGISTERS,
    GROUP_FAULT,
    GROUP_IN_STALL,
    GROUP_UNKNOWN_OUTPUTS,
    GROUP_RESET_VALUES,
    GROUP_RESET_EXIT,
    GROUP_RESET_SWEEP,
    GROUP_SOFT_RESET,
    GROUP_SENDER,
    GROUP_RUN,
    GROUP_SKID,
    GROUP_OVERFLOW,
    GROUP_UNDERRUN,
    GROUP_LATE,
    GROUP_RUN_LENGTH,
    GROUP_EVENT_AND_CLEAR,
    GROUP_COUNT_WRITE,
    GROUP_CAPTURE,
    GROUP_WATCHDOG,
    GROUP_COUNT
  } group_t;

  string group_names [GROUP_COUNT] = '{
    "bench",
    "reference",
    "tracks",
    "strobe",
    "idle tracks",
    "track timing",
    "lead-in",
    "sequence",
    "throughput",
    "ring pass",
    "ring reply",
    "registers",
    "fault",
    "in_stall",
    "unknown outputs",
    "reset values",
    "reset exit",
    "reset sweep",
    "soft reset",
    "sender",
    "run",
    "skid",
    "overflow",
    "underrun",
    "late",
    "run length",
    "event and clear",
    "count write",
    "capture mode",
    "watchdog"
  };

  int group_checks   [GROUP_COUNT] = '{default: 0};
  int group_failures [GROUP_COUNT] = '{default: 0};
  int failures_total = 0;

  function automatic void check(group_t group, bit ok, string message);
    group_checks[group]++;
    if (!ok) begin
      group_failures[group]++;
      failures_total++;
      if (group_failures[group] <= REPORT_LIMIT)
        $display("ERROR %0.3f ns [%s] %s", $realtime, group_names[group], message);
    end
  endfunction

  function automatic void finish_bench();
    int total;

    total = 0;
    for (int group = 0; group < GROUP_COUNT; group++) begin
      total += group_checks[group];
      if (group_checks[group] > 0)
        $display("CHECK %s: %0d checks, %0d failed", group_names[group], group_checks[group],
                 group_failures[group]);
    end
    if (failures_total == 0 && total > 0) begin
      $display("BENCH PASS");
    end
    else begin
      $error("BENCH FAIL: %0d failed checks in test %s", failures_total, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  int unsigned random_state = 32'h1;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  bit      in_clock_running = 1'b1;
  realtime ring_stretch     = 0.0;
  bit      core_started     = 1'b0;
  bit      in_started       = 1'b0;
  bit      ring_started     = 1'b0;

  // Every clock starts after rst_n has fallen, so that the asynchronous
  // resets act on whatever state the registers start in.
  task automatic drive_core_clock();
    #(CLOCK_START_NS);
    core_started = 1'b1;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  endtask

  // Stopping in_clk holds it low
  task automatic drive_in_clock(realtime phase);
    #(CLOCK_START_NS + phase);
    in_started = 1'b1;
    forever begin
      if (in_clock_running)
        in_clk = 1'b1;
      #(in_period / 2.0);
      in_clk = 1'b0;
      #(in_period / 2.0);
    end
  endtask

  // In the test modes every register runs on core_clk, and in_clk and
  // ring_clk copy it so that the sender and the ring host keep their timing.
  task automatic drive_tied_clocks();
    #(CLOCK_START_NS);
    core_started = 1'b1;
    in_started   = 1'b1;
    ring_started = 1'b1;
    forever begin
      core_clk = 1'b1;
      in_clk   = 1'b1;
      ring_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      in_clk   = 1'b0;
      ring_clk = 1'b0;
      #(core_period / 2.0);
    end
  endtask

  // A stretch lengthens one low phase, to place a later edge at a chosen time
  task automatic drive_ring_clock(realtime phase);
    #(RING_FIRST_NS);
    ring_started = 1'b1;
    ring_stretch = phase;
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0 + ring_stretch);
      ring_stretch = 0.0;
    end
  endtask

  // ===========================================================================
  // Bench model of the chip state
  // ===========================================================================

  bit          outputs_armed   = 1'b0;
  bit          srst_model      = 1'b0;
  logic [15:0] count_model     = '0;
  logic [15:0] sets_model      = '0;
  realtime     srst_set_time   = 0.0;
  realtime     srst_end_time   = 0.0;
  bit          srst_strobe     = 1'b0;       // trk_strobe was 1 when SRST acted
  realtime     reset_fall_time = -1.0;

  // ===========================================================================
  // Input stream bookkeeping
  // ===========================================================================

  // Words that the chip keeps, in order, since the last reset
  longint unsigned stream_words [$];
  realtime         stream_word_time [$];
  longint unsigned pack_word      = 0;
  int              pack_count     = 0;
  int              dropped_words  = 0;
  bit              overflow_drop  = 1'b0;
  int              words_consumed = 0;

  function automatic void stream_clear();
    stream_words.delete();
    stream_word_time.delete();
    pack_word      = 0;
    pack_count     = 0;
    words_consumed = 0;
  endfunction

  // Before START the FIFO is never read, so a word completed while it holds
  // eight is dropped.
  function automatic void record_transfer(logic [15:0] halfword, realtime at);
    pack_word = (pack_word << 16) | longint'(halfword);
    pack_count++;
    if (pack_count == 4) begin
      pack_count = 0;
      if (overflow_drop && stream_words.size() >= FIFO_WORDS) begin
        dropped_words++;
      end
      else begin
        stream_words.push_back(pack_word);
        stream_word_time.push_back(at);
      end
    end
  endfunction

  // ===========================================================================
  // Sender
  // ===========================================================================

  typedef enum int {SEND_SYNC, SEND_SKID, SEND_IGNORE} send_mode_t;

  send_mode_t  send_mode          = SEND_SYNC;
  int          send_duty          = 100;
  bit          send_enable        = 1'b0;
  longint      send_limit         = 0;
  longint      hold_index         = -1;
  realtime     hold_time          = 0.0;
  bit          send_through_block = 1'b0;
  bit          sender_blocked     = 1'b1;
  bit          block_release      = 1'b0;
  bit          data_is_workload   = 1'b0;
  logic [15:0] workload_state     = 16'hACE1;

  longint      transfers_made     = 0;
  realtime     last_transfer_time = 0.0;
  realtime     in_edge_time       = 0.0;
  bit          stall_view         = 1'b1;
  bit          stall_previous     = 1'b1;
  bit          stall_sync_1       = 1'b1;
  bit          stall_sync_2       = 1'b1;
  realtime     stall_fall_time    = 0.0;
  int          skid_left          = 0;
  int          skid_rises         = 0;
  int          skid_full          = 0;
  int          skid_count         = 0;
  int          exit_watch         = 0;       // 1 until the release, then 2
  realtime     exit_fall_time     = 0.0;
  realtime     exit_transfer_time = -1.0;
  realtime     ignored_time       = -1.0;    // last transfer made while blocked
  longint      release_count      = -1;      // halfwords sent in skid mode from the release

  function automatic logic [15:0] next_halfword();
    logic [15:0] value;

    if (data_is_workload) begin
      value          = workload_state;
      workload_state = (workload_state >> 1) ^ (workload_state[0] ? 16'hB400 : 16'h0000);
    end
    else begin
      value = random_next()[15:0];
    end
    return value;
  endfunction

  function automatic void sender_decide();
    bit      go;
    realtime next_edge;

    next_edge = in_edge_time + in_period;

    // Leaving a reset: free once in_stall is seen low
    if (sender_blocked && block_release && !stall_view) begin
      sender_blocked = 1'b0;
      stall_sync_1   = 1'b0;
      stall_sync_2   = 1'b0;
      skid_left      = 0;
      if (exit_watch == 1) begin
        exit_fall_time = stall_fall_time;
        exit_watch     = 2;
      end
      if (release_count >= 0) begin
        send_mode     = SEND_SKID;
        send_limit    = transfers_made + release_count;
        release_count = -1;
      end
    end

    go = 1'b0;
    if (send_enable && (!sender_blocked || send_through_block) && transfers_made < send_limit
        && !(transfers_made == hold_index && next_edge < hold_time)) begin
      case (send_mode)
        SEND_SYNC: begin
          go = !stall_sync_2 && (random_below(100) < send_duty);
        end
        SEND_SKID: begin
          go = !stall_view || skid_left > 0;
        end
        default: begin
          go = 1'b1;
        end
      endcase
    end

    // Transfers after a rise of in_stall use up the allowance in any mode
    if (go && stall_view) begin
      if (skid_left > 0)
        skid_left--;
      skid_count++;
      if (send_mode == SEND_SKID && skid_count == SKID_TRANSFERS)
        skid_full++;
    end

    if (go) begin
      in_valid = 1'b1;
      in_data  = next_halfword();
    end
    else begin
      in_valid = 1'b0;
      in_data  = random_next()[31:16];
    end
  endfunction

  always @(posedge in_clk) begin
    in_edge_time = $realtime;

    // Transfer at this edge
    if (in_valid) begin
      transfers_made++;
      last_transfer_time = $realtime;
      if (!sender_blocked)
        record_transfer(in_data, $realtime);
      else
        ignored_time = $realtime;
      if (exit_watch == 2 && !sender_blocked) begin
        exit_transfer_time = $realtime;
        exit_watch         = 0;
      end
    end

    // Sender's synchronizer of in_stall
    stall_sync_2 = stall_sync_1;
    stall_sync_1 = stall_view;

    #(IN_DRIVE_NS);
    if (outputs_armed && rst_n)
      check(GROUP_UNKNOWN_OUTPUTS, !$isunknown(in_stall), "in_stall is unknown");
    stall_previous = stall_view;
    stall_view     = (in_stall !== 1'b0);
    if (stall_previous && !stall_view)
      stall_fall_time = in_edge_time;
    if (stall_view && !stall_previous) begin
      skid_left  = SKID_TRANSFERS;
      skid_count = 0;
      skid_rises++;
    end

    if (outputs_armed && srst_model && in_edge_time > srst_set_time + EDGE_MARGIN_NS)
      check(GROUP_SOFT_RESET, in_stall === 1'b1,
            $sformatf("in_stall is %b after the in_clk edge at %0.3f ns, the soft reset began at %0.3f ns",
                      in_stall, in_edge_time, srst_set_time));

    sender_decide();
  end

  // ===========================================================================
  // in_stall rules
  // ===========================================================================

  realtime in_rise_time = -1.0;

  always @(posedge in_clk)
    in_rise_time = $realtime;

  // in_stall moves on in_clk edges, apart from the asynchronous rst_n
  always @(in_stall) begin
    if (outputs_armed && rst_n && $realtime != reset_fall_time)
      check(GROUP_IN_STALL, $realtime == in_rise_time,
            $sformatf("in_stall changed to %b away from a rising in_clk edge (last edge %0.3f ns)",
                      in_stall, in_rise_time));
  end

  // Held high during rst_n. A soft reset raises it at its first in_clk edge,
  // which the sender's sample after each edge checks.
  always @(posedge in_clk) begin
    if (outputs_armed && !rst_n && $realtime > reset_fall_time)
      check(GROUP_IN_STALL, in_stall === 1'b1, "in_stall is not 1 during rst_n");
  end

  // Out of rst_n or a soft reset in_stall falls at the fourth in_clk edge.
  // An edge at the very time of the release may count or not, so the fifth
  // is then allowed too. Test modes bypass the synchronizers.
  realtime exit_release_at = -1.0;
  int      exit_edges      = 0;
  bit      exit_near       = 1'b0;

  function automatic void exit_count_begin();
    exit_release_at = test_mode ? -1.0 : $realtime;
    exit_edges      = 0;
    exit_near       = 1'b0;
  endfunction

  function automatic void exit_count_end();
    exit_release_at = -1.0;
  endfunction

  always @(posedge rst_n)
    if (!srst_model)
      exit_count_begin();

  always @(negedge rst_n)
    exit_count_end();

  always @(posedge in_clk) begin
    realtime edge_at;

    edge_at = $realtime;
    #(IN_DRIVE_NS);
    if (outputs_armed && exit_release_at >= 0.0 && edge_at >= exit_release_at) begin
      exit_edges++;
      if (exit_edges == 1)
        exit_near = (edge_at - exit_release_at < EDGE_MARGIN_NS);
      if (in_stall === 1'b0) begin
        check(GROUP_RESET_EXIT, exit_edges == EXIT_EDGES || (exit_near && exit_edges == EXIT_EDGES + 1),
              $sformatf("in_stall fell at in_clk edge %0d after the reset ended at %0.3f ns, not at edge %0d",
                        exit_edges, exit_release_at, EXIT_EDGES));
        exit_count_end();
      end
      else if (exit_edges >= EXIT_EDGES + int'(exit_near)) begin
        check(GROUP_RESET_EXIT, 1'b0,
              $sformatf("in_stall still %b at in_clk edge %0d after the reset ended at %0.3f ns", in_stall,
                        exit_edges, exit_release_at));
        exit_count_end();
      end
    end
  end

  // ===========================================================================
  // Ring monitor
  // ===========================================================================

  longint      ring_edges    = 0;
  realtime     ring_edge_at  = 0.0;
  bit          ring_history  [64] = '{default: 1'b0};
  bit          ring_replaced [64] = '{default: 1'b0};
  logic [23:0] ring_replies  [longint];
  logic [23:0] reply_bits    = '0;
  int          reply_count   = 0;
  longint      reply_start   = 0;
  int          fault_expect  = -1;
  longint      fault_first_high = -1;

  always @(posedge ring_clk) begin
    bit sampled_in;
    bit sampled_out;
    bit expected;
    int slot;

    ring_edges++;
    ring_edge_at = $realtime;
    slot         = int'(ring_edges % 64);
    sampled_in   = (ring_in === 1'b1) && rst_n;
    sampled_out  = (ring_out === 1'b1);
    ring_history[slot] = sampled_in;

    if (outputs_armed) begin
      check(GROUP_UNKNOWN_OUTPUTS, !$isunknown({ring_out, fault}), "ring_out or fault is unknown");

      // Pass-through two cycles later
      expected = rst_n ? ring_history[int'((ring_edges - 2) % 64)] : 1'b0;
      if (!ring_replaced[slot])
        check(GROUP_RING_PASS, sampled_out == expected,
              $sformatf("ring_out %b at ring edge %0d, ring_in two edges earlier %b",
                        sampled_out, ring_edges, expected));
      ring_replaced[slot] = 1'b0;

      // fault
      if (!rst_n)
        check(GROUP_FAULT, fault === 1'b0, "fault is not 0 during rst_n");
      else if (fault_expect >= 0)
        check(GROUP_FAULT, fault === fault_expect[0],
              $sformatf("fault is %b, expected %0d", fault, fault_expect));
      if (fault === 1'b1 && fault_first_high < 0)
        fault_first_high = ring_edges;
    end

    // Frames coming back
    if (!rst_n) begin
      reply_count = 0;
    end
    else if (reply_count == 0) begin
      if (sampled_out) begin
        reply_bits  = 24'h1;
        reply_count = 1;
        reply_start = ring_edges;
      end
    end
    else begin
      reply_bits = {reply_bits[22:0], sampled_out};
      reply_count++;
      if (reply_count == 24) begin
        ring_replies[reply_start] = reply_bits;
        reply_count = 0;
      end
    end
  end

  // ===========================================================================
  // Ring host
  // ===========================================================================

  // Bit 0 of a frame is vector bit 23
  function automatic logic [23:0] frame_of(bit write, int addr, int data);
    return {1'b1, write, 4'(addr), 2'b00, 16'(data)};
  endfunction

  function automatic bit frame_write(logic [23:0] frame);
    return frame[22];
  endfunction

  function automatic int frame_addr(logic [23:0] frame);
    return int'(frame[21:18]);
  endfunction

  function automatic logic [15:0] frame_data(logic [23:0] frame);
    return frame[15:0];
  endfunction

  // Model of a write, one ring_clk cycle after its bit 23
  function automatic void frame_effect(logic [23:0] frame);
    logic [15:0] data;

    if (!frame_write(frame))
      return;
    data = frame_data(frame);
    case (frame_addr(frame))
      ADDR_CTRL: begin
        if (data[0] && !data[1] && !srst_model && !run_expected)
          run_begin();
        if (data[1] && !srst_model)
          soft_reset_begin();
        if (!data[1] && srst_model)
          soft_reset_end();
      end
      ADDR_COUNT: begin
        count_model = data;
      end
      ADDR_SETS: begin
        sets_model = data;
      end
      default: begin
      end
    endcase
  endfunction

  realtime last_effect_time = 0.0;

  // One process drives the ring, so that its code is not repeated at every
  // call. A request sends frames back to back, bit 0 of the first sampled at
  // a given edge (or at the next one), and collects what comes back two
  // cycles later.
  logic [23:0] request_frames [$];
  logic [23:0] request_replies [$];
  longint      request_edge   = -1;
  longint      ring_ready     = 0;       // first edge that may sample a start bit
  bit          request_busy   = 1'b0;
  bit          request_done   = 1'b0;
  bit          request_lead   = 1'b0;    // a lone 1 on the edge before the first frame

  task automatic ring_send(input logic [23:0] frames [$], output logic [23:0] replies [$],
                           input longint first_edge = -1);
    request_frames = frames;
    request_edge   = first_edge;
    request_done   = 1'b0;
    request_busy   = 1'b1;
    wait (request_done);
    replies = request_replies;
  endtask

  initial begin : ring_server
    longint start;
    longint starts [$];
    longint deadline;
    longint first_edge;
    int     count;

    forever begin
      wait (request_busy);
      first_edge = request_edge;
      count      = request_frames.size();
      starts.delete();
      request_replies.delete();
      if (first_edge < 0) begin
        @(posedge ring_clk);
        #(RING_DRIVE_NS);
        first_edge = ring_edges + 1;
        if (first_edge < ring_ready)
          first_edge = ring_ready;
      end
      else begin
        check(GROUP_BENCH, ring_edges < first_edge - 1, "ring frame asked for too late");
      end

      // Lone start bit where the slave must still ignore ring_in. It is not
      // compared on ring_out, whose reply monitor would misalign if it came
      // back.
      if (request_lead) begin
        check(GROUP_BENCH, ring_edges <= first_edge - 2, "lead bit asked for too late");
        while (ring_edges < first_edge - 2) begin
          @(posedge ring_clk);
          #(RING_DRIVE_NS);
        end
        ring_in = 1'b1;
        ring_replaced[int'((first_edge + 1) % 64)] = 1'b1;
      end
      while (ring_edges < first_edge - 1) begin
        @(posedge ring_clk);
        #(RING_DRIVE_NS);
      end

      // Frames
      for (int k = 0; k < count; k++) begin
        start = first_edge + 24 * k;
        starts.push_back(start);
        if (!frame_write(request_frames[k]) && frame_addr(request_frames[k]) < 4)
          for (int i = 8; i < 24; i++)
            ring_replaced[int'((start + 2 + i) % 64)] = 1'b1;
        for (int i = 0; i < 24; i++) begin
          ring_in = request_frames[k][23 - i];
          @(posedge ring_clk);
          if (i == 0 && k > 0) begin
            last_effect_time = $realtime;
            frame_effect(request_frames[k - 1]);
          end
          #(RING_DRIVE_NS);
        end
      end
      ring_in = 1'b0;
      @(posedge ring_clk);
      last_effect_time = $realtime;
      frame_effect(request_frames[count - 1]);
      #(RING_DRIVE_NS);

      // Replies
      deadline = starts[count - 1] + 30;
      for (int k = 0; k < count; k++) begin
        while (!ring_replies.exists(starts[k] + 2) && ring_edges < deadline) begin
          @(posedge ring_clk);
          #(RING_DRIVE_NS);
        end
        if (ring_replies.exists(starts[k] + 2)) begin
          request_replies.push_back(ring_replies[starts[k] + 2]);
          ring_replies.delete(starts[k] + 2);
        end
        else begin
          check(GROUP_RING_REPLY, 1'b0, $sformatf("no frame came back for the frame sent at ring edge %0d",
                                                starts[k]));
          request_replies.push_back('0);
        end
      end
      ring_replies.delete();
      request_busy = 1'b0;
      request_done = 1'b1;
    end
  end

  // Header and, for other addresses, the whole frame come back unchanged
  function automatic void check_reply(logic [23:0] sent, logic [23:0] reply);
    if (!frame_write(sent) && frame_addr(sent) < 4)
      check(GROUP_RING_REPLY, reply[23:16] == sent[23:16],
            $sformatf("reply header %h to frame %h", reply[23:16], sent));
    else
      check(GROUP_RING_REPLY, reply == sent, $sformatf("reply %h to frame %h", reply, sent));
  endfunction

  task automatic ring_write(int addr, int data);
    logic [23:0] frames [$];
    logic [23:0] replies [$];

    frames.push_back(frame_of(1'b1, addr, data));
    ring_send(frames, replies);
    check_reply(frames[0], replies[0]);
  endtask

  task automatic ring_read(int addr, output logic [15:0] data);
    logic [23:0] frames [$];
    logic [23:0] replies [$];

    frames.push_back(frame_of(1'b0, addr, random_next()));
    ring_send(frames, replies);
    check_reply(frames[0], replies[0]);
    data = replies[0][15:0];
  endtask

  task automatic expect_register(int addr, logic [15:0] expected, group_t group, string what);
    logic [15:0] value;

    ring_read(addr, value);
    check(group, value === expected, $sformatf("%s: register %0d reads %h, expected %h",
                                               what, addr, value, expected));
  endtask

  task automatic expect_status(bit overflow, bit empty, bit underrun, group_t group, string what);
    expect_register(ADDR_STATUS, {13'b0, underrun, empty, overflow}, group, what);
  endtask

  // Stretches one ring_clk low phase so that an edge falls at target, and
  // returns that edge's number.
  task automatic ring_align(realtime target, output longint aligned_edge);
    realtime next_edge;
    realtime gap;
    longint  whole;

    @(posedge ring_clk);
    #1.0;
    next_edge = ring_edge_at + ring_period;
    gap       = target - next_edge;
    whole     = longint'($floor(gap / ring_period));
    check(GROUP_BENCH, whole >= 27, "ring alignment target too close");
    ring_stretch = gap - whole * ring_period;
    aligned_edge = ring_edges + 1 + whole;
  endtask

  // ===========================================================================
  // Track checker
  // ===========================================================================

  longint       trk_cycles          = 0;
  bit           run_expected        = 1'b0;
  int           run_sets            = 0;
  int           set_next            = 0;
  int           run_first_word      = 0;
  bit           in_set              = 1'b0;
  int           bit_position        = 0;
  int           set_number          = 0;
  track_bytes_t expect_tracks;
  bit           abort_window        = 1'b0;
  realtime      grace_until         = -1.0;
  bit           tight_set [int];

  int           sets_started_total  = 0;
  int           sets_finished_total = 0;
  int           aborts_total        = 0;
  int           gaps_total          = 0;
  longint       strobe_cycle        = 0;
  longint       previous_strobe     = -1;
  realtime      strobe_launch       = 0.0;
  realtime      previous_launch     = 0.0;
  bit           previous_valid      = 1'b0;
  int           abort_bit           = -1;
  realtime      abort_sample        = 0.0;
  bit           last_bit_zero       = 1'b0;
  longint       longest_interval    = 0;

  logic [7:0]   workload_bytes [TRACKS * 3 * TRACK_BYTES];

  function automatic logic [15:0] expected_bits(int position);
    logic [15:0] bits;
    int          byte_index;
    int          shift;

    byte_index = position >> 3;
    shift      = 7 - (position & 7);
    for (int track = 0; track < TRACKS; track++)
      bits[track] = expect_tracks[track][byte_index][shift];
    return bits;
  endfunction

  function automatic void run_begin();
    run_expected   = 1'b1;
    run_sets       = int'(sets_model);
    set_next       = 0;
    run_first_word = words_consumed;
    previous_valid = 1'b0;
    abort_window   = 1'b0;
    grace_until    = -1.0;
    tight_set.delete();
  endfunction

  function automatic void set_start();
    int      first_word;
    int      needed;
    realtime last_transfer;
    realtime previous_end;
    realtime earliest;
    realtime latest;
    longint  interval;

    if (!run_expected && $realtime > grace_until) begin
      check(GROUP_SEQUENCE, 1'b0, "trk_strobe outside a run");
      return;
    end
    set_number = set_next;
    first_word = run_first_word + WORDS_PER_SET * set_number;
    needed     = first_word + WORDS_PER_SET;
    if (stream_words.size() < needed) begin
      check(GROUP_SEQUENCE, 1'b0, $sformatf("strobe of set %0d before its data was sent (%0d of %0d words)",
                                        set_number, stream_words.size(), needed));
      return;
    end

    // Expected bits
    if (data_is_workload) begin
      for (int k = 0; k < TRACKS * TRACK_BYTES; k++)
        expect_tracks[k / TRACK_BYTES][k % TRACK_BYTES] = workload_bytes[set_number * TRACKS * TRACK_BYTES + k];
    end
    else begin
      encode_set(stream_words, first_word, set_number, expect_tracks);
    end

    // Lead-in: the first bit follows completion by 128 to 192 cycles, and
    // completion lies within 32 cycles of the last transfer where the core
    // is waiting for it.
    strobe_launch = $realtime - core_period;
    strobe_cycle  = trk_cycles;
    last_transfer = stream_word_time[needed - 1];
    previous_end  = previous_valid ? previous_launch + SET_CYCLES * core_period : -1.0e12;
    earliest      = (last_transfer > previous_end ? last_transfer : previous_end) + LEAD_MIN * core_period;
    interval      = previous_valid ? strobe_cycle - previous_strobe : 0;
    if (!(previous_valid && interval == SET_CYCLES))
      check(GROUP_LEAD_IN, strobe_launch >= earliest - core_period,
            $sformatf("set %0d starts %0.1f ns, before %0.1f ns (last transfer %0.1f ns, end of previous set %0.1f ns)",
                      set_number, strobe_launch, earliest, last_transfer, previous_end));
    else
      check(GROUP_LEAD_IN, strobe_launch >= last_transfer + LEAD_MIN * core_period - core_period,
            $sformatf("set %0d follows directly at %0.1f ns but its last transfer was at %0.1f ns",
                      set_number, strobe_launch, last_transfer));
    if (tight_set.exists(set_number)) begin
      latest = last_transfer + COMPLETION_MAX * core_period;
      if (previous_end > latest)
        latest = previous_end;
      latest = latest + LEAD_MAX * core_period;
      if (previous_valid && last_transfer + (COMPLETION_MAX + 1) * core_period <= previous_end - WINDOW_CYCLES * core_period)
        check(GROUP_LEAD_IN, interval == SET_CYCLES,
              $sformatf("set %0d was complete by %0.1f ns, before the last 128 cycles of set %0d, but follows after %0d cycles",
                        set_number, last_transfer + COMPLETION_MAX * core_period, set_number - 1, interval));
      else
        check(GROUP_LEAD_IN, strobe_launch <= latest + core_period,
              $sformatf("set %0d starts %0.1f ns, after %0.1f ns (last transfer %0.1f ns, end of previous set %0.1f ns)",
                        set_number, strobe_launch, latest, last_transfer, previous_end));
    end

    if (!(previous_valid && interval == SET_CYCLES))
      $display("NOTE lead-in: set %0d starts %0.1f cycles after its last transfer, %0.1f after the end of the previous set",
               set_number, (strobe_launch - last_transfer) / core_period,
               previous_valid ? (strobe_launch - previous_end) / core_period : 0.0);

    // Strobe intervals
    if (previous_valid) begin
      if (interval > longest_interval)
        longest_interval = interval;
      if (interval != SET_CYCLES)
        gaps_total++;
    end

    previous_strobe = strobe_cycle;
    previous_launch = strobe_launch;
    previous_valid  = 1'b1;
    in_set          = 1'b1;
    bit_position    = 0;
    sets_started_total++;
  endfunction

  function automatic void set_finish();
    in_set = 1'b0;
    sets_finished_total++;
    count_model++;
    set_next++;
    if (run_expected && run_sets != 0 && set_next == run_sets) begin
      run_expected   = 1'b0;
      words_consumed = run_first_word + WORDS_PER_SET * run_sets;
    end
  endfunction

  function automatic void set_abort();
    in_set       = 1'b0;
    run_expected = 1'b0;
    abort_bit    = bit_position;
    abort_sample = $realtime;
    aborts_total++;
  endfunction

  function automatic void report_mismatch(logic [15:0] got, logic [15:0] expected, bit got_strobe);
    string text;
    int    row;

    text = $sformatf("set %0d bit %0d (trk_strobe %b, expected %b):", set_number, bit_position,
                     got_strobe, bit_position == 0);
    for (int track = 0; track < TRACKS; track++)
      if (got[track] !== expected[track]) begin
        row  = row_of_bit(track, set_number, bit_position);
        text = {text, $sformatf(" track %0d row %0d byte %0d expected %b got %b;", track, row,
                                (bit_position % ROW_BITS) / 8, expected[track], got[track])};
      end
    check(GROUP_TRACKS, 1'b0, text);
  endfunction

  // Track outputs move only after rising trk_clk. The start of a reset, rst_n
  // or soft reset, may clear them at once, and they then hold 0 until the
  // reset ends.
  realtime trk_rise_time = -1.0;

  always @(posedge trk_clk)
    trk_rise_time = $realtime;

  function automatic bit reset_starting();
    return $realtime == reset_fall_time || (srst_model && $realtime == srst_set_time);
  endfunction

  always @(trk_data or trk_strobe) begin
    if (outputs_armed && !reset_starting()) begin
      if (!rst_n || srst_model)
        check(GROUP_TRACK_TIMING, 1'b0,
              $sformatf("trk_data %h trk_strobe %b changed during a reset", trk_data, trk_strobe));
      else
        check(GROUP_TRACK_TIMING, $realtime == trk_rise_time,
              $sformatf("trk_data %h trk_strobe %b changed away from a rising trk_clk edge (last edge %0.3f ns)",
                        trk_data, trk_strobe, trk_rise_time));
    end
  end

  // Cleared at once when a reset starts
  always @(negedge rst_n or posedge srst_model) begin
    #(CLEAR_NS);
    if (outputs_armed)
      check(GROUP_RESET_VALUES, trk_data === 16'h0000 && trk_strobe === 1'b0,
            $sformatf("trk_data %h trk_strobe %b %0.1f ns after %0s began", trk_data, trk_strobe, CLEAR_NS,
                      rst_n ? "a soft reset" : "rst_n"));
  end

  always @(posedge trk_clk) begin
    logic [15:0] got;
    logic [15:0] expected;
    bit          got_strobe;

    trk_cycles++;
    got        = trk_data;
    got_strobe = (trk_strobe === 1'b1);

    if (outputs_armed) begin
      if ($isunknown({trk_data, trk_strobe}))
        check(GROUP_UNKNOWN_OUTPUTS, 1'b0, $sformatf("trk_data %h trk_strobe %b", trk_data, trk_strobe));

      if (in_set && bit_position == SET_CYCLES)
        set_finish();

      if (!in_set) begin
        if (got_strobe && rst_n)
          set_start();
        else
          check(GROUP_IDLE_TRACKS, got === 16'h0000 && !got_strobe,
                $sformatf("trk_data %h trk_strobe %b while no set is sent", got, got_strobe));
      end

      if (in_set) begin
        expected = expected_bits(bit_position);
        if (got !== expected || got_strobe != (bit_position == 0)) begin
          if (abort_window && got === 16'h0000 && !got_strobe)
            set_abort();
          else if (got_strobe && bit_position != 0)
            check(GROUP_STROBE, 1'b0, $sformatf("trk_strobe at bit %0d of set %0d", bit_position, set_number));
          else
            report_mismatch(got, expected, got_strobe);
        end
        else begin
          check(GROUP_TRACKS, 1'b1, "");
        end
        if (in_set) begin
          if (bit_position == SET_CYCLES - 1)
            last_bit_zero = (expected == 16'h0000);
          bit_position++;
        end
      end
    end
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  function automatic void reset_model();
    sender_blocked = 1'b1;
    block_release  = 1'b0;
    stream_clear();
    run_expected   = 1'b0;
    abort_window   = 1'b1;
    srst_model     = 1'b0;
    count_model    = '0;
    sets_model     = '0;
    overflow_drop  = 1'b0;
  endfunction

  function automatic void soft_reset_begin();
    srst_model     = 1'b1;
    srst_set_time  = $realtime;
    srst_strobe    = (trk_strobe === 1'b1);
    sender_blocked = 1'b1;
    block_release  = 1'b0;
    run_expected   = 1'b0;
    abort_window   = 1'b1;
    grace_until    = $realtime + RESET_CYCLES * ring_period;
    exit_count_end();
  endfunction

  // Words sent before the end of a soft reset are gone
  function automatic void soft_reset_end();
    srst_model      = 1'b0;
    srst_end_time   = $realtime;
    stream_clear();
    block_release   = 1'b1;
    if (rst_n)
      exit_count_begin();
  endfunction

  function automatic void check_reset_outputs(string what);
    check(GROUP_RESET_VALUES, trk_data === 16'h0000 && trk_strobe === 1'b0,
          $sformatf("%s: trk_data %h trk_strobe %b", what, trk_data, trk_strobe));
    check(GROUP_RESET_VALUES, in_stall === 1'b1, $sformatf("%s: in_stall %b", what, in_stall));
    check(GROUP_RESET_VALUES, ring_out === 1'b0 && fault === 1'b0,
          $sformatf("%s: ring_out %b fault %b", what, ring_out, fault));
  endfunction

  // rst_n low for a number of ring_clk cycles from a given time
  task automatic chip_reset_at(realtime at, int cycles);
    if (at > $realtime)
      #(at - $realtime);
    rst_n           = 1'b0;
    reset_fall_time = $realtime;
    reset_model();
    #1.0;
    if (outputs_armed)
      check_reset_outputs("rst_n asserted");
    #(cycles * ring_period - 1.0);
    check_reset_outputs("end of rst_n");
    rst_n         = 1'b1;
    ring_ready    = ring_edges + 3;
    block_release = 1'b1;
    outputs_armed = 1'b1;
  endtask

  // rst_n from 10 ns after a ring_clk edge
  task automatic chip_reset(int cycles = RESET_CYCLES);
    @(posedge ring_clk);
    chip_reset_at($realtime + RESET_SKEW_NS, cycles);
  endtask

  task automatic wait_stall_low(string what);
    realtime deadline;

    deadline = $realtime + 200 * in_period;
    while (in_stall !== 1'b0 && $realtime < deadline)
      @(posedge in_clk);
    check(GROUP_RESET_EXIT, in_stall === 1'b0, $sformatf("%s: in_stall stays high", what));
  endtask

  // ===========================================================================
  // Waits
  // ===========================================================================

  task automatic wait_started(int total, realtime limit_ns, string what);
    realtime deadline;

    deadline = $realtime + limit_ns;
    while (sets_started_total < total && $realtime < deadline)
      #(10 * core_period);
    check(GROUP_SEQUENCE, sets_started_total >= total, $sformatf("no strobe for %s", what));
  endtask

  task automatic wait_finished(int total, realtime limit_ns, string what);
    realtime deadline;

    deadline = $realtime + limit_ns;
    while (sets_finished_total < total && $realtime < deadline)
      #(10 * core_period);
    check(GROUP_SEQUENCE, sets_finished_total >= total, $sformatf("%s not sent in time", what));
  endtask

  task automatic wait_transfers(longint total, realtime limit_ns, string what);
    realtime deadline;

    deadline = $realtime + limit_ns;
    while (transfers_made < total && $realtime < deadline)
      @(posedge in_clk);
    check(GROUP_SENDER, transfers_made >= total, $sformatf("%s: %0d of %0d transfers made",
                                                       what, transfers_made, total));
  endtask

  task automatic wait_until(realtime at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  // CTRL.RUN lags the core by up to four ring_clk cycles
  task automatic wait_run_low(string what);
    logic [15:0] value;
    int          reads;

    reads = 0;
    value = 16'h1;
    while (value[0] && reads < 6) begin
      ring_read(ADDR_CTRL, value);
      reads++;
    end
    check(GROUP_RUN, value == 16'h0000, $sformatf("%s: CTRL reads %h", what, value));
  endtask

  task automatic send(send_mode_t mode, longint count);
    send_mode   = mode;
    send_limit  = transfers_made + count;
    send_enable = 1'b1;
  endtask

  // ===========================================================================
  // Common sequences
  // ===========================================================================

  task automatic power_up();
    repeat (RESET_CYCLES + 2) @(posedge ring_clk);
    #(RESET_SKEW_NS);
    check_reset_outputs("power-up reset");
    rst_n         = 1'b1;
    block_release = 1'b1;
    outputs_armed = 1'b1;
    fault_expect  = 0;
    wait_stall_low("power-up");
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic start_run(int sets);
    ring_write(ADDR_SETS, sets);
    ring_write(ADDR_CTRL, 1);
  endtask

  task automatic final_status(group_t group, int count, bit underrun);
    expect_register(ADDR_COUNT, 16'(count), group, "COUNT at the end");
    expect_status(1'b0, 1'b1, underrun, group, "STATUS at the end");
  endtask

  // ===========================================================================
  // Test: workload
  // ===========================================================================

  task automatic test_workload();
    track_bytes_t    tracks;
    longint unsigned words [$];
    logic [15:0]     state;
    longint unsigned word;
    int              mismatches;
    logic [15:0]     status;
    int              underruns;

    // Reference against the model's vectors
    data_is_workload = 1'b1;
    $readmemh(WORKLOAD_FILE, workload_bytes);
    check(GROUP_REFERENCE, workload_bytes[0] === 8'hAC, $sformatf("%s is missing or unreadable", WORKLOAD_FILE));
    state = 16'hACE1;
    word  = 0;
    for (int k = 0; k < 3 * HALFWORDS_PER_SET; k++) begin
      word = (word << 16) | longint'(state);
      if (k % 4 == 3)
        words.push_back(word);
      state = (state >> 1) ^ (state[0] ? 16'hB400 : 16'h0000);
    end
    mismatches = 0;
    for (int set = 0; set < reference_sets; set++) begin
      encode_set(words, set * WORDS_PER_SET, set, tracks);
      for (int k = 0; k < TRACKS * TRACK_BYTES; k++)
        if (tracks[k / TRACK_BYTES][k % TRACK_BYTES] !== workload_bytes[set * TRACKS * TRACK_BYTES + k])
          mismatches++;
    end
    check(GROUP_REFERENCE, mismatches == 0,
          $sformatf("bench encoder differs from %s in %0d bytes", WORKLOAD_FILE, mismatches));

    // Sustained traffic over three sets
    power_up();
    start_run(3);
    send(SEND_SYNC, 3 * HALFWORDS_PER_SET);
    wait_finished(3, 500_000.0, "three sets");
    wait_run_low("after three sets");

    ring_read(ADDR_STATUS, status);
    underruns = gaps_total;
    if (status[2] && underruns == 0)
      underruns = 1;
    $display("FIGURE subset_cycles %0d", longest_interval);
    $display("FIGURE underruns %0d", underruns);
    check(GROUP_THROUGHPUT, longest_interval == SET_CYCLES,
          $sformatf("longest interval between strobes %0d cycles", longest_interval));
    check(GROUP_THROUGHPUT, underruns == 0, $sformatf("%0d underruns", underruns));
    final_status(GROUP_THROUGHPUT, 3, 1'b0);
  endtask

  // ===========================================================================
  // Test: gaps
  // ===========================================================================

  task automatic test_gaps();
    power_up();
    start_run(3);
    send_duty = 85;
    send(SEND_SYNC, 3 * HALFWORDS_PER_SET);
    wait_finished(3, 500_000.0, "three sets");
    wait_run_low("after three sets");
    check(GROUP_THROUGHPUT, gaps_total == 0, $sformatf("%0d underruns at 85%% input", gaps_total));
    check(GROUP_THROUGHPUT, longest_interval == SET_CYCLES,
          $sformatf("longest interval between strobes %0d cycles", longest_interval));
    final_status(GROUP_THROUGHPUT, 3, 1'b0);
  endtask

  // ===========================================================================
  // Test: skid
  // ===========================================================================

  task automatic test_skid();
    logic [15:0] status;
    int          reads;
    int          words_left;

    power_up();
    ring_write(ADDR_SETS, 2);

    // Overflow before START: the sender ignores in_stall
    overflow_drop = 1'b1;
    fault_expect  = -1;
    send(SEND_IGNORE, 1_000_000);
    status = '0;
    reads  = 0;
    while (!status[0] && reads < 8) begin
      ring_read(ADDR_STATUS, status);
      reads++;
    end
    check(GROUP_OVERFLOW, status[0], "STATUS.OVERFLOW never set");
    check(GROUP_OVERFLOW, in_stall === 1'b1, "in_stall is low with the FIFO full");
    send_limit = (transfers_made + 4) / 4 * 4 + 4;
    wait_transfers(send_limit, 100 * in_period, "end of the overflow burst");
    repeat (2) @(posedge ring_clk);
    check(GROUP_OVERFLOW, fault === 1'b1, "fault is low with STATUS.OVERFLOW set");
    check(GROUP_OVERFLOW, stream_words.size() == FIFO_WORDS && dropped_words > 0,
          $sformatf("bench kept %0d words and dropped %0d", stream_words.size(), dropped_words));
    expect_status(1'b1, 1'b0, 1'b0, GROUP_OVERFLOW, "after overflow");

    // Write one to clear, with in_clk running
    ring_write(ADDR_STATUS, 1);
    fault_expect = 0;
    expect_status(1'b0, 1'b0, 1'b0, GROUP_OVERFLOW, "after clearing OVERFLOW");

    // A second overflow, and writes that must not clear it
    fault_expect = -1;
    send(SEND_IGNORE, 4);
    wait_transfers(send_limit, 100 * in_period, "second overflow");
    repeat (6) @(posedge ring_clk);
    check(GROUP_OVERFLOW, fault === 1'b1, "fault is low after the second overflow");
    fault_expect = 1;
    ring_write(ADDR_STATUS, 0);
    ring_write(ADDR_STATUS, 4);
    expect_status(1'b1, 1'b0, 1'b0, GROUP_OVERFLOW, "after writes of 0 and UNDERRUN");

    // Clear with in_clk stopped
    in_clock_running = 1'b0;
    #(20 * in_period);
    ring_write(ADDR_STATUS, 1);
    fault_expect = 0;
    expect_status(1'b0, 1'b0, 1'b0, GROUP_OVERFLOW, "after clearing OVERFLOW with in_clk stopped");
    #(200.0);
    in_clock_running = 1'b1;
    overflow_drop    = 1'b0;

    // Skid of exactly eight transfers after each rise of in_stall
    ring_write(ADDR_CTRL, 1);
    skid_rises = 0;
    skid_full  = 0;
    words_left = 2 * WORDS_PER_SET - stream_words.size();
    send(SEND_SKID, 4 * words_left);
    wait_finished(2, 400_000.0, "two sets");
    wait_run_low("after two sets");
    check(GROUP_SKID, skid_full >= 10, $sformatf("only %0d skids of eight transfers (%0d rises of in_stall)",
                                             skid_full, skid_rises));
    $display("NOTE skid: %0d rises of in_stall, %0d followed by eight transfers", skid_rises, skid_full);
    final_status(GROUP_SKID, 2, 1'b0);
  endtask

  // ===========================================================================
  // Test: underrun
  // ===========================================================================

  task automatic test_underrun();
    realtime set_end;
    longint  base;

    power_up();
    start_run(2);
    tight_set[1] = 1'b1;

    // Set 0 and rows 0 to 12 of set 1, then a pause past the end of set 0
    base = transfers_made;
    send(SEND_SYNC, HALFWORDS_PER_SET + 4 * COLUMNS * 13);
    wait_started(1, 300_000.0, "set 0");
    set_end = strobe_launch + SET_CYCLES * core_period;
    fault_expect = 0;
    wait_until(set_end - (WINDOW_CYCLES + 100) * core_period);
    check(GROUP_UNDERRUN, transfers_made == send_limit, "sender did not reach row 13 of set 1 before the window");
    fault_expect = -1;
    wait_until(set_end + 400 * core_period);
    check(GROUP_UNDERRUN, sets_started_total == 1 && sets_finished_total == 1, "set 1 started without its data");
    expect_status(1'b0, 1'b1, 1'b1, GROUP_UNDERRUN, "during the gap");
    check(GROUP_UNDERRUN, fault === 1'b1, "fault is low during the underrun");

    // Rest of set 1, with a pause before its last transfer
    send_limit = base + 2 * HALFWORDS_PER_SET - 1;
    wait_transfers(send_limit, 200_000.0, "set 1 but its last halfword");
    #(100 * in_period);
    send_limit = base + 2 * HALFWORDS_PER_SET;
    wait_finished(2, 200_000.0, "set 1");
    wait_run_low("after set 1");
    final_status(GROUP_UNDERRUN, 2, 1'b1);

    // Clear
    ring_write(ADDR_STATUS, 4);
    fault_expect = 0;
    expect_status(1'b0, 1'b1, 1'b0, GROUP_UNDERRUN, "after clearing UNDERRUN");
    check(GROUP_UNDERRUN, gaps_total == 1, $sformatf("%0d gaps between strobes", gaps_total));
  endtask

  // ===========================================================================
  // Test: late
  // ===========================================================================

  task automatic test_late();
    int          offsets [7] = '{-34, 0, 1, 63, 64, 126, 127};
    realtime     window;
    longint      base;
    int          gaps_before;
    logic [15:0] status;

    power_up();
    start_run(8);
    base = transfers_made;
    for (int set = 1; set < 8; set++)
      tight_set[set] = 1'b1;

    // Set 0, then every set but its last halfword
    send(SEND_SYNC, 8 * HALFWORDS_PER_SET);
    hold_index = base + 2 * HALFWORDS_PER_SET - 1;
    hold_time  = 1.0e15;

    foreach (offsets[case_index]) begin
      // The last transfer of set case_index + 1 at an offset into the last
      // 128 cycles of set case_index
      wait_started(case_index + 1, 300_000.0, $sformatf("set %0d", case_index));
      window = strobe_launch + (SET_CYCLES - WINDOW_CYCLES) * core_period;
      gaps_before  = gaps_total;
      fault_expect = -1;
      wait_until(window + offsets[case_index] * core_period - 3 * in_period);
      check(GROUP_LATE, transfers_made == hold_index,
            $sformatf("set %0d not filled but its last halfword before the window", case_index + 1));
      hold_time = window + offsets[case_index] * core_period;
      wait_transfers(hold_index + 1, 200_000.0, "last halfword");
      $display("NOTE late: last transfer of set %0d at %0d cycles into the window (%0.1f ns)",
               case_index + 1, offsets[case_index], last_transfer_time - window);
      hold_index = base + (case_index + 3) * HALFWORDS_PER_SET - 1;
      hold_time  = 1.0e15;

      // Follow directly, or after a lead-in that starts after set n ends
      wait_started(case_index + 2, 200_000.0, $sformatf("set %0d", case_index + 1));
      if (offsets[case_index] < 0)
        check(GROUP_LATE, gaps_total == gaps_before, $sformatf("set %0d does not follow directly", case_index + 1));
      else
        check(GROUP_LATE, gaps_total == gaps_before + 1, $sformatf("set %0d follows directly", case_index + 1));
      ring_read(ADDR_STATUS, status);
      check(GROUP_LATE, status[2] == (offsets[case_index] >= 0),
            $sformatf("STATUS %h after set %0d", status, case_index + 1));
      check(GROUP_FAULT, fault === status[2], $sformatf("fault %b with STATUS %h", fault, status));
      if (status[2])
        ring_write(ADDR_STATUS, 4);
      fault_expect = 0;
    end

    hold_index = -1;
    wait_finished(8, 200_000.0, "set 7");
    wait_run_low("after set 7");
    final_status(GROUP_LATE, 8, 1'b0);
  endtask

  // ===========================================================================
  // Test: runlength
  // ===========================================================================

  task automatic test_runlength();
    longint first_transfer;

    power_up();
    first_transfer = transfers_made;

    // START with no data: no underrun before the first strobe
    start_run(3);
    #(3000 * core_period);
    expect_status(1'b0, 1'b1, 1'b0, GROUP_RUN_LENGTH, "waiting for set 0");

    // Exactly three sets; a START during the run is ignored (interface,
    // 5.3), so the sets keep their numbers and the run still ends after three.
    // Half of the next run's set follows straight behind and must wait in the
    // FIFO (interface, 3.4), since the run has no set left to fill.
    fork
      send(SEND_SYNC, 3 * HALFWORDS_PER_SET + HALFWORDS_PER_SET / 2);
      begin
        wait_started(1, 300_000.0, "set 0");
        ring_write(ADDR_CTRL, 1);
      end
    join
    wait_finished(3, 500_000.0, "three sets");
    repeat (2) @(posedge ring_clk);
    expect_register(ADDR_CTRL, 16'h0000, GROUP_RUN_LENGTH, "CTRL.RUN a few cycles after the last set");
    #(2000 * core_period);
    expect_register(ADDR_COUNT, 16'd3, GROUP_RUN_LENGTH, "COUNT at the end of the run");
    expect_status(1'b0, 1'b0, 1'b0, GROUP_RUN_LENGTH, "STATUS at the end of the run, next data waiting");
    check(GROUP_RUN_LENGTH, in_stall === 1'b1, "in_stall is low after the run with the next data waiting");
    check(GROUP_RUN_LENGTH, sets_started_total == 3, "a strobe after the end of the run");

    // The rest of the next run's data, sent outside a run, waits as well
    ring_write(ADDR_SETS, 1);
    send(SEND_SYNC, first_transfer + 4 * HALFWORDS_PER_SET - transfers_made);
    #(200 * in_period);
    expect_status(1'b0, 1'b0, 1'b0, GROUP_RUN_LENGTH, "data waiting before START");
    check(GROUP_RUN_LENGTH, in_stall === 1'b1, "in_stall is low with the FIFO full outside a run");

    // A new run, counting sets from 0
    ring_write(ADDR_CTRL, 1);
    wait_finished(4, 300_000.0, "the set of the second run");
    wait_run_low("after the second run");
    final_status(GROUP_RUN_LENGTH, 4, 1'b0);
  endtask

  // ===========================================================================
  // Test: rst_n
  // ===========================================================================

  task automatic test_rst_n();
    logic [23:0] frames [$];
    logic [23:0] replies [$];
    realtime     release_time;
    longint      first_edge;
    int          finished;

    power_up();
    start_run(0);
    send(SEND_SYNC, 3 * HALFWORDS_PER_SET);
    wait_started(1, 300_000.0, "set 0");
    #(3000 * core_period);

    // Minimum rst_n in mid-readout and mid-fill
    fault_expect = 0;
    exit_watch   = 1;
    exit_transfer_time = -1.0;
    @(posedge ring_clk);
    #(RESET_SKEW_NS);
    rst_n           = 1'b0;
    reset_fall_time = $realtime;
    reset_model();
    #1.0;
    check_reset_outputs("rst_n asserted in mid-readout");
    #(RESET_CYCLES * ring_period - 1.0);
    check_reset_outputs("end of rst_n");
    check(GROUP_RESET_EXIT, aborts_total == 1, "set 0 was not cut by rst_n");
    send_limit    = transfers_made + HALFWORDS_PER_SET;
    finished      = sets_finished_total;
    rst_n         = 1'b1;
    release_time  = $realtime;
    ring_ready    = ring_edges + 3;
    block_release = 1'b1;

    // A frame whose start bit is sampled on the third ring_clk edge after
    // rst_n rises
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    first_edge = ring_edges + 2;
    frames.push_back(frame_of(1'b1, ADDR_SETS, 1));
    ring_send(frames, replies, first_edge);
    check_reply(frames[0], replies[0]);
    expect_register(ADDR_SETS, 16'h0001, GROUP_RESET_EXIT, "SETS written by the first frame");
    expect_register(ADDR_CTRL, 16'h0000, GROUP_RESET_VALUES, "CTRL after rst_n");
    expect_register(ADDR_COUNT, 16'h0000, GROUP_RESET_VALUES, "COUNT after rst_n");

    // The first transfer is made at the first in_clk edge after in_stall is
    // seen low
    check(GROUP_RESET_EXIT, exit_transfer_time > 0.0 && exit_transfer_time - exit_fall_time < in_period + 0.01,
          $sformatf("first transfer at %0.3f ns, in_stall fell at %0.3f ns", exit_transfer_time, exit_fall_time));
    check(GROUP_RESET_EXIT, exit_fall_time > release_time, "in_stall fell before rst_n rose");

    // Everything works after
    ring_write(ADDR_CTRL, 1);
    wait_finished(finished + 1, 300_000.0, "set 0 after rst_n");
    wait_run_low("after the run");
    final_status(GROUP_RESET_EXIT, 1, 1'b0);
  endtask

  // ===========================================================================
  // Test: softreset
  // ===========================================================================

  task automatic test_softreset();
    logic [23:0] frames [$];
    logic [23:0] replies [$];
    logic [15:0] count_before;
    logic [15:0] value;
    realtime     last_bit;
    realtime     latency;
    realtime     target;
    longint      effect_edge;
    int          finished_before;
    int          aborts_before;
    int          steps [$];
    bit          sent_whole;

    power_up();

    // Sticky OVERFLOW to watch through the soft resets
    overflow_drop = 1'b1;
    fault_expect  = -1;
    send(SEND_IGNORE, 4 * (FIFO_WORDS + 2));
    wait_transfers(send_limit, 100 * in_period, "overflow burst");
    overflow_drop = 1'b0;
    repeat (8) @(posedge ring_clk);
    fault_expect = 1;
    expect_status(1'b1, 1'b0, 1'b0, GROUP_SOFT_RESET, "before the soft resets");

    // Soft reset in mid-traffic and mid-readout of an endless run
    start_run(0);
    send(SEND_SYNC, 4 * HALFWORDS_PER_SET);
    wait_started(1, 300_000.0, "set 0");
    #(6000 * core_period);
    aborts_before = aborts_total;
    ring_write(ADDR_CTRL, 2);
    #(RESET_CYCLES * ring_period);
    check(GROUP_SOFT_RESET, aborts_total == aborts_before + 1, "set 0 went on through the soft reset");
    latency = abort_sample - last_effect_time;
    check(GROUP_SOFT_RESET, latency >= 0.0 && latency <= RESET_CYCLES * ring_period,
          $sformatf("tracks seen stopped %0.1f ns after the soft reset acted", latency));
    expect_register(ADDR_CTRL, 16'h0002, GROUP_SOFT_RESET, "CTRL during the soft reset");
    expect_register(ADDR_COUNT, 16'h0000, GROUP_SOFT_RESET, "COUNT during the soft reset");
    expect_status(1'b1, 1'b1, 1'b0, GROUP_SOFT_RESET, "STATUS during the soft reset");
    ring_write(ADDR_SETS, 1);

    // Soft reset at each core cycle around the last bit of a set
    for (int step = -5; step <= 3; step++)
      steps.push_back(step);
    foreach (steps[i]) begin
      // End of the soft reset and START in the next frame
      frames.delete();
      frames.push_back(frame_of(1'b1, ADDR_CTRL, 0));
      frames.push_back(frame_of(1'b1, ADDR_CTRL, 1));
      exit_watch = 1;
      exit_transfer_time = -1.0;
      send(SEND_SYNC, HALFWORDS_PER_SET);
      ring_send(frames, replies);
      check_reply(frames[0], replies[0]);
      check_reply(frames[1], replies[1]);
      check(GROUP_SOFT_RESET, run_expected, "START after the soft reset was not taken by the bench");
      wait_transfers(transfers_made + 1, 2000.0, "first transfer after the soft reset");
      check(GROUP_RESET_EXIT, exit_transfer_time - exit_fall_time < in_period + 0.01,
            $sformatf("first transfer at %0.3f ns, in_stall fell at %0.3f ns", exit_transfer_time, exit_fall_time));

      wait_started(sets_started_total + 1, 300_000.0, "set 0 of the soft reset sweep");
      ring_read(ADDR_COUNT, count_before);
      check(GROUP_SOFT_RESET, count_before == count_model, $sformatf("COUNT %0d, expected %0d", count_before, count_model));
      finished_before = sets_finished_total;
      aborts_before   = aborts_total;

      // SRST acts so that the core reset falls steps[i] cycles from the last bit
      last_bit = strobe_launch + SET_CYCLES * core_period;
      target   = last_bit + steps[i] * core_period - latency;
      ring_align(target, effect_edge);
      frames.delete();
      frames.push_back(frame_of(1'b1, ADDR_CTRL, 2));
      ring_send(frames, replies, effect_edge - 24);
      #(RESET_CYCLES * ring_period);

      // COUNT moves exactly when the whole set went out
      sent_whole = sets_finished_total > finished_before;
      check(GROUP_SOFT_RESET, !in_set, "tracks go on through the soft reset");
      ring_read(ADDR_COUNT, value);
      if ((!sent_whole && abort_bit == SET_CYCLES - 1) || (sent_whole && last_bit_zero))
        check(GROUP_SOFT_RESET, value == count_before || value == 16'(count_before + 1),
              $sformatf("COUNT %0d after a soft reset at the last bit, from %0d", value, count_before));
      else
        check(GROUP_SOFT_RESET, value == 16'(count_before + sent_whole),
              $sformatf("COUNT %0d after a soft reset %0s the last bit (set %0s, from %0d)", value,
                        sent_whole ? "after" : "before", sent_whole ? "sent" : "cut", count_before));
      count_model = value;
      $display("NOTE soft reset: step %0d, tracks %0s", steps[i],
               sent_whole ? "sent the whole set" : $sformatf("stopped at bit %0d", abort_bit));
      expect_status(1'b1, 1'b1, 1'b0, GROUP_SOFT_RESET, "STATUS after the soft reset");
      expect_register(ADDR_CTRL, 16'h0002, GROUP_SOFT_RESET, "CTRL during the soft reset");
    end

    // End, and no event from it
    ring_write(ADDR_CTRL, 0);
    #(20 * ring_period);
    expect_register(ADDR_COUNT, count_model, GROUP_SOFT_RESET, "COUNT after the last soft reset ends");
    expect_status(1'b1, 1'b1, 1'b0, GROUP_SOFT_RESET, "STATUS after the last soft reset ends");
  endtask

  // ===========================================================================
  // Test: resets
  // ===========================================================================

  // A word of four transfers, the last at a chosen time
  task automatic send_word_at(send_mode_t mode, realtime at);
    send(mode, 4);
    hold_index = transfers_made + 3;
    hold_time  = at;
    wait_transfers(send_limit, at - $realtime + 1000.0, "timed word");
    hold_index = -1;
  endtask

  task automatic test_resets();
    logic [15:0] value;
    realtime     word_time;
    realtime     effect;
    longint      frame_start;
    logic [23:0] frames [$];
    logic [23:0] replies [$];

    // rst_n at its minimum length from a random start, counted from the
    // first edge of the last clock to start
    wait (core_started && in_started && ring_started);
    chip_reset_at($realtime, RESET_CYCLES);
    fault_expect = 0;
    wait_stall_low("first rst_n");
    expect_register(ADDR_CTRL, 16'h0000, GROUP_RESET_VALUES, "CTRL from a random start");
    expect_status(1'b0, 1'b1, 1'b0, GROUP_RESET_VALUES, "STATUS from a random start");
    expect_register(ADDR_COUNT, 16'h0000, GROUP_RESET_VALUES, "COUNT from a random start");
    expect_register(ADDR_SETS, 16'h0000, GROUP_RESET_VALUES, "SETS from a random start");

    // One set straight after it, so that no state left from the random start
    // is flushed out by the sweeps before it is seen
    start_run(1);
    send(SEND_SYNC, HALFWORDS_PER_SET);
    wait_finished(1, 300_000.0, "set 0 after the first rst_n");
    wait_run_low("after the first set");
    chip_reset(RESET_CYCLES);
    wait_stall_low("second rst_n");

    // rst_n across the FIFO pointer crossing
    for (int step = 0; step < pointer_steps; step++) begin
      send_word_at(SEND_SYNC, $realtime + 100.0);
      word_time = last_transfer_time;
      chip_reset_at(word_time + step * 3.3, RESET_CYCLES);
      wait_stall_low("rst_n after a word");
      repeat (4) @(posedge ring_clk);
      expect_status(1'b0, 1'b1, 1'b0, GROUP_RESET_SWEEP, $sformatf("rst_n %0.1f ns after a word", step * 3.3));
    end

    // rst_n across the overflow event crossing
    for (int step = 0; step < overflow_steps; step++) begin
      fault_expect  = -1;
      overflow_drop = 1'b1;
      send(SEND_IGNORE, 4 * FIFO_WORDS);
      wait_transfers(send_limit, 100 * in_period, "words to fill the FIFO");
      send_word_at(SEND_IGNORE, $realtime + 20.0);
      word_time = last_transfer_time;
      chip_reset_at(word_time + step * 10.0, RESET_CYCLES);
      fault_expect = 0;
      wait_stall_low("rst_n after an overflow");
      repeat (4) @(posedge ring_clk);
      expect_status(1'b0, 1'b1, 1'b0, GROUP_RESET_SWEEP, $sformatf("rst_n %0.1f ns after an overflow", step * 10.0));
      expect_register(ADDR_COUNT, 16'h0000, GROUP_RESET_SWEEP, "COUNT after rst_n");
    end
    overflow_drop = 1'b0;

    // Soft reset across the FIFO pointer and overflow crossings
    fault_expect = -1;
    for (int step = 0; step < 2 * soft_steps; step++) begin
      bit full;
      logic [15:0] status;

      full = step >= soft_steps;
      if (full) begin
        overflow_drop = 1'b1;
        send(SEND_IGNORE, 4 * FIFO_WORDS);
        wait_transfers(send_limit, 100 * in_period, "words to fill the FIFO");
      end
      send(SEND_IGNORE, 3);
      wait_transfers(send_limit, 100 * in_period, "three halfwords");

      // Last halfword of a word from 80 ns before to 100 ns after SRST acts
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
      frame_start = ring_edges + 2;
      effect = ring_edge_at + (frame_start - ring_edges + 24) * ring_period;
      send_through_block = 1'b1;
      send(SEND_IGNORE, 1);
      hold_index = transfers_made;
      hold_time  = effect - 80.0 + (step % soft_steps) * 20.0;
      frames.delete();
      frames.push_back(frame_of(1'b1, ADDR_CTRL, 2));
      frames.push_back(frame_of(1'b1, ADDR_CTRL, 0));
      ring_send(frames, replies, frame_start);
      send_through_block = 1'b0;
      hold_index = -1;
      wait_stall_low("soft reset after a word");
      repeat (4) @(posedge ring_clk);
      ring_read(ADDR_STATUS, status);
      $display("NOTE reset sweep: soft reset %0.1f ns after the last transfer of a word (%0s FIFO), STATUS %h",
               effect - last_transfer_time, full ? "full" : "empty", status);
      check(GROUP_RESET_SWEEP, status[2:1] == 2'b01,
            $sformatf("STATUS %h after a soft reset %0.1f ns from a word", status, hold_time - effect));
      if (full && last_transfer_time < effect)
        check(GROUP_RESET_SWEEP, status[0], "overflow before the soft reset was lost");
      if (last_transfer_time > effect + RESET_CYCLES * ring_period)
        check(GROUP_RESET_SWEEP, !status[0], "overflow flagged for a transfer during the soft reset");
      if (status[0])
        ring_write(ADDR_STATUS, 1);
      overflow_drop = 1'b0;
      expect_register(ADDR_COUNT, 16'h0000, GROUP_RESET_SWEEP, "COUNT after a soft reset");
    end
    fault_expect = 0;

    // Soft reset and rst_n together, each at its minimum
    ring_write(ADDR_CTRL, 2);
    chip_reset_at(ring_edge_at + 2 * ring_period + RESET_SKEW_NS, RESET_CYCLES);
    wait_stall_low("rst_n during a soft reset");
    expect_register(ADDR_CTRL, 16'h0000, GROUP_RESET_VALUES, "CTRL after rst_n during a soft reset");
    frames.delete();
    frames.push_back(frame_of(1'b1, ADDR_CTRL, 2));
    frames.push_back(frame_of(1'b1, ADDR_CTRL, 0));
    ring_send(frames, replies);
    wait_stall_low("soft reset of one frame");

    // One set, bit-exact
    start_run(1);
    send(SEND_SYNC, HALFWORDS_PER_SET);
    wait_started(sets_started_total + 1, 300_000.0, "set 0 after the resets");
    wait_finished(sets_finished_total + 1, 200_000.0, "set 0 after the resets");
    wait_run_low("after the set");
    final_status(GROUP_RESET_SWEEP, 1, 1'b0);

    // rst_n right after a COUNT event
    start_run(1);
    send(SEND_SYNC, HALFWORDS_PER_SET);
    wait_started(sets_started_total + 1, 300_000.0, "second set after the resets");
    chip_reset_at(strobe_launch + SET_CYCLES * core_period + 2.5, RESET_CYCLES);
    wait_stall_low("rst_n at a COUNT event");
    repeat (6) @(posedge ring_clk);
    expect_register(ADDR_COUNT, 16'h0000, GROUP_RESET_SWEEP, "COUNT after rst_n at its event");
    expect_status(1'b0, 1'b1, 1'b0, GROUP_RESET_SWEEP, "STATUS after rst_n at a COUNT event");
  endtask

  // ===========================================================================
  // Test: release
  // ===========================================================================

  // The sender makes a transfer on every in_clk edge while the port is in
  // reset, and from the release sends a set in skid mode. Only the halfwords
  // from the first edge after in_stall falls may be kept, which the set's
  // track bits show.
  task automatic check_first_transfer(string what, realtime release_time);
    check(GROUP_RESET_EXIT, exit_fall_time > release_time,
          $sformatf("%s: in_stall fell at %0.3f ns, before the reset ended at %0.3f ns", what, exit_fall_time,
                    release_time));
    check(GROUP_RESET_EXIT, ignored_time > exit_fall_time - EDGE_MARGIN_NS,
          $sformatf("%s: last ignored transfer at %0.3f ns, in_stall fell at %0.3f ns", what, ignored_time,
                    exit_fall_time));
    check(GROUP_RESET_EXIT, exit_transfer_time > exit_fall_time
                            && exit_transfer_time - exit_fall_time < in_period + EDGE_MARGIN_NS,
          $sformatf("%s: first kept transfer at %0.3f ns, in_stall fell at %0.3f ns", what, exit_transfer_time,
                    exit_fall_time));
  endtask

  task automatic test_release();
    logic [23:0] frames [$];
    logic [23:0] replies [$];
    realtime     release_time;
    longint      first_edge;

    power_up();

    // rst_n at its minimum, with transfers on every edge through it
    fault_expect = 0;
    @(posedge ring_clk);
    #(RESET_SKEW_NS);
    rst_n           = 1'b0;
    reset_fall_time = $realtime;
    reset_model();
    exit_watch         = 1;
    exit_transfer_time = -1.0;
    ignored_time       = -1.0;
    send_through_block = 1'b1;
    release_count      = HALFWORDS_PER_SET;
    send(SEND_IGNORE, 1_000_000);
    #1.0;
    check_reset_outputs("rst_n asserted");
    #(RESET_CYCLES * ring_period - 1.0);
    check_reset_outputs("end of rst_n");
    rst_n         = 1'b1;
    release_time  = $realtime;
    ring_ready    = ring_edges + 3;
    block_release = 1'b1;

    // START in a frame whose start bit is on the third ring_clk edge, after
    // a 1 on the second, which the slave ignores. SETS is 0, so the run has
    // no end. RUN reads 1 in the next frame.
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    first_edge = ring_edges + 2;
    check(GROUP_BENCH, first_edge == ring_ready, "first frame after rst_n misplaced");
    frames.push_back(frame_of(1'b1, ADDR_CTRL, 1));
    frames.push_back(frame_of(1'b0, ADDR_CTRL, 0));
    request_lead = 1'b1;
    ring_send(frames, replies, first_edge);
    request_lead = 1'b0;
    foreach (frames[k])
      check_reply(frames[k], replies[k]);
    check(GROUP_RESET_EXIT, run_expected, "START in the first frame after rst_n not taken by the bench");
    check(GROUP_RESET_EXIT, replies[1][15:0] == 16'h0001,
          $sformatf("CTRL reads %h in the frame after a START in the first frame after rst_n", replies[1][15:0]));
    wait_transfers(transfers_made + 1, 2000.0, "first transfer after rst_n");
    send_through_block = 1'b0;
    check_first_transfer("rst_n", release_time);

    // Set 0 bit-exact, then an underrun, since no set 1 follows in a run
    // without end
    wait_finished(1, 300_000.0, "set 0 after rst_n");
    fault_expect = -1;
    repeat (6) @(posedge ring_clk);
    expect_status(1'b0, 1'b1, 1'b1, GROUP_RESET_EXIT, "after set 0 of a run without end");
    expect_register(ADDR_CTRL, 16'h0001, GROUP_RESET_EXIT, "CTRL after set 0 of a run without end");
    check(GROUP_FAULT, fault === 1'b1, "fault is low after the underrun");
    fault_expect = 1;

    // Soft reset, with transfers on every edge from just after it acts.
    // START in the frame right behind the one that ends it.
    ring_write(ADDR_SETS, 1);
    ring_write(ADDR_CTRL, 2);
    check(GROUP_BENCH, srst_model, "soft reset not in the bench model");
    exit_watch         = 1;
    exit_transfer_time = -1.0;
    ignored_time       = -1.0;
    send_through_block = 1'b1;
    release_count      = HALFWORDS_PER_SET;
    send(SEND_IGNORE, 1_000_000);
    frames.delete();
    frames.push_back(frame_of(1'b1, ADDR_CTRL, 0));
    frames.push_back(frame_of(1'b1, ADDR_CTRL, 1));
    ring_send(frames, replies);
    foreach (frames[k])
      check_reply(frames[k], replies[k]);
    check(GROUP_RESET_EXIT, run_expected, "START right after the soft reset not taken by the bench");
    wait_transfers(transfers_made + 1, 2000.0, "first transfer after the soft reset");
    send_through_block = 1'b0;
    check_first_transfer("soft reset", srst_end_time);

    // One set, bit-exact; the transfers in reset set no OVERFLOW, and
    // UNDERRUN and COUNT are kept through the soft reset
    wait_finished(2, 300_000.0, "set 0 after the soft reset");
    wait_run_low("after the run of one set");
    final_status(GROUP_RESET_EXIT, 2, 1'b1);
    ring_write(ADDR_STATUS, 4);
    fault_expect = 0;
    expect_status(1'b0, 1'b1, 1'b0, GROUP_RESET_EXIT, "after clearing UNDERRUN");
  endtask

  // ===========================================================================
  // Test: ring
  // ===========================================================================

  task automatic test_ring();
    logic [23:0] frames [$];
    logic [23:0] replies [$];
    logic [15:0] value;
    logic [15:0] written;
    logic [15:0] status;
    realtime     effect;
    realtime     last_bit;
    longint      frame_start;
    longint      arrival;
    longint      effect_edge;
    int          set_cases [$];
    int          outcomes [2];
    int          same_cycle;

    power_up();

    // Reset values
    expect_register(ADDR_CTRL, 16'h0000, GROUP_REGISTERS, "CTRL after reset");
    expect_status(1'b0, 1'b1, 1'b0, GROUP_REGISTERS, "STATUS after reset");
    expect_register(ADDR_COUNT, 16'h0000, GROUP_REGISTERS, "COUNT after reset");
    expect_register(ADDR_SETS, 16'h0000, GROUP_REGISTERS, "SETS after reset");

    // Read and write
    for (int i = 0; i < register_rounds; i++) begin
      written = (i == 0) ? 16'hFFFF : (i == 1) ? 16'h0000 : random_next()[15:0];
      ring_write(ADDR_SETS, written);
      expect_register(ADDR_SETS, written, GROUP_REGISTERS, "SETS");
      written = random_next()[15:0];
      ring_write(ADDR_COUNT, written);
      expect_register(ADDR_COUNT, written, GROUP_REGISTERS, "COUNT");
    end
    ring_write(ADDR_CTRL, 16'hFFFC);
    expect_register(ADDR_CTRL, 16'h0000, GROUP_REGISTERS, "CTRL after writing its unused bits");
    ring_write(ADDR_STATUS, 16'hFFF8);
    expect_status(1'b0, 1'b1, 1'b0, GROUP_REGISTERS, "STATUS after writing its unused bits");

    // Back to back: a write, then a read that sees it
    written = random_next()[15:0];
    frames.delete();
    frames.push_back(frame_of(1'b1, ADDR_SETS, written));
    frames.push_back(frame_of(1'b0, ADDR_SETS, 0));
    ring_send(frames, replies);
    check_reply(frames[0], replies[0]);
    check_reply(frames[1], replies[1]);
    check(GROUP_REGISTERS, replies[1][15:0] == written, "a read right behind a write misses it");

    // Other addresses pass unchanged and change nothing
    for (int addr = 4; addr < 4 + other_addresses; addr++) begin
      frames.delete();
      frames.push_back(frame_of(1'b1, addr, random_next()));
      frames.push_back(frame_of(1'b0, addr, random_next()));
      ring_send(frames, replies);
      check_reply(frames[0], replies[0]);
      check_reply(frames[1], replies[1]);
    end
    expect_register(ADDR_CTRL, 16'h0000, GROUP_REGISTERS, "CTRL after other addresses");
    expect_status(1'b0, 1'b1, 1'b0, GROUP_REGISTERS, "STATUS after other addresses");
    expect_register(ADDR_SETS, written, GROUP_REGISTERS, "SETS after other addresses");

    // OVERFLOW: write one to clear
    overflow_drop = 1'b1;
    fault_expect  = -1;
    send(SEND_IGNORE, 4 * (FIFO_WORDS + 2));
    wait_transfers(send_limit, 100 * in_period, "overflow burst");
    repeat (8) @(posedge ring_clk);
    check(GROUP_FAULT, fault === 1'b1, "fault is low after an overflow");
    ring_write(ADDR_STATUS, 0);
    ring_write(ADDR_STATUS, 4);
    expect_status(1'b1, 1'b0, 1'b0, GROUP_REGISTERS, "OVERFLOW after writes of 0");
    ring_write(ADDR_STATUS, 1);
    fault_expect = 0;
    expect_status(1'b0, 1'b0, 1'b0, GROUP_REGISTERS, "OVERFLOW after write one to clear");

    // An overflow and its clear in the same ring cycle: the bit stays set.
    // The cycle in which the bit was set is seen on fault, one cycle later.
    outcomes[0] = 0;
    outcomes[1] = 0;
    same_cycle  = 0;
    for (int step = 0; step < clear_steps; step++) begin
      send(SEND_IGNORE, 3);
      wait_transfers(send_limit, 100 * in_period, "three halfwords");
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
      frame_start = ring_edges + 2;
      effect = ring_edge_at + (frame_start - ring_edges + 24) * ring_period;
      send(SEND_IGNORE, 1);
      hold_index = transfers_made;
      hold_time  = effect - 260.0 + step * 10.0;
      fault_expect     = -1;
      fault_first_high = -1;
      frames.delete();
      frames.push_back(frame_of(1'b1, ADDR_STATUS, 1));
      ring_send(frames, replies, frame_start);
      hold_index = -1;
      repeat (8) @(posedge ring_clk);
      ring_read(ADDR_STATUS, status);
      arrival = fault_first_high - 2;
      if (fault_first_high < 0) begin
        check(GROUP_EVENT_AND_CLEAR, 1'b0, $sformatf("overflow %0.1f ns from the clear never raised fault",
                                                 last_transfer_time - effect));
      end
      else begin
        check(GROUP_EVENT_AND_CLEAR, status[0] == (arrival >= frame_start + 24),
              $sformatf("OVERFLOW %b: set in ring cycle %0d, cleared in ring cycle %0d", status[0],
                        arrival, frame_start + 24));
        outcomes[status[0]]++;
        if (arrival == frame_start + 24)
          same_cycle++;
      end
      if (status[0]) begin
        ring_write(ADDR_STATUS, 1);
        #(3 * ring_period);
      end
    end
    check(GROUP_EVENT_AND_CLEAR, outcomes[0] > 0 && outcomes[1] > 0 && same_cycle > 0,
          $sformatf("sweep gave %0d cleared and %0d kept, %0d in the cycle of the clear",
                    outcomes[0], outcomes[1], same_cycle));
    $display("NOTE event and clear: %0d cleared, %0d kept, %0d of them set in the cycle of the clear",
             outcomes[0], outcomes[1], same_cycle);
    overflow_drop = 1'b0;
    fault_expect  = 0;

    // An endless run: START during the run, COUNT wraps, and COUNT writes
    // near the events
    ring_write(ADDR_COUNT, 16'hFFFF);
    count_model = 16'hFFFF;
    ring_write(ADDR_SETS, 0);

    // RUN reads 1 from the frame after START, and a START right behind it
    // is ignored
    frames.delete();
    frames.push_back(frame_of(1'b1, ADDR_CTRL, 1));
    frames.push_back(frame_of(1'b0, ADDR_CTRL, 0));
    frames.push_back(frame_of(1'b1, ADDR_CTRL, 1));
    ring_send(frames, replies);
    foreach (frames[k])
      check_reply(frames[k], replies[k]);
    check(GROUP_REGISTERS, replies[1][15:0] == 16'h0001, $sformatf("CTRL reads %h in the frame after START",
                                                                  replies[1][15:0]));
    check(GROUP_REGISTERS, run_expected, "START not taken");
    send(SEND_SYNC, 6 * HALFWORDS_PER_SET);
    wait_started(1, 300_000.0, "set 0");
    expect_register(ADDR_CTRL, 16'h0001, GROUP_REGISTERS, "CTRL during a run");
    ring_write(ADDR_CTRL, 1);
    wait_finished(1, 200_000.0, "set 0");
    repeat (10) @(posedge ring_clk);
    expect_register(ADDR_COUNT, 16'h0000, GROUP_REGISTERS, "COUNT after wrapping");

    set_cases = '{-2, 1, 3};
    foreach (set_cases[i]) begin
      wait_started(i + 2, 200_000.0, $sformatf("set %0d", i + 1));
      last_bit = strobe_launch + (SET_CYCLES - 1) * core_period;
      wait_until(last_bit + set_cases[i] * ring_period - 40 * ring_period);
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
      frame_start = ring_edges + 1 + longint'($floor((last_bit + set_cases[i] * ring_period - ring_edge_at) / ring_period)) - 24;
      written = random_next()[15:0];
      frames.delete();
      frames.push_back(frame_of(1'b1, ADDR_COUNT, written));
      frames.push_back(frame_of(1'b0, ADDR_COUNT, 0));
      ring_send(frames, replies, frame_start);
      repeat (10) @(posedge ring_clk);
      ring_read(ADDR_COUNT, value);
      check(GROUP_COUNT_WRITE, replies[1][15:0] == written || replies[1][15:0] == 16'(written + 1),
            $sformatf("COUNT %h right after writing %h near the event", replies[1][15:0], written));
      check(GROUP_COUNT_WRITE, value == replies[1][15:0]
                               || (value == 16'(replies[1][15:0] + 1) && replies[1][15:0] == written),
            $sformatf("COUNT %h, then %h, after writing %h near one event", replies[1][15:0], value, written));
      if (set_cases[i] < 0)
        check(GROUP_COUNT_WRITE, value == 16'(written + 1),
              $sformatf("COUNT %h after writing %h before the event", value, written));
      else
        check(GROUP_COUNT_WRITE, value == written || value == 16'(written + 1),
              $sformatf("COUNT %h after writing %h near the event", value, written));
      $display("NOTE count write: %0d ring cycles from the last bit, COUNT %0s", set_cases[i],
               value == written ? "took the written value" : "took the written value plus one");
      count_model = value;
    end

    // START together with SRST, acting in the first bit cycle of set 5: the
    // soft reset clears trk_strobe at once and no run starts
    wait_started(5, 200_000.0, "set 4");
    ring_align(strobe_launch + SET_CYCLES * core_period + STROBE_SKEW_NS, effect_edge);
    frames.delete();
    frames.push_back(frame_of(1'b1, ADDR_CTRL, 3));
    ring_send(frames, replies, effect_edge - 24);
    check_reply(frames[0], replies[0]);
    check(GROUP_BENCH, srst_strobe, "the soft reset did not act in the strobe cycle of set 5");
    expect_register(ADDR_CTRL, 16'h0002, GROUP_REGISTERS, "CTRL during a soft reset");
    expect_register(ADDR_COUNT, count_model, GROUP_REGISTERS, "COUNT during a soft reset");
    ring_write(ADDR_CTRL, 0);
    send(SEND_SYNC, HALFWORDS_PER_SET);
    #(3000 * core_period);
    expect_register(ADDR_CTRL, 16'h0000, GROUP_REGISTERS, "CTRL after START with SRST");
    check(GROUP_REGISTERS, sets_started_total == 5, "a set started after START with SRST");
    expect_status(1'b0, 1'b0, 1'b0, GROUP_REGISTERS, "STATUS after START with SRST");
  endtask

  // ===========================================================================
  // Test: capture
  // ===========================================================================

  // test_mode 1 and scan_en 0 from power-up: every register on core_clk at
  // 25 MHz and every reset straight from rst_n, so the chip must work as in
  // function mode with one clock.
  task automatic test_capture();
    logic [23:0] frames [$];
    logic [23:0] replies [$];

    power_up();
    expect_register(ADDR_CTRL, 16'h0000, GROUP_CAPTURE, "CTRL after rst_n");
    expect_status(1'b0, 1'b1, 1'b0, GROUP_CAPTURE, "STATUS after rst_n");
    expect_register(ADDR_COUNT, 16'h0000, GROUP_CAPTURE, "COUNT after rst_n");

    // RUN reads 1 in the frame right after START
    ring_write(ADDR_SETS, 1);
    frames.push_back(frame_of(1'b1, ADDR_CTRL, 1));
    frames.push_back(frame_of(1'b0, ADDR_CTRL, 0));
    ring_send(frames, replies);
    check_reply(frames[0], replies[0]);
    check_reply(frames[1], replies[1]);
    check(GROUP_CAPTURE, replies[1][15:0] == 16'h0001, $sformatf("CTRL reads %h in the frame after START",
                                                                replies[1][15:0]));

    // One set, bit-exact
    send(SEND_SYNC, HALFWORDS_PER_SET);
    wait_finished(1, 1_000_000.0, "set 0 in capture mode");
    wait_run_low("after set 0 in capture mode");
    final_status(GROUP_CAPTURE, 1, 1'b0);
  endtask

  // ===========================================================================
  // Start
  // ===========================================================================

  // Distance of one period from the nearest whole number of another
  function automatic realtime phase_walk(realtime period, realtime other);
    realtime rest;

    rest = period - $floor(period / other) * other;
    return rest < other - rest ? rest : other - rest;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 10.0;
    random_state = 32'h9E3779B9 ^ (seed * 32'h01000193) ^ 32'h5bd1e995;
    if (random_state == 0)
      random_state = 1;
    void'(random_next());

    // in_clk 0.3% fast, or nearly 1% for the skid run. ring_clk keeps its
    // own 25 MHz at any core period, 0.75% slow, or 0.75% fast where the slow
    // period lies so close to a multiple of the core period that its phase
    // would hardly walk. In capture mode all three are core_clk at 25 MHz.
    in_period   = (test_name == "skid" ? 0.9905 : 0.997) * core_period;
    ring_period = RING_PERIOD_NS;
    if (phase_walk(ring_period, core_period) < RING_WALK_NS)
      ring_period = RING_OTHER_NS;
    watchdog_ns = 4.0e6;
    if (test_name == "capture") begin
      test_mode   = 1'b1;
      core_period = SCAN_PERIOD_NS;
      in_period   = core_period;
      ring_period = core_period;
    end

    reference_sets  = 3;
    pointer_steps   = 24;
    overflow_steps  = 24;
    soft_steps      = 10;
    register_rounds = 4;
    other_addresses = 12;
    clear_steps     = 28;

    $display("NOTE test %s seed %0d: core_clk %0.3f ns, in_clk %0.3f ns, ring_clk %0.3f ns",
             test_name, seed, core_period, in_period, ring_period);

    if (test_mode) begin
      fork
        drive_tied_clocks();
      join_none
    end
    else begin
      fork
        drive_core_clock();
        drive_in_clock((random_next() % 1000) * in_period / 1000.0);
        drive_ring_clock((random_next() % 1000) * ring_period / 1000.0);
      join_none
    end

    fork
      begin
        #(watchdog_ns);
        check(GROUP_WATCHDOG, 1'b0, $sformatf("test %s still running at %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    join_none

    // Power-on reset. SRST may start at 1 with the ring's reset already low,
    // and then holds the core's reset low through the fall of rst_n, so the
    // core's reset synchronizers would keep their start values until the
    // first core_clk edge. One ring_clk edge clears SRST, and rst_n then
    // falls a second time, still before the first core_clk and in_clk edge.
    #(RESET_START_NS);
    rst_n = 1'b0;
    #(RESET_PULSE_NS - RESET_START_NS);
    rst_n = 1'b1;
    #(RESET_AGAIN_NS - RESET_PULSE_NS);
    rst_n           = 1'b0;
    reset_fall_time = $realtime;

    tests_go = 1'b1;
    wait (test_done);
    #(100 * core_period);
    finish_bench();
  end

  // ===========================================================================
  // Test processes
  // ===========================================================================

  // Each test runs in a process of its own, which keeps the simulator's
  // generated code for any one process small.
  bit tests_go  = 1'b0;
  bit test_done = 1'b0;

  initial begin
    bit known;

    wait (tests_go);
    known = 1'b0;
    foreach (test_names[i])
      if (test_names[i] == test_name)
        known = 1'b1;
    if (!known) begin
      check(GROUP_BENCH, 1'b0, $sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "gaps") begin
      test_gaps();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "skid") begin
      test_skid();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "underrun") begin
      test_underrun();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "late") begin
      test_late();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "runlength") begin
      test_runlength();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "rst_n") begin
      test_rst_n();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "softreset") begin
      test_softreset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "ring") begin
      test_ring();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "capture") begin
      test_capture();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "release") begin
      test_release();
      test_done = 1'b1;
    end
  end

endmodule
