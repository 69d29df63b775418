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

  // Bypass in test mode
  assign q = scan_mode ? d : second_stage;

endmodule
