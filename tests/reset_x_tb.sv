// ============================================================================
// reset_x_tb.sv : no unknown control output after rst_n
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // rst_n acts at once in every domain. Sampling starts two ring_clk
  // cycles into the reset, the latency of a synchronizer stage pair.
  localparam time RESET_LENGTH = 8 * 40ns;
  localparam time SETTLE       = 2 * 40ns;
  localparam time RUN_AFTER    = 3000ns;

  logic [15:0] in_data;
  logic        in_valid;
  logic        in_clk;
  logic        ring_clk;
  logic        ring_in;
  logic        core_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  wire  [15:0] trk_data;
  wire         trk_clk;
  wire         trk_strobe;
  wire         in_stall;
  wire         ring_out;
  wire         fault;

  mallee_dsf dut (.*);

  // Clocks at 10, 10 and 40 ns with unrelated phases, edges off the
  // whole nanoseconds at which outputs are sampled
  initial begin
    core_clk = 1'b0;
    #0.5;
    forever #5 core_clk = ~core_clk;
  end

  initial begin
    in_clk = 1'b0;
    #2.7;
    forever #5 in_clk = ~in_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #13.9;
    forever #20 ring_clk = ~ring_clk;
  end

  // Outputs sampled every nanosecond once the reset has acted
  int unknown [string];
  bit checking = 1'b0;

  task automatic sample(string name, logic value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name))
        $display("%t %s is %b", $realtime, name, value);
      unknown[name] = unknown.exists(name) ? unknown[name] + 1 : 1;
    end
  endtask

  initial begin
    forever begin
      #1;
      if (checking) begin
        sample("in_stall", in_stall);
        sample("trk_strobe", trk_strobe);
        sample("trk_clk", trk_clk);
        sample("ring_out", ring_out);
        sample("fault", fault);
        for (int track = 0; track < 16; track++)
          sample($sformatf("trk_data[%0d]", track), trk_data[track]);
      end
    end
  end

  // Reset at its minimum length from an unknown state
  initial begin
    int samples;
    $timeformat(-9, 1, " ns", 10);
    in_data   = '0;
    in_valid  = 1'b0;
    ring_in   = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    rst_n     = 1'b0;

    #(SETTLE) checking = 1'b1;
    #(RESET_LENGTH - SETTLE) rst_n = 1'b1;
    #(RUN_AFTER);
    checking = 1'b0;

    samples = 0;
    foreach (unknown[name])
      samples += unknown[name];
    foreach (unknown[name])
      $display("%-14s unknown in %0d samples", name, unknown[name]);
    if (samples != 0)
      $error("RESET X FAIL: %0d unknown samples", samples);
    else
      $display("RESET X PASS at %0t", $realtime);
    $finish;
  end

endmodule
