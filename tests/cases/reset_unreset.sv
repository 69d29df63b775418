// Reset case with an unreset output flop

module reset_unreset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  input  logic       in_valid,
  input  logic [3:0] in_data,
  output logic       out_ready,
  output logic       out_valid,
  output logic       sts_irq,
  output logic [3:0] det_ext_data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= 1'b1;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      sts_irq <= 1'b0;
    end else begin
      sts_irq <= in_valid;
    end
  end

  // Toggles on each input beat and has no reset, so it stays unknown
  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_valid <= ~out_valid;
    end
  end

  // Data without reset, which the check does not judge
  always_ff @(posedge clk) begin
    if (in_valid) begin
      det_ext_data <= in_data;
    end
  end

endmodule
