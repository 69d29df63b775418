// Bank pair

module ilb_bank_pair #(
  parameter int WQ_DEPTH = 2
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,

  // decoder read request (R0)
  input  logic         read_hit_a,
  input  logic         read_hit_b,
  input  logic [7:0]   read_address_a,
  input  logic [7:0]   read_address_b,
  input  logic         read_zero_extrinsic,

  // extrinsic write bus
  input  logic         write_hit_a,
  input  logic         write_hit_b,
  input  logic [7:0]   write_address_a,
  input  logic [7:0]   write_address_b,
  input  logic [127:0] write_data_a,
  input  logic [127:0] write_data_b,
  output logic         extrinsic_release,

  // LLR words from the gather
  input  logic [3:0]   llr_push_hit,
  input  logic [7:0]   llr_push_address [4],
  input  logic [127:0] llr_push_data [4],

  // detector prefetch
  input  logic         prefetch_hit,
  input  logic [7:0]   prefetch_address,
  output logic         prefetch_grant,

  // read lanes (R3)
  output logic [127:0] lane_a,
  output logic [127:0] lane_b,
  output logic [127:0] lane_detector,
  output logic         lane_a_active,
  output logic         lane_b_active,
  output logic         lane_detector_active,

  output logic [1:0]   llr_occupancy,
  output logic [1:0]   extrinsic_occupancy
);

  // Write queue inputs
  logic         llr_push;
  logic [7:0]   llr_address_in;
  logic [127:0] llr_data_in;
  logic         extrinsic_push;
  logic [7:0]   extrinsic_address_in;
  logic [127:0] extrinsic_data_in;

  always_comb begin
    llr_address_in = '0;
    llr_data_in     = '0;
    for (int c = 0; c < 4; c++) begin
      llr_address_in = llr_address_in | (llr_push_address[c] & {8{llr_push_hit[c]}});
      llr_data_in    = llr_data_in | (llr_push_data[c] & {128{llr_push_hit[c]}});
    end
  end

  assign llr_push             = llr_push_hit != 4'd0;
  assign extrinsic_push       = write_hit_a | write_hit_b;
  assign extrinsic_address_in = write_hit_a ? write_address_a : write_address_b;
  assign extrinsic_data_in    = write_hit_a ? write_data_a : write_data_b;

  // Write queues
  logic         llr_head_valid;
  logic [7:0]   llr_head_address;
  logic         llr_head_grant;
  logic [127:0] llr_write_data;
  logic         extrinsic_head_valid;
  logic [7:0]   extrinsic_head_address;
  logic         extrinsic_head_grant;
  logic [127:0] extrinsic_write_data;

  logic         read;
  logic         extrinsic_read;
  logic         prefetch;
  logic [7:0]   read_address;
  logic [7:0]   extrinsic_check_address;

  logic         llr_enable_r1;
  logic         llr_write_r1;
  logic [7:0]   llr_address_r1;
  logic         extrinsic_enable_r1;
  logic         extrinsic_write_r1;
  logic [7:0]   extrinsic_address_r1;

  ilb_write_queue #(.WQ_DEPTH(WQ_DEPTH)) u_llr_queue (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable   (test_enable),
    .push          (llr_push),
    .push_address  (llr_address_in),
    .push_data     (llr_data_in),
    .head_valid    (llr_head_valid),
    .head_address  (llr_head_address),
    .head_grant    (llr_head_grant),
    .release_entry (llr_write_r1),
    .write_data    (llr_write_data),
    .occupancy     (llr_occupancy),
    .check_read    (read),
    .check_address (read_address)
  );

  ilb_write_queue #(.WQ_DEPTH(WQ_DEPTH)) u_extrinsic_queue (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable   (test_enable),
    .push          (extrinsic_push),
    .push_address  (extrinsic_address_in),
    .push_data     (extrinsic_data_in),
    .head_valid    (extrinsic_head_valid),
    .head_address  (extrinsic_head_address),
    .head_grant    (extrinsic_head_grant),
    .release_entry (extrinsic_write_r1),
    .write_data    (extrinsic_write_data),
    .occupancy     (extrinsic_occupancy),
    .check_read    (extrinsic_read | prefetch),
    .check_address (extrinsic_check_address)
  );

  // Arbitrate: decoder read, then queue head, then prefetch
  assign read                    = read_hit_a | read_hit_b;
  assign read_address            = read_hit_a ? read_address_a : read_address_b;
  assign extrinsic_read          = read && !read_zero_extrinsic;
  assign llr_head_grant          = llr_head_valid && !read;
  assign extrinsic_head_grant    = extrinsic_head_valid && !extrinsic_read;
  assign prefetch                = prefetch_hit && !read && !extrinsic_head_valid && !prefetch_grant;
  assign extrinsic_check_address = extrinsic_read ? read_address : prefetch_address;

  // Bank control register (R1)
  logic lane_a_r1;
  logic lane_b_r1;
  logic zero_r1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      llr_enable_r1       <= 1'b0;
      llr_write_r1        <= 1'b0;
      extrinsic_enable_r1 <= 1'b0;
      extrinsic_write_r1  <= 1'b0;
      lane_a_r1           <= 1'b0;
      lane_b_r1           <= 1'b0;
      zero_r1             <= 1'b0;
      prefetch_grant      <= 1'b0;
    end else begin
      llr_enable_r1       <= read | llr_head_grant;
      llr_write_r1        <= llr_head_grant;
      extrinsic_enable_r1 <= extrinsic_read | extrinsic_head_grant | prefetch;
      extrinsic_write_r1  <= extrinsic_head_grant;
      lane_a_r1           <= read_hit_a;
      lane_b_r1           <= read_hit_b;
      zero_r1             <= read_zero_extrinsic;
      prefetch_grant      <= prefetch;
    end
  end

  always_ff @(posedge clk) begin
    llr_address_r1 <= read ? read_address : llr_head_address;
    if (extrinsic_read) begin
      extrinsic_address_r1 <= read_address;
    end else if (extrinsic_head_grant) begin
      extrinsic_address_r1 <= extrinsic_head_address;
    end else begin
      extrinsic_address_r1 <= prefetch_address;
    end
  end

  assign extrinsic_release = extrinsic_write_r1;

  // SRAMs (R2)
  logic [127:0] llr_read_data;
  logic [127:0] extrinsic_read_data;

  ilb_sram u_llr_sram (
    .clk        (clk),
    .enable     (llr_enable_r1),
    .write      (llr_write_r1),
    .address    (llr_address_r1),
    .write_data (llr_write_data),
    .read_data  (llr_read_data)
  );

  ilb_sram u_extrinsic_sram (
    .clk        (clk),
    .enable     (extrinsic_enable_r1),
    .write      (extrinsic_write_r1),
    .address    (extrinsic_address_r1),
    .write_data (extrinsic_write_data),
    .read_data  (extrinsic_read_data)
  );

  logic lane_a_r2;
  logic lane_b_r2;
  logic zero_r2;
  logic prefetch_r2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_a_r2   <= 1'b0;
      lane_b_r2   <= 1'b0;
      zero_r2     <= 1'b0;
      prefetch_r2 <= 1'b0;
    end else begin
      lane_a_r2   <= lane_a_r1;
      lane_b_r2   <= lane_b_r1;
      zero_r2     <= zero_r1;
      prefetch_r2 <= prefetch_grant;
    end
  end

  // Subtract and saturate
  logic [127:0] difference;

  for (genvar n = 0; n < 32; n++) begin : g_nibble
    logic [3:0] llr;
    logic [3:0] extrinsic;
    logic [4:0] wide;

    assign llr       = llr_read_data[4*n +: 4];
    assign extrinsic = zero_r2 ? 4'd0 : extrinsic_read_data[4*n +: 4];
    assign wide      = {llr[3], llr} - {extrinsic[3], extrinsic};

    always_comb begin
      if (wide[4] != wide[3]) begin
        difference[4*n +: 4] = wide[4] ? 4'b1000 : 4'b0111;
      end else begin
        difference[4*n +: 4] = wide[3:0];
      end
    end
  end

  // Read register (R3)
  logic [127:0] read_q;
  logic         lane_a_r3;
  logic         lane_b_r3;
  logic         detector_r3;

  ilb_gated_register #(.WIDTH(128)) u_read_register (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (lane_a_r2 | lane_b_r2 | prefetch_r2),
    .d           (prefetch_r2 ? extrinsic_read_data : difference),
    .q           (read_q)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_a_r3   <= 1'b0;
      lane_b_r3   <= 1'b0;
      detector_r3 <= 1'b0;
    end else begin
      lane_a_r3   <= lane_a_r2;
      lane_b_r3   <= lane_b_r2;
      detector_r3 <= prefetch_r2;
    end
  end

  // Drive the lanes
  assign lane_a               = read_q & {128{lane_a_r3}};
  assign lane_b               = read_q & {128{lane_b_r3}};
  assign lane_detector        = read_q & {128{detector_r3}};
  assign lane_a_active        = lane_a_r3;
  assign lane_b_active        = lane_b_r3;
  assign lane_detector_active = detector_r3;

  // Check the requests
  assert property (@(posedge clk) disable iff (!reset_n) !(read_hit_a && read_hit_b))
    else $error("both decoder lanes on one bank pair");

  assert property (@(posedge clk) disable iff (!reset_n) !(write_hit_a && write_hit_b))
    else $error("both write lanes on one bank pair");

  assert property (@(posedge clk) disable iff (!reset_n) (llr_push_hit & (llr_push_hit - 4'd1)) == 4'd0)
    else $error("two LLR words for one bank in a cycle");

endmodule
