// ============================================================================
// scan_shift_tb.sv : shift patterns through all scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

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

  // Chains from the chain file
  int    chain_flops [CHAINS];
  string element_name [CHAINS][$];
  bit    element_lockup [CHAINS][$];
  int    element_position [CHAINS][$];
  int    max_flops;

  task automatic read_chains(string path);
    int    file;
    int    chain;
    int    position;
    int    flops;
    int    lockups;
    string line;
    string kind;
    string name;
    string scan_in;
    string scan_out;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN SHIFT FAIL: cannot read %s", path);
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d scan_in %s scan_out %s flops %d lockups %d",
                  chain, scan_in, scan_out, flops, lockups) == 5)
        chain_flops[chain] = flops;
      else if ($sscanf(line, "%d %d %s %s", chain, position, kind, name) == 4) begin
        element_name[chain].push_back(name);
        element_lockup[chain].push_back(kind == "lockup");
        element_position[chain].push_back(position);
      end
    end
    $fclose(file);
    max_flops = 0;
    foreach (chain_flops[index])
      if (chain_flops[index] > max_flops)
        max_flops = chain_flops[index];
  endtask

  // Pseudo-random bits, a run of 0s and a run of 1s as long as the longest
  // chain, then random bits again until everything has come out
  bit pattern [CHAINS][];
  int errors [CHAINS];
  int cycles;

  task automatic make_patterns();
    int random_start;
    random_start = max_flops + 16;
    cycles       = random_start + 3 * max_flops + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      pattern[chain] = new[cycles];
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35 + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        if (cycle >= random_start && cycle < random_start + max_flops)
          pattern[chain][cycle] = 1'b0;
        else if (cycle >= random_start + max_flops && cycle < random_start + 2 * max_flops)
          pattern[chain][cycle] = 1'b1;
        else
          pattern[chain][cycle] = lfsr[0];
      end
    end
  endtask

  function automatic void mismatch(int chain, string what, logic value, int edges, bit expected);
    if (errors[chain] < 5)
      $display("chain %0d %s: %b after %0d shifts, expected %b", chain, what, value, edges, expected);
    errors[chain]++;
  endfunction

  // Every element after edge count edges, with the clock low: a flop holds
  // the bit shifted in position + 1 edges ago, and a lockup, which sits
  // before the flop of its position, shows the flop ahead of it
  function automatic void probe_elements(int edges);
    for (int chain = 0; chain < CHAINS; chain++)
      foreach (element_name[chain][index]) begin
        string name;
        int    bit_index;
        name      = element_name[chain][index];
        bit_index = edges - element_position[chain][index] - (element_lockup[chain][index] ? 0 : 1);
        if (!scan_probe::state.exists(name))
          mismatch(chain, {name, " is not in the netlist"}, 1'bx, edges, 1'b0);
        else if (bit_index >= 0 && scan_probe::state[name] !== pattern[chain][bit_index])
          mismatch(chain, $sformatf("position %0d %s", element_position[chain][index],
                                    element_lockup[chain][index] ? "lockup" : "flop"),
                   scan_probe::state[name], edges, pattern[chain][bit_index]);
      end
  endfunction

  // Shift
  initial begin
    string path;
    int    failed;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE");
    read_chains(path);
    make_patterns();

    in_data   = '0;
    in_valid  = 1'b0;
    in_clk    = 1'b0;
    ring_clk  = 1'b0;
    ring_in   = 1'b0;
    core_clk  = 1'b0;
    rst_n     = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #100;

    for (int edges = 0; edges <= cycles; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        in_data[chain] = edges < cycles ? pattern[chain][edges] : 1'b0;
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edges - chain_flops[chain];
        if (index >= 0 && trk_data[chain] !== pattern[chain][index])
          mismatch(chain, "trk_data", trk_data[chain], edges, pattern[chain][index]);
      end
      probe_elements(edges);
      #10 core_clk = 1'b1;
      #20 core_clk = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  flops %4d  shifts %4d  errors %0d", chain, chain_flops[chain], cycles, errors[chain]);
      if (errors[chain] != 0)
        failed++;
    end
    if (failed != 0)
      $fatal(1, "SCAN SHIFT FAIL: %0d chains", failed);
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
