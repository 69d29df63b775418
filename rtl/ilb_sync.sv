// Two-flop synchronizer

module ilb_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= d;
      second_stage <= first_stage;
    end
  end

  // Bypass in test mode. The select is a kit cell so that synthesis cannot add
  // a consensus term that lets the input past the second stage.
  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (d),
    .B1 (~scan_mode),
    .B2 (second_stage),
    .Y  (q)
  );

endmodule
