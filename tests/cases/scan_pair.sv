// Two-chain scan case

module scan_pair (
  input  logic       clk,
  input  logic       pclk,
  input  logic       scan_en,
  input  logic       scan_mode,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,
  input  logic [3:0] data_in,
  output logic [3:0] data_out
);

  logic [2:0] count_qn;
  logic [2:0] count_next;
  logic [3:0] shift_qn;
  logic       shift_si;

  // Chain 0: a counter on clk
  assign count_next = ~count_qn + 3'd1;

  SDFHx1_ASAP7_75t_L u_count_0 (.CLK(clk), .SE(scan_en), .SI(scan_in[0]),  .D(count_next[0]), .QN(count_qn[0]));
  SDFHx1_ASAP7_75t_L u_count_1 (.CLK(clk), .SE(scan_en), .SI(count_qn[0]), .D(count_next[1]), .QN(count_qn[1]));
  SDFHx1_ASAP7_75t_L u_count_2 (.CLK(clk), .SE(scan_en), .SI(count_qn[1]), .D(count_next[2]), .QN(count_qn[2]));

  // Chain 1: a shift register on pclk, with an inverter in the scan path
  INVx1_ASAP7_75t_L u_shift_si (.A(shift_qn[1]), .Y(shift_si));

  SDFHx1_ASAP7_75t_L u_shift_0 (.CLK(pclk), .SE(scan_en), .SI(scan_in[1]),  .D(data_in[0] ^ scan_mode), .QN(shift_qn[0]));
  SDFHx1_ASAP7_75t_L u_shift_1 (.CLK(pclk), .SE(scan_en), .SI(shift_qn[0]), .D(shift_qn[0] ^ data_in[1]), .QN(shift_qn[1]));
  SDFHx1_ASAP7_75t_L u_shift_2 (.CLK(pclk), .SE(scan_en), .SI(shift_si),    .D(shift_qn[1] ^ data_in[2]), .QN(shift_qn[2]));
  SDFHx1_ASAP7_75t_L u_shift_3 (.CLK(pclk), .SE(scan_en), .SI(shift_qn[2]), .D(shift_qn[2] ^ data_in[3]), .QN(shift_qn[3]));

  assign scan_out = {shift_qn[3], count_qn[2]};
  assign data_out = {shift_qn[3], count_qn};

endmodule
