// Detector port

module ilb_det_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         test_enable,

  // detector LLR input
  input  logic         det_llr_valid,
  output logic         det_llr_ready,
  input  logic [15:0]  det_llr_data,
  input  logic         det_llr_first,
  input  logic [15:0]  det_llr_tag,

  // detector extrinsic output
  output logic         det_ext_valid,
  input  logic         det_ext_ready,
  output logic [15:0]  det_ext_data,
  output logic         det_ext_first,
  output logic         det_ext_new,
  output logic [15:0]  det_ext_tag,

  // pass start from the scheduler
  output logic         pass_ready,
  input  logic         pass_start,
  input  logic [11:0]  pass_slots,
  input  logic [3:0]   pass_active,
  input  logic         pass_new,
  input  logic [15:0]  pass_tag,

  // LLR pass in its banks
  output logic         llr_done_valid,
  output logic [11:0]  llr_done_slots,
  output logic [3:0]   llr_done_active,
  output logic [15:0]  llr_done_tag,
  output logic         detector_error,

  // LLR words to the pairs
  output logic [8:0]   llr_push_bank [4],
  output logic [7:0]   llr_push_address [4],
  output logic [127:0] llr_push_data [4],

  // extrinsic prefetch from the pairs
  output logic [8:0]   prefetch_bank,
  output logic [7:0]   prefetch_address,
  input  logic         prefetch_granted,
  input  logic [127:0] prefetch_data
);

  localparam logic [13:0] LAST_BEAT  = 14'd9215;
  localparam logic [8:0]  LAST_WORD  = 9'd287;
  localparam logic [3:0]  LLR_DRAIN  = 4'd8;

  localparam logic [1:0]  BUFFER_FREE    = 2'd0;
  localparam logic [1:0]  BUFFER_FILLING = 2'd1;
  localparam logic [1:0]  BUFFER_FULL    = 2'd2;

  function automatic logic [3:0] bank_of(input logic [3:0] word_mod9, input logic [2:0] slot);
    logic [3:0] sum;
    sum = word_mod9 + {1'b0, slot};
    return (sum >= 4'd9) ? sum - 4'd9 : sum;
  endfunction

  // ------------------------------------------------------------------
  // Extrinsic pass
  // ------------------------------------------------------------------

  logic        extrinsic_busy;
  logic [32:0] extrinsic_pass_q;
  logic [2:0]  extrinsic_slot [4];
  logic [3:0]  extrinsic_active;
  logic        extrinsic_new;
  logic [15:0] extrinsic_tag;
  logic [1:0]  last_active;

  assign {extrinsic_slot[3], extrinsic_slot[2], extrinsic_slot[1], extrinsic_slot[0],
          extrinsic_active, extrinsic_new, extrinsic_tag} = extrinsic_pass_q;

  // A new sector's extrinsics are zero and need no prefetch
  ilb_gated_register #(.WIDTH(33)) u_extrinsic_pass (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (pass_start),
    .d           ({pass_slots, pass_new ? 4'd0 : pass_active, pass_new, pass_tag}),
    .q           (extrinsic_pass_q)
  );

  always_comb begin
    last_active = 2'd0;
    for (int c = 1; c < 4; c++) begin
      if (extrinsic_active[c]) begin
        last_active = 2'(c);
      end
    end
  end

  // Scatter buffer state
  logic [1:0] buffer_state [2];

  // Prefetch sequencer
  logic        prefetch_busy;
  logic [19:0] prefetch_counters_q;
  logic [1:0]  prefetch_codeword;
  logic [8:0]  prefetch_word;
  logic [3:0]  prefetch_mod9;
  logic [4:0]  prefetch_div9;
  logic        request_valid;
  logic        prefetch_step;
  logic        step_issues;
  logic        claim_buffer;
  logic        word_done;

  assign {prefetch_codeword, prefetch_word, prefetch_mod9, prefetch_div9} = prefetch_counters_q;

  // Step one codeword per cycle, and wait for each grant before the next request
  assign claim_buffer  = prefetch_codeword == 2'd0;
  assign prefetch_step = prefetch_busy && (!request_valid || prefetch_granted)
                         && (!claim_buffer || buffer_state[prefetch_word[0]] == BUFFER_FREE);
  assign step_issues   = extrinsic_active[prefetch_codeword];
  assign word_done     = prefetch_codeword == 2'd3;

  ilb_gated_register #(.WIDTH(20)) u_prefetch_counters (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (pass_start | prefetch_step),
    .d           (pass_start ? 20'd0 :
                  {prefetch_codeword + 2'd1,
                   word_done ? prefetch_word + 9'd1 : prefetch_word,
                   (word_done && prefetch_mod9 == 4'd8) ? 4'd0 : prefetch_mod9 + {3'd0, word_done},
                   (word_done && prefetch_mod9 == 4'd8) ? prefetch_div9 + 5'd1 : prefetch_div9}),
    .q           (prefetch_counters_q)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prefetch_busy <= 1'b0;
    end else if (pass_start) begin
      prefetch_busy <= 1'b1;
    end else if (prefetch_step && word_done && prefetch_word == LAST_WORD) begin
      prefetch_busy <= 1'b0;
    end
  end

  // Request register, held until its pair grants it
  logic [2:0] request_slot;
  logic [3:0] request_tail;

  assign request_slot = extrinsic_slot[prefetch_codeword];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      prefetch_bank <= '0;
    end else if (prefetch_step) begin
      request_valid <= step_issues;
      prefetch_bank <= step_issues ? 9'(1) << bank_of(prefetch_mod9, request_slot) : 9'd0;
    end else if (prefetch_granted) begin
      request_valid <= 1'b0;
      prefetch_bank <= '0;
    end
  end

  ilb_gated_register #(.WIDTH(12)) u_request (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (prefetch_step && step_issues),
    .d           ({request_slot, prefetch_div9, prefetch_codeword, prefetch_word[0],
                   prefetch_codeword == last_active}),
    .q           ({prefetch_address, request_tail})
  );

  // Follow each grant to its data on the return lane
  logic       return_valid_1;
  logic       return_valid_2;
  logic [3:0] return_tail_1;
  logic [3:0] return_tail_2;
  logic [1:0] return_codeword;
  logic       return_buffer;
  logic       return_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid_1 <= 1'b0;
      return_valid_2 <= 1'b0;
    end else begin
      return_valid_1 <= prefetch_granted;
      return_valid_2 <= return_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    return_tail_1 <= request_tail;
    return_tail_2 <= return_tail_1;
  end

  assign {return_codeword, return_buffer, return_last} = return_tail_2;

  // Scatter buffers
  logic [127:0] scatter_q [2][4];

  for (genvar b = 0; b < 2; b++) begin : g_scatter_buffer
    for (genvar c = 0; c < 4; c++) begin : g_scatter_word
      ilb_gated_register #(.WIDTH(128)) u_word (
        .clk         (clk),
        .reset_n     (reset_n),
        .test_enable (test_enable),
        .load        (return_valid_2 && return_buffer == b[0] && return_codeword == 2'(c)),
        .d           (prefetch_data),
        .q           (scatter_q[b][c])
      );
    end
  end

  // Extrinsic beat counter
  logic [13:0] emit_beat;
  logic        emit_buffer;
  logic [4:0]  emit_nibble;
  logic        emit;
  logic        output_free;

  assign emit_buffer = emit_beat[5];
  assign emit_nibble = emit_beat[4:0];
  assign output_free = !det_ext_valid || det_ext_ready;
  assign emit        = output_free && extrinsic_busy && buffer_state[emit_buffer] == BUFFER_FULL;

  ilb_gated_register #(.WIDTH(14)) u_emit_beat (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (pass_start | emit),
    .d           (pass_start ? 14'd0 : emit_beat + 14'd1),
    .q           (emit_beat)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      extrinsic_busy <= 1'b0;
    end else if (pass_start) begin
      extrinsic_busy <= 1'b1;
    end else if (emit && emit_beat == LAST_BEAT) begin
      extrinsic_busy <= 1'b0;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer_state
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        buffer_state[b] <= BUFFER_FREE;
      end else if (prefetch_step && claim_buffer && prefetch_word[0] == b[0]) begin
        buffer_state[b] <= (extrinsic_active == 4'd0) ? BUFFER_FULL : BUFFER_FILLING;
      end else if (return_valid_2 && return_last && return_buffer == b[0]) begin
        buffer_state[b] <= BUFFER_FULL;
      end else if (emit && emit_nibble == 5'd31 && emit_buffer == b[0]) begin
        buffer_state[b] <= BUFFER_FREE;
      end
    end
  end

  // Extrinsic output register
  logic [15:0] emit_data;

  for (genvar c = 0; c < 4; c++) begin : g_emit_nibble
    assign emit_data[4*c +: 4] = scatter_q[emit_buffer][c][4*emit_nibble +: 4] & {4{extrinsic_active[c]}};
  end

  ilb_gated_register #(.WIDTH(32)) u_extrinsic_output (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (emit),
    .d           ({emit_data, (emit_beat == 14'd0 && !extrinsic_new) ? extrinsic_tag : 16'd0}),
    .q           ({det_ext_data, det_ext_tag})
  );

  // Reset the beat flags so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      det_ext_first <= 1'b0;
      det_ext_new   <= 1'b0;
    end else if (emit) begin
      det_ext_first <= emit_beat == 14'd0;
      det_ext_new   <= emit_beat == 14'd0 && extrinsic_new;
    end
  end

  logic extrinsic_valid_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      extrinsic_valid_q <= 1'b0;
    end else begin
      extrinsic_valid_q <= (det_ext_valid && !det_ext_ready) || emit;
    end
  end

  // Mask with the reset copy as well. A simulation that starts with the reset
  // already low gives the flop no edge to clear it before the first clock.
  assign det_ext_valid = extrinsic_valid_q & port_reset_n;

  // ------------------------------------------------------------------
  // LLR input
  // ------------------------------------------------------------------

  // Passes queued for the LLR side, at most one ahead
  logic [32:0] llr_pass_q [2];
  logic        llr_write_pointer;
  logic        llr_read_pointer;
  logic [1:0]  llr_pass_count;
  logic        llr_pass_pop;

  assign pass_ready = !extrinsic_busy && llr_pass_count != 2'd2;

  for (genvar i = 0; i < 2; i++) begin : g_llr_pass
    ilb_gated_register #(.WIDTH(33)) u_pass (
      .clk         (clk),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .load        (pass_start && llr_write_pointer == i[0]),
      .d           ({pass_slots, pass_active, pass_new, pass_tag}),
      .q           (llr_pass_q[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      llr_write_pointer <= 1'b0;
      llr_read_pointer  <= 1'b0;
      llr_pass_count    <= 2'd0;
    end else begin
      if (pass_start) begin
        llr_write_pointer <= ~llr_write_pointer;
      end
      if (llr_pass_pop) begin
        llr_read_pointer <= ~llr_read_pointer;
      end
      llr_pass_count <= llr_pass_count + {1'b0, pass_start} - {1'b0, llr_pass_pop};
    end
  end

  // Open the LLR side from the cycle after a pass's first extrinsic beat
  logic [1:0]  passes_open;
  logic [1:0]  passes_open_next;
  logic        first_extrinsic_transfer;
  logic        llr_transfer;
  logic [13:0] port_beat;
  logic        port_last;

  assign first_extrinsic_transfer = det_ext_valid && det_ext_ready && det_ext_first;
  assign llr_transfer             = det_llr_valid && det_llr_ready;
  assign port_last                = port_beat == LAST_BEAT;
  assign passes_open_next         = passes_open + {1'b0, first_extrinsic_transfer}
                                    - {1'b0, llr_transfer && port_last};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      passes_open <= 2'd0;
    end else begin
      passes_open <= passes_open_next;
    end
  end

  ilb_gated_register #(.WIDTH(14), .RESETTABLE(1'b1)) u_port_beat (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (llr_transfer),
    .d           (port_last ? 14'd0 : port_beat + 14'd1),
    .q           (port_beat)
  );

  // Input skid buffer
  logic        skid_valid;
  logic [34:0] skid_entry;
  logic [15:0] beat_data;
  logic        beat_flag_first;
  logic [15:0] beat_tag;
  logic        beat_first;
  logic        beat_last;

  ilb_skid_buffer #(.WIDTH(35)) u_llr_skid (
    .clk          (clk),
    .reset_n      (reset_n),
    .port_reset_n (port_reset_n),
    .test_enable  (test_enable),
    .allow        (passes_open_next != 2'd0),
    .in_valid     (det_llr_valid),
    .in_ready     (det_llr_ready),
    .in_data      ({det_llr_data, det_llr_first, det_llr_tag, port_beat == 14'd0, port_last}),
    .out_valid    (skid_valid),
    .out_pop      (1'b1),
    .out_data     (skid_entry)
  );

  assign {beat_data, beat_flag_first, beat_tag, beat_first, beat_last} = skid_entry;

  // Gather
  logic [32:0] llr_pass;
  logic [2:0]  llr_slot [4];
  logic [3:0]  llr_active;
  logic        llr_new;
  logic [15:0] llr_tag;
  logic [13:0] gather_counters_q;
  logic [4:0]  gather_nibble;
  logic [3:0]  gather_mod9;
  logic [4:0]  gather_div9;
  logic        word_complete;

  assign llr_pass = llr_pass_q[llr_read_pointer];
  assign {llr_slot[3], llr_slot[2], llr_slot[1], llr_slot[0], llr_active, llr_new, llr_tag} = llr_pass;

  assign gather_nibble = beat_first ? 5'd0 : gather_counters_q[13:9];
  assign gather_mod9   = beat_first ? 4'd0 : gather_counters_q[8:5];
  assign gather_div9   = beat_first ? 5'd0 : gather_counters_q[4:0];
  assign word_complete = skid_valid && gather_nibble == 5'd31;

  ilb_gated_register #(.WIDTH(14)) u_gather_counters (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (skid_valid),
    .d           ({gather_nibble + 5'd1,
                   (word_complete && gather_mod9 == 4'd8) ? 4'd0 : gather_mod9 + {3'd0, word_complete},
                   (word_complete && gather_mod9 == 4'd8) ? gather_div9 + 5'd1 : gather_div9}),
    .q           (gather_counters_q)
  );

  // Write each nibble position of the four words
  logic [15:0] gather_q [32];

  for (genvar n = 0; n < 32; n++) begin : g_gather
    ilb_gated_register #(.WIDTH(16)) u_nibbles (
      .clk         (clk),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .load        (skid_valid && gather_nibble == 5'(n)),
      .d           (beat_data),
      .q           (gather_q[n])
    );

    for (genvar c = 0; c < 4; c++) begin : g_codeword
      assign llr_push_data[c][4*n +: 4] = gather_q[n][4*c +: 4];
    end
  end

  // Push a complete word to the LLR queues; retired codewords are dropped
  logic [31:0] push_address_q;

  for (genvar c = 0; c < 4; c++) begin : g_push
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        llr_push_bank[c] <= '0;
      end else begin
        llr_push_bank[c] <= (word_complete && llr_active[c]) ? 9'(1) << bank_of(gather_mod9, llr_slot[c]) : 9'd0;
      end
    end

    assign llr_push_address[c] = push_address_q[8*c +: 8];
  end

  ilb_gated_register #(.WIDTH(32)) u_push_address (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (word_complete),
    .d           ({llr_slot[3], gather_div9, llr_slot[2], gather_div9,
                   llr_slot[1], gather_div9, llr_slot[0], gather_div9}),
    .q           (push_address_q)
  );

  // Check the framing and the tag
  logic        framing_error;
  logic        tag_error;
  logic [15:0] new_tag_q;

  assign framing_error = skid_valid && (beat_first != beat_flag_first);
  assign tag_error     = skid_valid && beat_first && beat_flag_first && !llr_new && beat_tag != llr_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      detector_error <= 1'b0;
    end else begin
      detector_error <= framing_error | tag_error;
    end
  end

  ilb_gated_register #(.WIDTH(16)) u_new_tag (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (skid_valid && beat_first),
    .d           (beat_tag),
    .q           (new_tag_q)
  );

  // Report the pass once its last word has reached the banks
  logic [3:0] drain_count;

  assign llr_pass_pop = skid_valid && beat_last;

  ilb_gated_register #(.WIDTH(32)) u_llr_done (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (llr_pass_pop),
    .d           ({llr_slot[3], llr_slot[2], llr_slot[1], llr_slot[0], llr_active,
                   llr_new ? new_tag_q : llr_tag}),
    .q           ({llr_done_slots, llr_done_active, llr_done_tag})
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_count <= 4'd0;
    end else if (llr_pass_pop) begin
      drain_count <= LLR_DRAIN;
    end else if (drain_count != 4'd0) begin
      drain_count <= drain_count - 4'd1;
    end
  end

  assign llr_done_valid = drain_count == 4'd1;

  // Check the pass handshake
  assert property (@(posedge clk) disable iff (!reset_n) !(pass_start && !pass_ready))
    else $error("pass started while the detector port is busy");

  assert property (@(posedge clk) disable iff (!reset_n)
                   !(pass_start && (buffer_state[0] != BUFFER_FREE || buffer_state[1] != BUFFER_FREE)))
    else $error("pass started with a scatter buffer in use");

endmodule
