// Slot table and pass scheduler

module ilb_sched (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        det_new_avail,

  // control values from the register file
  input  logic        control_valid,
  input  logic [3:0]  control_iteration_cap,

  // detector port
  input  logic        pass_ready,
  output logic        pass_start,
  output logic [11:0] pass_slots,
  output logic [3:0]  pass_active,
  output logic        pass_new,
  output logic [15:0] pass_tag,
  input  logic        llr_done_valid,
  input  logic [11:0] llr_done_slots,
  input  logic [3:0]  llr_done_active,
  input  logic [15:0] llr_done_tag,
  input  logic        detector_error,

  // decoder port
  output logic        codeword_valid,
  output logic [2:0]  codeword_slot,
  output logic [15:0] codeword_tag,
  output logic [1:0]  codeword_index,
  output logic        codeword_first_iteration,
  input  logic        codeword_take,
  input  logic        read_end_valid,
  input  logic [2:0]  read_end_slot,
  output logic [7:0]  writeback_expected,
  output logic [7:0]  writeback_open,
  input  logic        writeback_take_valid,
  input  logic [2:0]  writeback_take_slot,
  input  logic        writeback_end_valid,
  input  logic [2:0]  writeback_end_slot,
  input  logic        writeback_end_stream_valid,
  input  logic        writeback_end_exact,
  input  logic        writeback_end_converged,

  // write queue occupancy
  input  logic [1:0]  llr_occupancy [9],
  input  logic [1:0]  extrinsic_occupancy [9],

  // counters
  output logic [15:0] sector_count,
  output logic [15:0] fail_count,
  output logic [15:0] write_error_count,
  output logic [15:0] detector_error_count,
  output logic [7:0]  queue_peak,

  output logic [7:0]  slot_decoding
);

  localparam logic [2:0] FREE    = 3'd0;
  localparam logic [2:0] DETECT  = 3'd1;
  localparam logic [2:0] WAIT    = 3'd2;
  localparam logic [2:0] DECODE  = 3'd3;
  localparam logic [2:0] WRITTEN = 3'd4;
  localparam logic [2:0] READY   = 3'd5;

  // Write-back drain time, from the last beat leaving the skid buffer
  localparam logic [4:0] WRITEBACK_DRAIN = 5'd16;

  logic [2:0]  state [8];
  logic [15:0] tag [8];
  logic [1:0]  codeword [8];
  logic [3:0]  iteration [8];
  logic [3:0]  cap [8];
  logic [7:0]  peers [8];
  logic [7:0]  read_ended;
  logic [7:0]  taken;

  logic [7:0]  free_slots;
  logic [7:0]  written_slots;

  for (genvar s = 0; s < 8; s++) begin : g_masks
    assign free_slots[s]    = state[s] == FREE;
    assign written_slots[s] = state[s] == WRITTEN;
    assign slot_decoding[s] = state[s] == DECODE;
  end

  // ------------------------------------------------------------------
  // Pass selection
  // ------------------------------------------------------------------

  logic       new_available_q;
  logic [7:0] repeat_q [8];
  logic [2:0] repeat_write_pointer;
  logic [2:0] repeat_read_pointer;
  logic [3:0] repeat_count;
  logic       repeat_push;
  logic [7:0] repeat_mask;
  logic       start_repeat;
  logic       start_new;
  logic [3:0] free_rank [8];
  logic [7:0] free_plan;
  logic       new_fits;
  logic [7:0] new_mask;
  logic [1:0] new_rank [8];
  logic [7:0] pass_mask;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      new_available_q <= 1'b0;
    end else begin
      new_available_q <= det_new_avail;
    end
  end

  // Rank the free slots; the four lowest take codewords 0 to 3
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      free_rank[s] = 4'd0;
      for (int t = 0; t < s; t++) begin
        free_rank[s] = free_rank[s] + {3'd0, free_slots[t]};
      end
      free_plan[s] = free_slots[s] && free_rank[s] < 4'd4;
    end
  end

  // Register the plan; it lags the table by a cycle, and no pass can start in the cycle after another
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      new_fits <= 1'b0;
      new_mask <= 8'd0;
    end else begin
      new_fits <= free_rank[7] + {3'd0, free_slots[7]} >= 4'd4;
      new_mask <= free_plan;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      new_rank[s] <= free_rank[s][1:0];
    end
  end

  assign start_repeat = control_valid && pass_ready && repeat_count != 4'd0;
  assign start_new    = control_valid && pass_ready && repeat_count == 4'd0 && new_available_q && new_fits;
  assign pass_start   = start_repeat | start_new;
  assign repeat_mask  = repeat_q[repeat_read_pointer];
  assign pass_mask    = start_new ? new_mask : repeat_mask;

  // Describe the pass by codeword. Each slot number is an AND-OR over the slots,
  // because one synthesis front end misreads a write to a slice at a variable index.
  logic [7:0] codeword_hit [4];

  for (genvar c = 0; c < 4; c++) begin : g_pass_codeword
    for (genvar s = 0; s < 8; s++) begin : g_slot_hit
      assign codeword_hit[c][s] = start_new ? new_mask[s] && new_rank[s] == 2'(c)
                                            : repeat_mask[s] && codeword[s] == 2'(c);
    end

    logic [2:0] hit_slot;

    always_comb begin
      hit_slot = 3'd0;
      for (int s = 0; s < 8; s++) begin
        hit_slot = hit_slot | (3'(s) & {3{codeword_hit[c][s]}});
      end
    end

    assign pass_slots[3*c +: 3] = hit_slot;
    assign pass_active[c]       = codeword_hit[c] != 8'd0;
  end

  always_comb begin
    pass_tag = '0;
    for (int s = 0; s < 8; s++) begin
      if (!start_new && repeat_mask[s]) begin
        pass_tag = pass_tag | tag[s];
      end
    end
  end

  assign pass_new = start_new;

  // Sectors ready for a repeated pass, in order
  logic [4:0] drain_count;
  logic [7:0] join_ready;
  logic [7:0] join_first;
  logic [7:0] join_mask;

  for (genvar s = 0; s < 8; s++) begin : g_join
    assign join_ready[s] = written_slots[s] && (peers[s] & ~written_slots) == 8'd0;
  end

  assign join_first  = join_ready & (~join_ready + 8'd1);
  assign repeat_push = join_ready != 8'd0 && drain_count == 5'd0;

  always_comb begin
    join_mask = '0;
    for (int s = 0; s < 8; s++) begin
      if (join_first[s]) begin
        join_mask = peers[s];
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_repeat
    ilb_gated_register #(.WIDTH(8)) u_entry (
      .clk         (clk),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .load        (repeat_push && repeat_write_pointer == 3'(i)),
      .d           (join_mask),
      .q           (repeat_q[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      repeat_write_pointer <= 3'd0;
      repeat_read_pointer  <= 3'd0;
      repeat_count         <= 4'd0;
    end else begin
      if (repeat_push) begin
        repeat_write_pointer <= repeat_write_pointer + 3'd1;
      end
      if (start_repeat) begin
        repeat_read_pointer <= repeat_read_pointer + 3'd1;
      end
      repeat_count <= repeat_count + {3'd0, repeat_push} - {3'd0, start_repeat};
    end
  end

  // ------------------------------------------------------------------
  // Decode order
  // ------------------------------------------------------------------

  logic [2:0]  decode_q [8];
  logic [2:0]  decode_write_pointer;
  logic [2:0]  decode_read_pointer;
  logic [3:0]  decode_count;
  logic        decode_push;
  logic [2:0]  decode_push_slot;
  logic        sequence_busy;
  logic [1:0]  sequence_index;
  logic [11:0] sequence_slots;
  logic [3:0]  sequence_active;

  // Queue a finished pass's codewords one per cycle, in codeword order
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sequence_busy  <= 1'b0;
      sequence_index <= 2'd0;
    end else if (llr_done_valid) begin
      sequence_busy  <= 1'b1;
      sequence_index <= 2'd0;
    end else if (sequence_busy) begin
      sequence_busy  <= sequence_index != 2'd3;
      sequence_index <= sequence_index + 2'd1;
    end
  end

  ilb_gated_register #(.WIDTH(16)) u_sequence (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (llr_done_valid),
    .d           ({llr_done_slots, llr_done_active}),
    .q           ({sequence_slots, sequence_active})
  );

  assign decode_push      = sequence_busy && sequence_active[sequence_index];
  assign decode_push_slot = sequence_slots[3*sequence_index +: 3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_write_pointer <= 3'd0;
      decode_read_pointer  <= 3'd0;
      decode_count         <= 4'd0;
    end else begin
      if (decode_push) begin
        decode_write_pointer <= decode_write_pointer + 3'd1;
      end
      if (codeword_take) begin
        decode_read_pointer <= decode_read_pointer + 3'd1;
      end
      decode_count <= decode_count + {3'd0, decode_push} - {3'd0, codeword_take};
    end
  end

  always_ff @(posedge clk) begin
    if (decode_push) begin
      decode_q[decode_write_pointer] <= decode_push_slot;
    end
  end

  assign codeword_valid           = decode_count != 4'd0;
  assign codeword_slot            = decode_q[decode_read_pointer];
  assign codeword_tag             = tag[codeword_slot];
  assign codeword_index           = codeword[codeword_slot];
  assign codeword_first_iteration = iteration[codeword_slot] == 4'd1;

  // ------------------------------------------------------------------
  // Write-back outcome
  // ------------------------------------------------------------------

  logic [2:0] end_slot;
  logic       end_written;
  logic       end_retire;
  logic       end_failed;
  logic       end_error;
  logic       sector_done;

  assign end_slot    = writeback_end_slot;
  assign end_error   = writeback_end_valid && !(writeback_end_stream_valid && writeback_end_exact);
  assign end_retire  = writeback_end_valid && writeback_end_stream_valid
                       && (!writeback_end_exact || writeback_end_converged
                           || iteration[end_slot] == cap[end_slot]);
  assign end_failed  = writeback_end_valid && writeback_end_stream_valid && writeback_end_exact
                       && !writeback_end_converged && iteration[end_slot] == cap[end_slot];
  assign end_written = writeback_end_valid && writeback_end_stream_valid && !end_retire;
  assign sector_done = end_retire && (peers[end_slot] & ~(8'd1 << end_slot)) == 8'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_count <= 5'd0;
    end else if (writeback_end_valid && writeback_end_stream_valid) begin
      drain_count <= WRITEBACK_DRAIN;
    end else if (drain_count != 5'd0) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  // ------------------------------------------------------------------
  // Slot table
  // ------------------------------------------------------------------

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic in_pass;
    logic in_done;
    logic entering;
    logic retiring;
    logic [3:0] done_slot_hit;

    for (genvar c = 0; c < 4; c++) begin : g_done
      assign done_slot_hit[c] = llr_done_active[c] && llr_done_slots[3*c +: 3] == 3'(s);
    end

    assign in_pass  = pass_start && pass_mask[s];
    assign entering = start_new && new_mask[s];
    assign in_done  = llr_done_valid && done_slot_hit != 4'd0;
    assign retiring = end_retire && end_slot == 3'(s);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        state[s]      <= FREE;
        read_ended[s] <= 1'b0;
        taken[s]      <= 1'b0;
      end else begin
        if (in_pass) begin
          state[s] <= DETECT;
        end else if (in_done) begin
          state[s] <= WAIT;
        end else if (codeword_take && codeword_slot == 3'(s)) begin
          state[s] <= DECODE;
        end else if (retiring) begin
          state[s] <= FREE;
        end else if (end_written && end_slot == 3'(s)) begin
          state[s] <= WRITTEN;
        end else if (repeat_push && join_mask[s]) begin
          state[s] <= READY;
        end

        if (codeword_take && codeword_slot == 3'(s)) begin
          read_ended[s] <= 1'b0;
        end else if (read_end_valid && read_end_slot == 3'(s)) begin
          read_ended[s] <= 1'b1;
        end

        if (codeword_take && codeword_slot == 3'(s)) begin
          taken[s] <= 1'b0;
        end else if (writeback_take_valid && writeback_take_slot == 3'(s)) begin
          taken[s] <= 1'b1;
        end
      end
    end

    // Fields set when a sector enters
    always_ff @(posedge clk) begin
      if (entering) begin
        codeword[s] <= new_rank[s];
        cap[s]      <= control_iteration_cap;
      end
      if (entering) begin
        iteration[s] <= 4'd1;
      end else if (in_pass) begin
        iteration[s] <= iteration[s] + 4'd1;
      end
    end

    ilb_gated_register #(.WIDTH(8)) u_peers (
      .clk         (clk),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .load        (entering | end_retire),
      .d           (entering ? new_mask : peers[s] & ~(8'd1 << end_slot)),
      .q           (peers[s])
    );

    ilb_gated_register #(.WIDTH(16)) u_tag (
      .clk         (clk),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .load        (in_done),
      .d           (llr_done_tag),
      .q           (tag[s])
    );

    // Slots open to a write stream
    assign writeback_open[s]     = state[s] == DECODE && !taken[s];
    assign writeback_expected[s] = writeback_open[s]
                                   && (read_ended[s] || (read_end_valid && read_end_slot == 3'(s)));
  end

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------

  ilb_gated_register #(.WIDTH(16), .RESETTABLE(1'b1)) u_sector_count (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (sector_done),
    .d           (sector_count + 16'd1),
    .q           (sector_count)
  );

  ilb_gated_register #(.WIDTH(16), .RESETTABLE(1'b1)) u_fail_count (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (end_failed),
    .d           (fail_count + 16'd1),
    .q           (fail_count)
  );

  ilb_gated_register #(.WIDTH(16), .RESETTABLE(1'b1)) u_write_error_count (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (end_error),
    .d           (write_error_count + 16'd1),
    .q           (write_error_count)
  );

  ilb_gated_register #(.WIDTH(16), .RESETTABLE(1'b1)) u_detector_error_count (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (detector_error),
    .d           (detector_error_count + 16'd1),
    .q           (detector_error_count)
  );

  // Peak write queue occupancy
  logic [1:0] llr_level;
  logic [1:0] extrinsic_level;

  always_comb begin
    llr_level       = 2'd0;
    extrinsic_level = 2'd0;
    for (int b = 0; b < 9; b++) begin
      if (llr_occupancy[b] > llr_level) begin
        llr_level = llr_occupancy[b];
      end
      if (extrinsic_occupancy[b] > extrinsic_level) begin
        extrinsic_level = extrinsic_occupancy[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_peak <= 8'd0;
    end else begin
      if ({2'd0, llr_level} > queue_peak[3:0]) begin
        queue_peak[3:0] <= {2'd0, llr_level};
      end
      if ({2'd0, extrinsic_level} > queue_peak[7:4]) begin
        queue_peak[7:4] <= {2'd0, extrinsic_level};
      end
    end
  end

  // Check the slot protocol
  assert property (@(posedge clk) disable iff (!reset_n) !(decode_push && decode_count == 4'd8))
    else $error("decode order queue overflow");

  assert property (@(posedge clk) disable iff (!reset_n) !(repeat_push && repeat_count == 4'd8))
    else $error("repeated pass queue overflow");

endmodule
