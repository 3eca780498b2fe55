// ============================================================================
// rst_follow.sv : reset that follows another reset of the same clock two
//                 edges later, asserted and released on clock edges, with
//                 test bypass
// ============================================================================

module rst_follow (
  input  logic clk,
  input  logic arst_n,
  input  logic rst_n_in,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // Asynchronous assert by arst_n alone. rst_n_in is asserted
  // asynchronously, so it passes two registers, and the output follows it
  // two edges later in both directions.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= rst_n_in;
      second_stage <= first_stage;
    end
  end

  // The bypass is a kit cell so that synthesis keeps it as a mux and scan
  // modes see the reset pin directly.
  sg13g2_mux2_1 u_mux (
    .A0 (second_stage),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
