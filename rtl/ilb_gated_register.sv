// Clock-gated register

module ilb_gated_register #(
  parameter int               WIDTH       = 8,
  parameter bit               RESETTABLE  = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  generate
    if (RESETTABLE) begin : g_reset
      // Open the gate in reset so that the reset value is taken
      ilb_clock_gate u_gate (
        .clk         (clk),
        .enable      (load | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
          q <= RESET_VALUE;
        end else begin
          q <= d;
        end
      end
    end else begin : g_plain
      ilb_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        q <= d;
      end
    end
  endgenerate

endmodule
