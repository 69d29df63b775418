// Interleave buffer top

module ilb #(
  parameter int WQ_DEPTH    = 3,
  parameter int SCAN_CHAINS = 8
) (
  // core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // detector LLR input
  input  logic                   det_llr_valid,
  output logic                   det_llr_ready,
  input  logic [15:0]            det_llr_data,
  input  logic                   det_llr_first,
  input  logic [15:0]            det_llr_tag,
  input  logic                   det_new_avail,

  // detector extrinsic output
  output logic                   det_ext_valid,
  input  logic                   det_ext_ready,
  output logic [15:0]            det_ext_data,
  output logic                   det_ext_first,
  output logic                   det_ext_new,
  output logic [15:0]            det_ext_tag,

  // decoder read
  output logic                   dec_rd_valid,
  input  logic                   dec_rd_ready,
  output logic [255:0]           dec_rd_data,
  output logic                   dec_rd_first,
  output logic                   dec_rd_last,
  output logic [2:0]             dec_rd_slot,
  output logic [15:0]            dec_rd_tag,
  output logic [1:0]             dec_rd_cw,

  // decoder write
  input  logic                   dec_wr_valid,
  output logic                   dec_wr_ready,
  input  logic [255:0]           dec_wr_data,
  input  logic [2:0]             dec_wr_slot,
  input  logic                   dec_wr_last,
  input  logic                   dec_wr_converged,

  // APB
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // status
  output logic                   sts_irq,

  // test
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic reset_n;
  logic port_reset_n;
  logic preset_n;
  logic port_preset_n;

  ilb_reset_sync u_core_reset_sync (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .reset_in_n   (rst_n),
    .reset_out_n  (reset_n),
    .port_reset_n (port_reset_n)
  );

  ilb_reset_sync u_apb_reset_sync (
    .clk          (pclk),
    .scan_mode    (scan_mode),
    .reset_in_n   (presetn),
    .reset_out_n  (preset_n),
    .port_reset_n (port_preset_n)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Register file
  // ------------------------------------------------------------------

  logic        control_valid;
  logic [3:0]  control_iteration_cap;
  logic [15:0] sector_count;
  logic [15:0] fail_count;
  logic [15:0] write_error_count;
  logic [15:0] detector_error_count;
  logic [7:0]  queue_peak;

  ilb_apb_regs u_apb_regs (
    .scan_mode             (scan_mode),
    .pclk                  (pclk),
    .preset_n              (preset_n),
    .port_preset_n         (port_preset_n),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .sts_irq               (sts_irq),
    .clk                   (clk),
    .reset_n               (reset_n),
    .control_valid         (control_valid),
    .control_iteration_cap (control_iteration_cap),
    .sector_count          (sector_count),
    .fail_count            (fail_count),
    .write_error_count     (write_error_count),
    .detector_error_count  (detector_error_count),
    .queue_peak            (queue_peak)
  );

  // ------------------------------------------------------------------
  // Slot table and scheduler
  // ------------------------------------------------------------------

  logic        pass_ready;
  logic        pass_start;
  logic [11:0] pass_slots;
  logic [3:0]  pass_active;
  logic        pass_new;
  logic [15:0] pass_tag;
  logic        llr_done_valid;
  logic [11:0] llr_done_slots;
  logic [3:0]  llr_done_active;
  logic [15:0] llr_done_tag;
  logic        detector_error;

  logic        codeword_valid;
  logic [2:0]  codeword_slot;
  logic [15:0] codeword_tag;
  logic [1:0]  codeword_index;
  logic        codeword_first_iteration;
  logic        codeword_take;
  logic        read_end_valid;
  logic [2:0]  read_end_slot;
  logic [7:0]  writeback_expected;
  logic [7:0]  writeback_open;
  logic        writeback_take_valid;
  logic [2:0]  writeback_take_slot;
  logic        writeback_end_valid;
  logic [2:0]  writeback_end_slot;
  logic        writeback_end_stream_valid;
  logic        writeback_end_exact;
  logic        writeback_end_converged;

  logic [1:0]  llr_occupancy [9];
  logic [1:0]  extrinsic_occupancy [9];
  logic [7:0]  slot_decoding;

  ilb_sched u_sched (
    .clk                        (clk),
    .reset_n                    (reset_n),
    .test_enable                (scan_mode),
    .det_new_avail              (det_new_avail),
    .control_valid              (control_valid),
    .control_iteration_cap      (control_iteration_cap),
    .pass_ready                 (pass_ready),
    .pass_start                 (pass_start),
    .pass_slots                 (pass_slots),
    .pass_active                (pass_active),
    .pass_new                   (pass_new),
    .pass_tag                   (pass_tag),
    .llr_done_valid             (llr_done_valid),
    .llr_done_slots             (llr_done_slots),
    .llr_done_active            (llr_done_active),
    .llr_done_tag               (llr_done_tag),
    .detector_error             (detector_error),
    .codeword_valid             (codeword_valid),
    .codeword_slot              (codeword_slot),
    .codeword_tag               (codeword_tag),
    .codeword_index             (codeword_index),
    .codeword_first_iteration   (codeword_first_iteration),
    .codeword_take              (codeword_take),
    .read_end_valid             (read_end_valid),
    .read_end_slot              (read_end_slot),
    .writeback_expected         (writeback_expected),
    .writeback_open             (writeback_open),
    .writeback_take_valid       (writeback_take_valid),
    .writeback_take_slot        (writeback_take_slot),
    .writeback_end_valid        (writeback_end_valid),
    .writeback_end_slot         (writeback_end_slot),
    .writeback_end_stream_valid (writeback_end_stream_valid),
    .writeback_end_exact        (writeback_end_exact),
    .writeback_end_converged    (writeback_end_converged),
    .llr_occupancy              (llr_occupancy),
    .extrinsic_occupancy        (extrinsic_occupancy),
    .sector_count               (sector_count),
    .fail_count                 (fail_count),
    .write_error_count          (write_error_count),
    .detector_error_count       (detector_error_count),
    .queue_peak                 (queue_peak),
    .slot_decoding              (slot_decoding)
  );

  // ------------------------------------------------------------------
  // Detector port
  // ------------------------------------------------------------------

  logic [8:0]   llr_push_bank [4];
  logic [7:0]   llr_push_address [4];
  logic [127:0] llr_push_data [4];
  logic [8:0]   prefetch_bank;
  logic [7:0]   prefetch_address;
  logic [8:0]   prefetch_grant;
  logic [127:0] detector_lane;

  ilb_det_port u_det_port (
    .clk              (clk),
    .reset_n          (reset_n),
    .port_reset_n     (port_reset_n),
    .test_enable      (scan_mode),
    .det_llr_valid    (det_llr_valid),
    .det_llr_ready    (det_llr_ready),
    .det_llr_data     (det_llr_data),
    .det_llr_first    (det_llr_first),
    .det_llr_tag      (det_llr_tag),
    .det_ext_valid    (det_ext_valid),
    .det_ext_ready    (det_ext_ready),
    .det_ext_data     (det_ext_data),
    .det_ext_first    (det_ext_first),
    .det_ext_new      (det_ext_new),
    .det_ext_tag      (det_ext_tag),
    .pass_ready       (pass_ready),
    .pass_start       (pass_start),
    .pass_slots       (pass_slots),
    .pass_active      (pass_active),
    .pass_new         (pass_new),
    .pass_tag         (pass_tag),
    .llr_done_valid   (llr_done_valid),
    .llr_done_slots   (llr_done_slots),
    .llr_done_active  (llr_done_active),
    .llr_done_tag     (llr_done_tag),
    .detector_error   (detector_error),
    .llr_push_bank    (llr_push_bank),
    .llr_push_address (llr_push_address),
    .llr_push_data    (llr_push_data),
    .prefetch_bank    (prefetch_bank),
    .prefetch_address (prefetch_address),
    .prefetch_granted (prefetch_grant != 9'd0),
    .prefetch_data    (detector_lane)
  );

  // ------------------------------------------------------------------
  // Decoder port
  // ------------------------------------------------------------------

  logic [8:0]   read_bank_a;
  logic [8:0]   read_bank_b;
  logic [7:0]   read_address_a;
  logic [7:0]   read_address_b;
  logic         read_zero_extrinsic;
  logic [255:0] decoder_lane;
  logic [8:0]   write_bank_a;
  logic [8:0]   write_bank_b;
  logic [7:0]   write_address_a;
  logic [7:0]   write_address_b;
  logic [255:0] write_data;
  logic [8:0]   extrinsic_release;

  ilb_dec_port #(.WQ_DEPTH(WQ_DEPTH)) u_dec_port (
    .clk                        (clk),
    .reset_n                    (reset_n),
    .port_reset_n               (port_reset_n),
    .test_enable                (scan_mode),
    .dec_rd_valid               (dec_rd_valid),
    .dec_rd_ready               (dec_rd_ready),
    .dec_rd_data                (dec_rd_data),
    .dec_rd_first               (dec_rd_first),
    .dec_rd_last                (dec_rd_last),
    .dec_rd_slot                (dec_rd_slot),
    .dec_rd_tag                 (dec_rd_tag),
    .dec_rd_cw                  (dec_rd_cw),
    .dec_wr_valid               (dec_wr_valid),
    .dec_wr_ready               (dec_wr_ready),
    .dec_wr_data                (dec_wr_data),
    .dec_wr_slot                (dec_wr_slot),
    .dec_wr_last                (dec_wr_last),
    .dec_wr_converged           (dec_wr_converged),
    .codeword_valid             (codeword_valid),
    .codeword_slot              (codeword_slot),
    .codeword_tag               (codeword_tag),
    .codeword_index             (codeword_index),
    .codeword_first_iteration   (codeword_first_iteration),
    .codeword_take              (codeword_take),
    .read_end_valid             (read_end_valid),
    .read_end_slot              (read_end_slot),
    .writeback_expected         (writeback_expected),
    .writeback_open             (writeback_open),
    .writeback_take_valid       (writeback_take_valid),
    .writeback_take_slot        (writeback_take_slot),
    .writeback_end_valid        (writeback_end_valid),
    .writeback_end_slot         (writeback_end_slot),
    .writeback_end_stream_valid (writeback_end_stream_valid),
    .writeback_end_exact        (writeback_end_exact),
    .writeback_end_converged    (writeback_end_converged),
    .read_bank_a                (read_bank_a),
    .read_bank_b                (read_bank_b),
    .read_address_a             (read_address_a),
    .read_address_b             (read_address_b),
    .read_zero_extrinsic        (read_zero_extrinsic),
    .lane_data                  (decoder_lane),
    .write_bank_a               (write_bank_a),
    .write_bank_b               (write_bank_b),
    .write_address_a            (write_address_a),
    .write_address_b            (write_address_b),
    .write_data                 (write_data),
    .extrinsic_release          (extrinsic_release)
  );

  // ------------------------------------------------------------------
  // Bank pairs and read lanes
  // ------------------------------------------------------------------

  logic [127:0] pair_lane_a [9];
  logic [127:0] pair_lane_b [9];
  logic [127:0] pair_lane_detector [9];
  logic [8:0]   pair_lane_a_active;
  logic [8:0]   pair_lane_b_active;
  logic [8:0]   pair_lane_detector_active;

  for (genvar b = 0; b < 9; b++) begin : g_pair
    logic [3:0] llr_push_hit;

    for (genvar c = 0; c < 4; c++) begin : g_push
      assign llr_push_hit[c] = llr_push_bank[c][b];
    end

    ilb_bank_pair #(.WQ_DEPTH(WQ_DEPTH)) u_pair (
      .clk                  (clk),
      .reset_n              (reset_n),
      .test_enable          (scan_mode),
      .read_hit_a           (read_bank_a[b]),
      .read_hit_b           (read_bank_b[b]),
      .read_address_a       (read_address_a),
      .read_address_b       (read_address_b),
      .read_zero_extrinsic  (read_zero_extrinsic),
      .write_hit_a          (write_bank_a[b]),
      .write_hit_b          (write_bank_b[b]),
      .write_address_a      (write_address_a),
      .write_address_b      (write_address_b),
      .write_data_a         (write_data[127:0]),
      .write_data_b         (write_data[255:128]),
      .extrinsic_release    (extrinsic_release[b]),
      .llr_push_hit         (llr_push_hit),
      .llr_push_address     (llr_push_address),
      .llr_push_data        (llr_push_data),
      .prefetch_hit         (prefetch_bank[b]),
      .prefetch_address     (prefetch_address),
      .prefetch_grant       (prefetch_grant[b]),
      .lane_a               (pair_lane_a[b]),
      .lane_b               (pair_lane_b[b]),
      .lane_detector        (pair_lane_detector[b]),
      .lane_a_active        (pair_lane_a_active[b]),
      .lane_b_active        (pair_lane_b_active[b]),
      .lane_detector_active (pair_lane_detector_active[b]),
      .llr_occupancy        (llr_occupancy[b]),
      .extrinsic_occupancy  (extrinsic_occupancy[b])
    );
  end

  ilb_read_lanes u_read_lanes (
    .clk                       (clk),
    .reset_n                   (reset_n),
    .pair_lane_a               (pair_lane_a),
    .pair_lane_b               (pair_lane_b),
    .pair_lane_detector        (pair_lane_detector),
    .pair_lane_a_active        (pair_lane_a_active),
    .pair_lane_b_active        (pair_lane_b_active),
    .pair_lane_detector_active (pair_lane_detector_active),
    .decoder_data              (decoder_lane),
    .detector_data             (detector_lane)
  );

  // ------------------------------------------------------------------
  // Block checks
  // ------------------------------------------------------------------

  // One prefetch in flight, and never from a slot in decode
  assert property (@(posedge clk) disable iff (!reset_n) (prefetch_grant & (prefetch_grant - 9'd1)) == 9'd0)
    else $error("two prefetch grants in one cycle");

  assert property (@(posedge clk) disable iff (!reset_n)
                   !(prefetch_bank != 9'd0 && slot_decoding[prefetch_address[7:5]]))
    else $error("prefetch from a slot in decode");

endmodule
