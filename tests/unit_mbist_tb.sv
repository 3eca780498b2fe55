// =============================================================================
// unit_mbist_tb.sv    Bank self-test against arrays with injected faults
// =============================================================================

`timescale 1ns/1ps

module unit_mbist_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam realtime PERIOD_NS       = 8.0;
  localparam int      BANKS           = 8;
  localparam int      WORDS           = 1024;
  localparam int      PASS_OPERATIONS = 10 * WORDS;
  localparam int      OPERATIONS      = 2 * PASS_OPERATIONS;
  localparam int      TEST_CYCLES     = 20493;    // start edge to the end-of-test report
  localparam int      GATED_EDGES     = TEST_CYCLES + 1;
  localparam int      FIRST_EDGE      = 7;        // start edge to the first macro operation
  localparam int      FAIL_LAG        = 2;        // macro operation to its fail flag
  localparam int      WATCHDOG        = 30000;    // cycles of one test
  localparam int      SETTLE          = 16;       // idle cycles after a test

  // March C- elements, each of one or two operations an address
  localparam int      ELEMENTS                = 6;
  localparam bit      DESCENDING [ELEMENTS]   = '{0, 0, 0, 1, 1, 0};
  localparam int      STEPS      [ELEMENTS]   = '{1, 2, 2, 2, 2, 1};

  string case_name;
  int    runs;
  int    invert_runs;

  // ===========================================================================
  // Sequencer, gate and bank engines
  // ===========================================================================

  logic             clk         = 1'b0;
  logic             rst_n       = 1'b1;
  logic             hard_rst_n  = 1'b1;
  logic             start_pulse;
  logic             invert;
  wire              clock_enable;
  wire              gclk;
  wire              done_toggle;
  wire              bist_enable;
  wire              clear;
  wire              menable;
  wire              wenable;
  wire              renable;
  wire  [9:0]       address;
  wire              write_even;
  wire              write_odd;
  wire              compare;
  wire              expect_even;
  wire              expect_odd;

  wire  [7:0]       macro_bist_enable;
  wire  [7:0]       macro_menable;
  wire  [7:0]       macro_wenable;
  wire  [7:0]       macro_renable;
  wire  [7:0][9:0]  macro_address;
  wire  [7:0][63:0] macro_write_data;
  wire  [7:0][63:0] macro_read_data;
  logic [7:0]       read_load_enable;
  wire  [7:0]       read_gclk;
  logic [7:0][63:0] read_data_q;
  wire  [7:0]       fail;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  mbist_seq u_seq (
    .clk          (clk),
    .gclk         (gclk),
    .rst_n        (rst_n),
    .hard_rst_n   (hard_rst_n),
    .start_pulse  (start_pulse),
    .invert       (invert),
    .clock_enable (clock_enable),
    .done_toggle  (done_toggle),
    .bist_enable  (bist_enable),
    .clear        (clear),
    .menable      (menable),
    .wenable      (wenable),
    .renable      (renable),
    .address      (address),
    .write_even   (write_even),
    .write_odd    (write_odd),
    .compare      (compare),
    .expect_even  (expect_even),
    .expect_odd   (expect_odd)
  );

  clk_gate u_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (1'b0),
    .gclk    (gclk)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    mbist_bank u_engine (
      .gclk              (gclk),
      .rst_n             (rst_n),
      .scan_en           (1'b0),
      .test_mode         (1'b0),
      .bist_enable       (bist_enable),
      .clear             (clear),
      .menable           (menable),
      .wenable           (wenable),
      .renable           (renable),
      .address           (address),
      .write_even        (write_even),
      .write_odd         (write_odd),
      .compare           (compare),
      .expect_even       (expect_even),
      .expect_odd        (expect_odd),
      .macro_bist_enable (macro_bist_enable[b]),
      .macro_menable     (macro_menable[b]),
      .macro_wenable     (macro_wenable[b]),
      .macro_renable     (macro_renable[b]),
      .macro_address     (macro_address[b]),
      .macro_write_data  (macro_write_data[b]),
      .read_data         (read_data_q[b]),
      .fail              (fail[b])
    );

    // Functional port idle and both masks high, as the bank wrapper ties them
    sram_fault_model #(
      .BANK (b)
    ) u_sram (
      .A_CLK       (clk),
      .A_MEN       (1'b0),
      .A_WEN       (1'b0),
      .A_REN       (1'b0),
      .A_ADDR      (10'd0),
      .A_DIN       (64'd0),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_read_data[b]),
      .A_BM        ({64{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (macro_bist_enable[b]),
      .A_BIST_MEN  (macro_menable[b]),
      .A_BIST_WEN  (macro_wenable[b]),
      .A_BIST_REN  (macro_renable[b]),
      .A_BIST_ADDR (macro_address[b]),
      .A_BIST_DIN  (macro_write_data[b]),
      .A_BIST_BM   ({64{1'b1}})
    );

    // Read-data register of the crossbar's bank channel, loaded through its
    // own gate, whose enable is the engine's read enable registered once
    // on the free clock
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        read_load_enable[b] <= 1'b0;
      else
        read_load_enable[b] <= macro_renable[b];
    end

    clk_gate u_read_gate (
      .clk     (clk),
      .enable  (read_load_enable[b]),
      .scan_en (1'b0),
      .gclk    (read_gclk[b])
    );

    always_ff @(posedge read_gclk[b])
      read_data_q[b] <= macro_read_data[b];

  end

  // ===========================================================================
  // Failures
  // ===========================================================================

  // Flag checks are the verdict on the array faults. Sequence checks cover
  // the operations, their order and background, the cycle count and the
  // clock gate, which a fault-free array would not show.
  int flag_failures     = 0;
  int sequence_failures = 0;
  int checks            = 0;

  function automatic void report(string message);
    if (flag_failures + sequence_failures <= 12)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void check_flags(bit ok, string message);
    checks++;
    if (!ok) begin
      flag_failures++;
      report(message);
    end
  endfunction

  function automatic void check_sequence(bit ok, string message);
    checks++;
    if (!ok) begin
      sequence_failures++;
      report(message);
    end
  endfunction

  // ===========================================================================
  // Reference operations
  // ===========================================================================

  typedef struct {
    int       pass;
    int       element;
    int       address;
    bit       write;
    bit       value;
  } operation_t;

  // Operation n of a test: pass, element, address in the element's order,
  // and the value written or expected. Element 0 writes 0, elements 1 to 4
  // read their first value and write its complement, element 5 reads 0.
  function automatic operation_t reference(int n);
    operation_t operation;
    int         rest;
    int         index;
    int         step;

    operation.pass = n / PASS_OPERATIONS;
    rest           = n % PASS_OPERATIONS;
    operation.element = 0;
    while (operation.element < ELEMENTS - 1 && rest >= STEPS[operation.element] * WORDS) begin
      rest -= STEPS[operation.element] * WORDS;
      operation.element++;
    end
    index = rest / STEPS[operation.element];
    step  = rest % STEPS[operation.element];
    operation.address = DESCENDING[operation.element] ? WORDS - 1 - index : index;
    case (operation.element)
      0:       begin operation.write = 1'b1; operation.value = 1'b0;  end
      5:       begin operation.write = 1'b0; operation.value = 1'b0;  end
      default: begin
        operation.write = step == 1;
        operation.value = (operation.element % 2 == 1) ? step == 1 : step == 0;
      end
    endcase
    return operation;
  endfunction

  // Pass 0 solid, pass 1 checkerboard with odd bits the complement of even bits
  function automatic logic [63:0] pattern(int pass, bit value);
    return {32{value ^ (pass == 1), value}};
  endfunction

  function automatic string describe(int n);
    operation_t operation;
    string      kind;

    operation = reference(n);
    kind      = "read";
    if (operation.write)
      kind = "write";
    return $sformatf("pass %0d element %0d %s of word %0d", operation.pass, operation.element, kind,
                     operation.address);
  endfunction

  // ===========================================================================
  // Monitors
  // ===========================================================================

  // Each block below samples at the clock edge, so it sees what the macros
  // and registers take at that edge.
  int          cycle          = 0;
  int          start_edge     = -1;
  int          done_edge      = -1;
  bit          done_previous  = 1'b0;
  int          reports        = 0;
  int          gated_edges    = 0;
  int          operations [BANKS];
  int          writes     [BANKS];
  int          reads      [BANKS];
  int          first_operation_edge;
  int          last_operation_edge;
  int          enable_rise_edge;
  int          enable_fall_edge;
  int          first_address   [2][ELEMENTS];
  int          last_address    [2][ELEMENTS];
  bit          solid_writes    [2];
  bit          checker_writes  [2];
  logic [7:0]  fail_previous  = '0;
  int          first_failure   [BANKS];

  task automatic clear_monitors();
    start_edge           = -1;
    done_edge            = -1;
    reports              = 0;
    gated_edges          = 0;
    first_operation_edge = -1;
    last_operation_edge  = -1;
    enable_rise_edge     = -1;
    enable_fall_edge     = -1;
    for (int b = 0; b < BANKS; b++) begin
      operations[b]    = 0;
      writes[b]        = 0;
      reads[b]         = 0;
      first_failure[b] = -1;
    end
    for (int p = 0; p < 2; p++) begin
      solid_writes[p]   = 1'b1;
      checker_writes[p] = 1'b1;
      for (int e = 0; e < ELEMENTS; e++) begin
        first_address[p][e] = -1;
        last_address[p][e]  = -1;
      end
    end
  endtask

  always @(posedge gclk)
    if (rst_n)
      gated_edges++;

  always @(posedge clk) begin
    operation_t  operation;
    logic [63:0] word;

    cycle++;
    if (rst_n && start_pulse === 1'b1)
      start_edge = cycle;
    if (rst_n && done_toggle !== done_previous) begin
      reports++;
      if (done_edge < 0)
        done_edge = cycle - 1;
    end
    done_previous = done_toggle;
    if (rst_n && macro_bist_enable[0] === 1'b1 && enable_rise_edge < 0)
      enable_rise_edge = cycle - 1;
    if (rst_n && macro_bist_enable[0] === 1'b0 && enable_rise_edge >= 0 && enable_fall_edge < 0)
      enable_fall_edge = cycle - 1;

    for (int b = 0; b < BANKS; b++) begin
      if (rst_n && macro_menable[b] === 1'b1) begin
        check_sequence(macro_bist_enable[b] === 1'b1,
                       $sformatf("bank %0d: BIST operation while A_BIST_EN is low", b));
        check_sequence(macro_wenable[b] !== macro_renable[b],
                       $sformatf("bank %0d: write enable %b and read enable %b together", b, macro_wenable[b],
                                 macro_renable[b]));
        if (operations[b] < OPERATIONS) begin
          operation = reference(operations[b]);
          word      = pattern(operation.pass, operation.value);
          check_sequence(macro_wenable[b] === operation.write && int'(macro_address[b]) == operation.address,
                         $sformatf("bank %0d: operation %0d has write enable %b and word %0d, expected %s", b,
                                   operations[b], macro_wenable[b], macro_address[b], describe(operations[b])));
          if (operation.write)
            check_sequence(macro_write_data[b] === word,
                           $sformatf("bank %0d: %s writes %h, expected %h", b, describe(operations[b]),
                                     macro_write_data[b], word));
          if (b == 0) begin
            if (first_address[operation.pass][operation.element] < 0)
              first_address[operation.pass][operation.element] = int'(macro_address[b]);
            last_address[operation.pass][operation.element] = int'(macro_address[b]);
            if (macro_wenable[b] === 1'b1) begin
              if (macro_write_data[b] !== '0 && macro_write_data[b] !== '1)
                solid_writes[operation.pass] = 1'b0;
              if (macro_write_data[b] !== {32{2'b01}} && macro_write_data[b] !== {32{2'b10}})
                checker_writes[operation.pass] = 1'b0;
            end
          end
        end
        if (b == 0) begin
          if (first_operation_edge < 0)
            first_operation_edge = cycle;
          last_operation_edge = cycle;
        end
        operations[b]++;
        writes[b] += macro_wenable[b] === 1'b1;
        reads[b]  += macro_renable[b] === 1'b1;
      end

      // A flag that rises at edge k failed on the read that the macro took
      // FAIL_LAG edges before
      if (rst_n && fail[b] === 1'b1 && fail_previous[b] !== 1'b1 && first_failure[b] < 0 && start_edge >= 0)
        first_failure[b] = cycle - 1 - FAIL_LAG - first_operation_edge;
    end
    fail_previous = fail;
  end

  // ===========================================================================
  // One test
  // ===========================================================================

  // START and INVERT come from registers at one edge, as from the ring
  // slave's core side
  logic start_request = 1'b0;
  logic invert_request = 1'b0;

  always_ff @(posedge clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      start_pulse <= 1'b0;
      invert      <= 1'b0;
    end
    else begin
      start_pulse <= start_request;
      if (start_request)
        invert <= invert_request;
    end
  end

  task automatic start_test(bit run_invert);
    @(negedge clk);
    start_request  = 1'b1;
    invert_request = run_invert;
    @(negedge clk);
    start_request  = 1'b0;
  endtask

  function automatic string order(int pass);
    string text;

    text = "";
    for (int e = 0; e < ELEMENTS; e++) begin
      if (first_address[pass][e] == 0 && last_address[pass][e] == WORDS - 1)
        text = {text, e ? " " : "", "up"};
      else if (first_address[pass][e] == WORDS - 1 && last_address[pass][e] == 0)
        text = {text, e ? " " : "", "down"};
      else
        text = {text, e ? " " : "", "other"};
    end
    return text;
  endfunction

  function automatic string background(int pass);
    if (solid_writes[pass])
      return "solid";
    if (checker_writes[pass])
      return "checkerboard";
    return "mixed";
  endfunction

  task automatic run_test(int run, bit run_invert, logic [7:0] faulty);
    logic [7:0] expected;
    int         waited;
    int         edges;
    int         cycles;
    string      first;

    clear_monitors();
    check_sequence(clock_enable === 1'b0 && macro_bist_enable === '0, "self-test active before START");
    start_test(run_invert);

    waited = 0;
    while (done_edge < 0 && waited < WATCHDOG) begin
      @(posedge clk);
      waited++;
    end
    check_sequence(done_edge >= 0, $sformatf("no end-of-test report within %0d cycles", WATCHDOG));
    edges = gated_edges;
    repeat (SETTLE) @(posedge clk);
    #(PERIOD_NS / 10.0);

    // Result and the quiet array after the test
    expected = run_invert ? 8'hff : faulty;
    check_flags(fail === expected, $sformatf("fail flags %b, expected %b", fail, expected));
    check_sequence(gated_edges == edges && clock_enable === 1'b0,
                   $sformatf("gated clock runs after the report (%0d edges)", gated_edges - edges));
    check_sequence(gated_edges == GATED_EDGES,
                   $sformatf("%0d gated clock edges, expected %0d", gated_edges, GATED_EDGES));
    check_sequence(macro_bist_enable === '0, $sformatf("A_BIST_EN %b after the test", macro_bist_enable));

    // Operations and their order
    cycles = done_edge - start_edge;
    check_sequence(cycles == TEST_CYCLES, $sformatf("test of %0d cycles, expected %0d", cycles, TEST_CYCLES));
    check_sequence(reports == 1, $sformatf("%0d end-of-test reports", reports));
    check_sequence(first_operation_edge - start_edge == FIRST_EDGE,
                   $sformatf("first operation %0d edges after START, expected %0d",
                             first_operation_edge - start_edge, FIRST_EDGE));
    for (int b = 0; b < BANKS; b++)
      check_sequence(operations[b] == OPERATIONS && writes[b] == OPERATIONS / 2 && reads[b] == OPERATIONS / 2,
                     $sformatf("bank %0d: %0d operations, %0d writes, %0d reads", b, operations[b], writes[b],
                               reads[b]));
    check_sequence(order(0) == "up up up down down up" && order(1) == "up up up down down up",
                   $sformatf("element order %s, then %s", order(0), order(1)));
    check_sequence(background(0) == "solid" && background(1) == "checkerboard",
                   $sformatf("background %s, then %s", background(0), background(1)));

    $display("NOTE run %0d, INVERT %b: START taken at edge %0d, report %0d edges later", run, run_invert,
             start_edge, cycles);
    $display("NOTE run %0d: operations at edges %0d to %0d, A_BIST_EN from edge %0d to %0d, %0d gated edges", run,
             first_operation_edge - start_edge, last_operation_edge - start_edge, enable_rise_edge - start_edge,
             enable_fall_edge - start_edge, edges);
    $display("NOTE run %0d: bank 0 took %0d operations, %0d writes and %0d reads", run, operations[0], writes[0],
             reads[0]);
    $display("NOTE run %0d: pass 0 %s, %s; pass 1 %s, %s", run, order(0), background(0), order(1),
             background(1));

    // A compare one cycle late would raise the flag after the write that
    // follows each read of elements 1 to 4
    first = "";
    for (int b = 0; b < BANKS; b++)
      if (first_failure[b] >= 0) begin
        check_sequence(first_failure[b] < OPERATIONS && !reference(first_failure[b]).write,
                       $sformatf("bank %0d: flag raised %0d edges after %s", b, FAIL_LAG,
                                 describe(first_failure[b])));
        $display("NOTE run %0d: bank %0d fails first at %s", run, b, describe(first_failure[b]));
        if (first == "")
          first = $sformatf("bank %0d at %s", b, describe(first_failure[b]));
      end
    $display("RESULT case=%s run=%0d flags=%h expected=%h flags_ok=%0d sequence_ok=%0d cycles=%0d first=\"%s\"",
             case_name, run, fail, expected, fail === expected, sequence_failures == 0, cycles, first);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    logic [7:0] faulty;
    string      kind;

    if (!$value$plusargs("case=%s", case_name))
      case_name = "clean";
    if (!$value$plusargs("runs=%d", runs))
      runs = 1;
    if (!$value$plusargs("invert=%d", invert_runs))
      invert_runs = 0;

    // Banks whose model has a fault
    faulty = '0;
    for (int b = 0; b < BANKS; b++)
      if ($value$plusargs($sformatf("fault%0d=%%s", b), kind) && kind != "none")
        faulty[b] = 1'b1;

    // A falling edge of each reset, since the registers on the gated clock
    // see no clock edge until the test starts
    #(PERIOD_NS / 4.0);
    rst_n      = 1'b0;
    hard_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n      = 1'b1;
    hard_rst_n = 1'b1;
    repeat (8) @(negedge clk);

    for (int run = 0; run < runs; run++) begin
      run_test(run, invert_runs[run], faulty);
      repeat (SETTLE) @(negedge clk);
    end

    $display("NOTE case %s: %0d runs, %0d checks", case_name, runs, checks);
    if (flag_failures + sequence_failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d flag and %0d sequence checks of %0d failed", flag_failures, sequence_failures,
               checks);
    $finish;
  end

endmodule
