// Read lanes across the bank pairs

module ilb_read_lanes (
  input  logic         clk,
  input  logic         reset_n,

  input  logic [127:0] pair_lane_a [9],
  input  logic [127:0] pair_lane_b [9],
  input  logic [127:0] pair_lane_detector [9],
  input  logic [8:0]   pair_lane_a_active,
  input  logic [8:0]   pair_lane_b_active,
  input  logic [8:0]   pair_lane_detector_active,

  output logic [255:0] decoder_data,
  output logic [127:0] detector_data
);

  // OR the pairs onto each lane
  always_comb begin
    decoder_data  = '0;
    detector_data = '0;
    for (int b = 0; b < 9; b++) begin
      decoder_data  = decoder_data | {pair_lane_b[b], pair_lane_a[b]};
      detector_data = detector_data | pair_lane_detector[b];
    end
  end

  // Check that one pair drives each lane
  assert property (@(posedge clk) disable iff (!reset_n) (pair_lane_a_active & (pair_lane_a_active - 9'd1)) == 9'd0)
    else $error("two pairs drive lane A");

  assert property (@(posedge clk) disable iff (!reset_n) (pair_lane_b_active & (pair_lane_b_active - 9'd1)) == 9'd0)
    else $error("two pairs drive lane B");

  assert property (@(posedge clk) disable iff (!reset_n) (pair_lane_detector_active & (pair_lane_detector_active - 9'd1)) == 9'd0)
    else $error("two pairs drive the detector return lane");

endmodule
