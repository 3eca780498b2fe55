// ============================================================================
// scan_cells.sv : scan flop, lockup, clock gate and bond pad models
// ============================================================================

`timescale 1ns/1ps

// State of every flop and lockup by instance name, as the chain file names
// them, so that the bench can follow a chain without hierarchical references
package scan_probe;
  bit state [string];

  function automatic string plain(string path);
    string name;
    int start;
    start = 0;
    for (int i = 0; i + 4 <= path.len(); i++)
      if (path.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    // Drop the escapes and the trailing ".probe"
    name = "";
    for (int i = start; i < path.len() - 6; i++)
      if (path[i] != "\\" && path[i] != " ")
        name = {name, path.substr(i, i)};
    return name;
  endfunction
endpackage

// Records the state of the element it sits in, under the element's name
module scan_state (input logic value);
  string name = "";
  initial #1 begin
    name = scan_probe::plain($sformatf("%m"));
    scan_probe::state[name] = value;
  end
  always @(value)
    if (name != "") scan_probe::state[name] = value;
endmodule

// Scan flops
module sg13g2_sdfrbp_1 (output reg Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else          Q <= SCE ? SCD : D;
  assign Q_N = ~Q;

  scan_state probe (.value(Q));
endmodule

module sg13g2_sdfrbp_2 (output reg Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else          Q <= SCE ? SCD : D;
  assign Q_N = ~Q;

  scan_state probe (.value(Q));
endmodule

// Lockup latch, open while GATE_N is low
module sg13g2_dllrq_1 (output reg Q, input D, input GATE_N, input RESET_B);
  always_latch
    if (!RESET_B)     Q = 1'b0;
    else if (!GATE_N) Q = D;

  scan_state probe (.value(Q));
endmodule

// Clock gate, enable latched while CLK is low
module sg13g2_slgcp_1 (output GCLK, input GATE, input SCE, input CLK);
  reg enable;
  always_latch
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

// Bond pad, no function
module bondpad_70x70 (input pad);
endmodule
