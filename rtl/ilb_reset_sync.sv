// Reset synchronizer

module ilb_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic reset_in_n,
  output logic reset_out_n,
  output logic port_reset_n
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Bypass in test mode. The select is a kit cell so that synthesis cannot add
  // a consensus term that lets the raw reset past the second stage.
  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (reset_in_n),
    .B1 (~scan_mode),
    .B2 (second_stage),
    .Y  (reset_out_n)
  );

  // Drive the port masks from a copy of their own, off the reset tree
  AO22x1_ASAP7_75t_L u_port_bypass (
    .A1 (scan_mode),
    .A2 (reset_in_n),
    .B1 (~scan_mode),
    .B2 (second_stage),
    .Y  (port_reset_n)
  );

endmodule
