// ============================================================================
// mallee_dsf.sv : chip top with pad ring and core
// ============================================================================

module mallee_dsf (
  input  logic [15:0] in_data,
  input  logic        in_valid,
  input  logic        in_clk,
  output logic        in_stall,
  output logic [15:0] trk_data,
  output logic        trk_clk,
  output logic        trk_strobe,
  input  logic        ring_clk,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        fault,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en
);

  // Each input port reaches its pad through a net of its own. The pad models
  // declare the pad pin inout, and Verilator refuses a module input wired to
  // an inout. Synthesis merges the net with the port.
  wire [15:0] in_data_pad;
  wire        in_valid_pad;
  wire        in_clk_pad;
  wire        ring_clk_pad;
  wire        ring_in_pad;
  wire        core_clk_pad;
  wire        rst_n_pad;
  wire        test_mode_pad;
  wire        scan_en_pad;

  // Core side of the pads
  logic [15:0] in_data_p2c;
  logic        in_valid_p2c;
  logic        in_clk_p2c;
  logic        in_stall_c2p;
  logic [15:0] trk_data_c2p;
  logic        trk_clk_c2p;
  logic        trk_strobe_c2p;
  logic        ring_clk_p2c;
  logic        ring_in_p2c;
  logic        ring_out_c2p;
  logic        fault_c2p;
  logic        core_clk_p2c;
  logic        rst_n_p2c;
  logic        test_mode_p2c;
  logic        scan_en_p2c;

  assign in_data_pad   = in_data;
  assign in_valid_pad  = in_valid;
  assign in_clk_pad    = in_clk;
  assign ring_clk_pad  = ring_clk;
  assign ring_in_pad   = ring_in;
  assign core_clk_pad  = core_clk;
  assign rst_n_pad     = rst_n;
  assign test_mode_pad = test_mode;
  assign scan_en_pad   = scan_en;

  // ==========================================================================
  // West pads
  // ==========================================================================

  for (genvar i = 0; i < 16; i++) begin : g_in_data
    (* keep *) sg13g2_IOPadIn u_pad (
      .pad (in_data_pad[i]),
      .p2c (in_data_p2c[i])
    );
  end

  (* keep *) sg13g2_IOPadIn u_pad_in_valid (
    .pad (in_valid_pad),
    .p2c (in_valid_p2c)
  );

  (* keep *) sg13g2_IOPadIn u_pad_in_clk (
    .pad (in_clk_pad),
    .p2c (in_clk_p2c)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_in_stall (
    .pad (in_stall),
    .c2p (in_stall_c2p)
  );

  (* keep *) sg13g2_IOPadIOVdd u_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_w1 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_w1 ();

  // ==========================================================================
  // East pads
  // ==========================================================================

  for (genvar i = 0; i < 16; i++) begin : g_trk_data
    (* keep *) sg13g2_IOPadOut16mA u_pad (
      .pad (trk_data[i]),
      .c2p (trk_data_c2p[i])
    );
  end

  (* keep *) sg13g2_IOPadOut16mA u_pad_trk_clk (
    .pad (trk_clk),
    .c2p (trk_clk_c2p)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_trk_strobe (
    .pad (trk_strobe),
    .c2p (trk_strobe_c2p)
  );

  (* keep *) sg13g2_IOPadIOVdd u_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_e1 ();

  // ==========================================================================
  // North pads
  // ==========================================================================

  (* keep *) sg13g2_IOPadIn u_pad_ring_clk (
    .pad (ring_clk_pad),
    .p2c (ring_clk_p2c)
  );

  (* keep *) sg13g2_IOPadIn u_pad_ring_in (
    .pad (ring_in_pad),
    .p2c (ring_in_p2c)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out (
    .pad (ring_out),
    .c2p (ring_out_c2p)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_fault (
    .pad (fault),
    .c2p (fault_c2p)
  );

  (* keep *) sg13g2_IOPadVdd u_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_vss_n1 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_n2 ();
  (* keep *) sg13g2_IOPadVss u_vss_n2 ();

  // ==========================================================================
  // South pads
  // ==========================================================================

  (* keep *) sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk_pad),
    .p2c (core_clk_p2c)
  );

  (* keep *) sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n_pad),
    .p2c (rst_n_p2c)
  );

  (* keep *) sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode_pad),
    .p2c (test_mode_p2c)
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en_pad),
    .p2c (scan_en_p2c)
  );

  (* keep *) sg13g2_IOPadVdd u_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_vss_s0 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_vss_s1 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_s2 ();
  (* keep *) sg13g2_IOPadVss u_vss_s2 ();

  // ==========================================================================
  // Core
  // ==========================================================================

  dsf_core u_core (
    .in_data    (in_data_p2c),
    .in_valid   (in_valid_p2c),
    .in_clk     (in_clk_p2c),
    .in_stall   (in_stall_c2p),
    .trk_data   (trk_data_c2p),
    .trk_clk    (trk_clk_c2p),
    .trk_strobe (trk_strobe_c2p),
    .ring_clk   (ring_clk_p2c),
    .ring_in    (ring_in_p2c),
    .ring_out   (ring_out_c2p),
    .fault      (fault_c2p),
    .core_clk   (core_clk_p2c),
    .rst_n      (rst_n_p2c),
    .test_mode  (test_mode_p2c),
    .scan_en    (scan_en_p2c)
  );

endmodule
