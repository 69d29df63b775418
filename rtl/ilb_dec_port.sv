// Decoder port

module ilb_dec_port #(
  parameter int WQ_DEPTH = 2
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         test_enable,

  // decoder read
  output logic         dec_rd_valid,
  input  logic         dec_rd_ready,
  output logic [255:0] dec_rd_data,
  output logic         dec_rd_first,
  output logic         dec_rd_last,
  output logic [2:0]   dec_rd_slot,
  output logic [15:0]  dec_rd_tag,
  output logic [1:0]   dec_rd_cw,

  // decoder write
  input  logic         dec_wr_valid,
  output logic         dec_wr_ready,
  input  logic [255:0] dec_wr_data,
  input  logic [2:0]   dec_wr_slot,
  input  logic         dec_wr_last,
  input  logic         dec_wr_converged,

  // next codeword to read
  input  logic         codeword_valid,
  input  logic [2:0]   codeword_slot,
  input  logic [15:0]  codeword_tag,
  input  logic [1:0]   codeword_index,
  input  logic         codeword_first_iteration,
  output logic         codeword_take,

  // read and write-back events
  output logic         read_end_valid,
  output logic [2:0]   read_end_slot,
  input  logic [7:0]   writeback_expected,
  input  logic [7:0]   writeback_open,
  output logic         writeback_take_valid,
  output logic [2:0]   writeback_take_slot,
  output logic         writeback_end_valid,
  output logic [2:0]   writeback_end_slot,
  output logic         writeback_end_stream_valid,
  output logic         writeback_end_exact,
  output logic         writeback_end_converged,

  // read request to the pairs (R0)
  output logic [8:0]   read_bank_a,
  output logic [8:0]   read_bank_b,
  output logic [7:0]   read_address_a,
  output logic [7:0]   read_address_b,
  output logic         read_zero_extrinsic,
  input  logic [255:0] lane_data,

  // write bus to the pairs
  output logic [8:0]   write_bank_a,
  output logic [8:0]   write_bank_b,
  output logic [7:0]   write_address_a,
  output logic [7:0]   write_address_b,
  output logic [255:0] write_data,
  input  logic [8:0]   extrinsic_release
);

  localparam int         FIFO_DEPTH   = 5;
  localparam logic [2:0] READ_CREDITS = 3'd6;
  localparam int         META_WIDTH   = 23;
  localparam int         ENTRY_WIDTH  = 256 + META_WIDTH;

  // ------------------------------------------------------------------
  // Read request generator
  // ------------------------------------------------------------------

  logic        generator_active;
  logic [21:0] codeword_q;
  logic [2:0]  generator_slot;
  logic [15:0] generator_tag;
  logic [1:0]  generator_index;
  logic        generator_zero;
  logic [20:0] read_counters_q;
  logic [20:0] read_counters_d;
  logic [7:0]  beat;
  logic [3:0]  word_mod9;
  logic [4:0]  word_div9;
  logic [3:0]  bank_a;
  logic [3:0]  bank_b;
  logic [4:0]  word_div9_b;
  logic [2:0]  credit;
  logic        credit_return;
  logic        issue;
  logic        last_beat;

  assign {generator_slot, generator_tag, generator_index, generator_zero} = codeword_q;
  assign {beat, word_mod9, word_div9, bank_a} = read_counters_q;

  assign last_beat     = beat == 8'd143;
  assign issue         = generator_active && (credit != 3'd0 || credit_return);
  assign codeword_take = codeword_valid && (!generator_active || (issue && last_beat));

  // Lane B carries the next word
  assign bank_b      = (bank_a == 4'd8) ? 4'd0 : bank_a + 4'd1;
  assign word_div9_b = (word_mod9 == 4'd8) ? word_div9 + 5'd1 : word_div9;

  ilb_gated_register #(.WIDTH(22)) u_codeword (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (codeword_take),
    .d           ({codeword_slot, codeword_tag, codeword_index, codeword_first_iteration}),
    .q           (codeword_q)
  );

  // Step both words by two, modulo 9
  always_comb begin
    if (codeword_take) begin
      read_counters_d = {8'd0, 4'd0, 5'd0, {1'b0, codeword_slot}};
    end else begin
      read_counters_d[20:13] = beat + 8'd1;
      read_counters_d[12:9]  = (word_mod9 >= 4'd7) ? word_mod9 - 4'd7 : word_mod9 + 4'd2;
      read_counters_d[8:4]   = (word_mod9 >= 4'd7) ? word_div9 + 5'd1 : word_div9;
      read_counters_d[3:0]   = (bank_a >= 4'd7) ? bank_a - 4'd7 : bank_a + 4'd2;
    end
  end

  ilb_gated_register #(.WIDTH(21)) u_read_counters (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (codeword_take | issue),
    .d           (read_counters_d),
    .q           (read_counters_q)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      generator_active <= 1'b0;
    end else if (codeword_take) begin
      generator_active <= 1'b1;
    end else if (issue && last_beat) begin
      generator_active <= 1'b0;
    end
  end

  // Request register (R0)
  logic [2:0]  request_valid;
  logic [39:0] request_q;
  logic [META_WIDTH-1:0] meta_r0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_bank_a <= '0;
      read_bank_b <= '0;
    end else begin
      read_bank_a <= issue ? 9'(1) << bank_a : 9'd0;
      read_bank_b <= issue ? 9'(1) << bank_b : 9'd0;
    end
  end

  ilb_gated_register #(.WIDTH(40)) u_request (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (issue),
    .d           ({generator_slot, word_div9, generator_slot, word_div9_b, generator_zero,
                   beat == 8'd0, last_beat, generator_slot, generator_tag, generator_index}),
    .q           (request_q)
  );

  assign {read_address_a, read_address_b, read_zero_extrinsic, meta_r0} = request_q;

  // Beat descriptions alongside the banks (R1 to R3)
  logic [META_WIDTH-1:0] meta_r1;
  logic [META_WIDTH-1:0] meta_r2;
  logic [META_WIDTH-1:0] meta_r3;
  logic                  request_r0;
  logic                  arrival;

  assign request_r0 = read_bank_a != 9'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 3'd0;
    end else begin
      request_valid <= {request_valid[1:0], request_r0};
    end
  end

  ilb_gated_register #(.WIDTH(META_WIDTH)) u_meta_r1 (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (request_r0),
    .d           (meta_r0),
    .q           (meta_r1)
  );

  ilb_gated_register #(.WIDTH(META_WIDTH)) u_meta_r2 (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (request_valid[0]),
    .d           (meta_r1),
    .q           (meta_r2)
  );

  ilb_gated_register #(.WIDTH(META_WIDTH)) u_meta_r3 (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (request_valid[1]),
    .d           (meta_r2),
    .q           (meta_r3)
  );

  assign arrival = request_valid[2];

  // ------------------------------------------------------------------
  // Output register and FIFO (R4)
  // ------------------------------------------------------------------

  logic [ENTRY_WIDTH-1:0] arriving_entry;
  logic [ENTRY_WIDTH-1:0] fifo_q [FIFO_DEPTH];
  logic [2:0]             fifo_write_pointer;
  logic [2:0]             fifo_read_pointer;
  logic [2:0]             fifo_count;
  logic                   fifo_empty;
  logic                   output_pop;
  logic                   output_free;
  logic                   output_load;
  logic                   fifo_push;
  logic                   fifo_pop;

  assign arriving_entry = {lane_data, meta_r3};
  assign fifo_empty     = fifo_count == 3'd0;
  assign output_pop     = dec_rd_valid && dec_rd_ready;
  assign output_free    = !dec_rd_valid || dec_rd_ready;
  assign output_load    = output_free && (!fifo_empty || arrival);
  assign fifo_pop       = output_free && !fifo_empty;
  assign fifo_push      = arrival && !(output_free && fifo_empty);

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    ilb_gated_register #(.WIDTH(ENTRY_WIDTH)) u_entry (
      .clk         (clk),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .load        (fifo_push && fifo_write_pointer == 3'(i)),
      .d           (arriving_entry),
      .q           (fifo_q[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_write_pointer <= 3'd0;
      fifo_read_pointer  <= 3'd0;
      fifo_count         <= 3'd0;
    end else begin
      if (fifo_push) begin
        fifo_write_pointer <= (fifo_write_pointer == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_write_pointer + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= (fifo_read_pointer == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
    end
  end

  logic [255:0] next_data;
  logic         next_first;
  logic         next_last;
  logic [2:0]   next_slot;
  logic [15:0]  next_tag;
  logic [1:0]   next_cw;

  assign {next_data, next_first, next_last, next_slot, next_tag, next_cw} = fifo_empty ? arriving_entry : fifo_q[fifo_read_pointer];

  ilb_gated_register #(.WIDTH(272)) u_output (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (output_load),
    .d           ({next_data, next_tag}),
    .q           ({dec_rd_data, dec_rd_tag})
  );

  // Reset the beat flags so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dec_rd_first <= 1'b0;
      dec_rd_last  <= 1'b0;
      dec_rd_slot  <= 3'd0;
      dec_rd_cw    <= 2'd0;
    end else if (output_load) begin
      dec_rd_first <= next_first;
      dec_rd_last  <= next_last;
      dec_rd_slot  <= next_slot;
      dec_rd_cw    <= next_cw;
    end
  end

  logic read_valid_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= (dec_rd_valid && !dec_rd_ready) || output_load;
    end
  end

  // Mask with the reset copy as well. A simulation that starts with the reset
  // already low gives the flop no edge to clear it before the first clock.
  assign dec_rd_valid = read_valid_q & port_reset_n;

  // Credits return one cycle after the pop
  logic       pop_last_q;
  logic [2:0] pop_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit        <= READ_CREDITS;
      credit_return <= 1'b0;
      pop_last_q    <= 1'b0;
      pop_slot_q    <= 3'd0;
    end else begin
      credit        <= credit - {2'd0, issue} + {2'd0, credit_return};
      credit_return <= output_pop;
      pop_last_q    <= output_pop && dec_rd_last;
      pop_slot_q    <= dec_rd_slot;
    end
  end

  assign read_end_valid = pop_last_q;
  assign read_end_slot  = pop_slot_q;

  assert property (@(posedge clk) disable iff (!reset_n) !(fifo_push && fifo_count == 3'(FIFO_DEPTH)))
    else $error("decoder read FIFO overflow");

  // ------------------------------------------------------------------
  // Write input skid buffer
  // ------------------------------------------------------------------

  // Each beat lands as it arrives. The slot table's expectation is taken
  // alongside it, from flops, so that the slot check can be made on the
  // registered copy while keeping the cycle of the transfer.
  localparam int WRITE_ENTRY_WIDTH = 256 + 3 + 2 + 8;

  logic                         skid_valid;
  logic                         skid_pop;
  logic [WRITE_ENTRY_WIDTH-1:0] skid_entry;

  ilb_skid_buffer #(.WIDTH(WRITE_ENTRY_WIDTH)) u_write_skid (
    .clk          (clk),
    .reset_n      (reset_n),
    .port_reset_n (port_reset_n),
    .test_enable  (test_enable),
    .allow        (1'b1),
    .in_valid     (dec_wr_valid),
    .in_ready     (dec_wr_ready),
    .in_data      ({dec_wr_data, dec_wr_slot, dec_wr_last, dec_wr_converged, writeback_expected}),
    .out_valid    (skid_valid),
    .out_pop      (skid_pop),
    .out_data     (skid_entry)
  );

  logic [255:0] beat_data;
  logic [2:0]   beat_slot;
  logic         beat_last;
  logic         beat_converged;
  logic [7:0]   beat_expected;

  assign {beat_data, beat_slot, beat_last, beat_converged, beat_expected} = skid_entry;

  // ------------------------------------------------------------------
  // Stream framing and check against the slot table
  // ------------------------------------------------------------------

  logic        stream_start;
  logic        stream_valid_q;
  logic        stream_write_q;
  logic [2:0]  stream_slot_q;
  logic [7:0]  stream_count_q;
  logic        first_valid;
  logic [2:0]  stream_slot;
  logic        stream_valid;
  logic [7:0]  stream_index;
  logic        beat_write;

  // A first beat is valid if the slot expected it on arrival and no stream has been taken since
  assign first_valid  = beat_expected[beat_slot] && writeback_open[beat_slot];
  assign stream_slot  = stream_start ? beat_slot : stream_slot_q;
  assign stream_valid = stream_start ? first_valid : stream_valid_q;
  assign stream_index = stream_start ? 8'd0 : stream_count_q;
  assign beat_write   = stream_start ? first_valid : stream_write_q;

  assign writeback_take_valid = skid_pop && stream_start && first_valid;
  assign writeback_take_slot  = beat_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stream_start   <= 1'b1;
      stream_valid_q <= 1'b0;
      stream_write_q <= 1'b0;
      stream_slot_q  <= 3'd0;
      stream_count_q <= 8'd0;
    end else if (skid_pop) begin
      stream_start   <= beat_last;
      stream_valid_q <= stream_valid;
      stream_write_q <= stream_valid && stream_index < 8'd143;
      stream_slot_q  <= stream_slot;
      stream_count_q <= (stream_index < 8'd144) ? stream_index + 8'd1 : stream_index;
    end
  end

  // Bank and address of both words, from word 0 of the slot on
  logic [12:0] write_counters_q;
  logic [3:0]  write_mod9;
  logic [4:0]  write_div9;
  logic [3:0]  write_bank;
  logic [3:0]  write_bank_next;
  logic [4:0]  write_div9_next;
  logic [8:0]  word_banks;
  logic [8:0]  beat_bank_a;
  logic [8:0]  beat_bank_b;

  assign write_mod9      = stream_start ? 4'd0 : write_counters_q[12:9];
  assign write_div9      = stream_start ? 5'd0 : write_counters_q[8:4];
  assign write_bank      = stream_start ? {1'b0, beat_slot} : write_counters_q[3:0];
  assign write_bank_next = (write_bank == 4'd8) ? 4'd0 : write_bank + 4'd1;
  assign write_div9_next = (write_mod9 == 4'd8) ? write_div9 + 5'd1 : write_div9;
  assign word_banks      = (9'(1) << write_bank) | (9'(1) << write_bank_next);
  assign beat_bank_a     = beat_write ? 9'(1) << write_bank : 9'd0;
  assign beat_bank_b     = beat_write ? 9'(1) << write_bank_next : 9'd0;

  ilb_gated_register #(.WIDTH(13)) u_write_counters (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (skid_pop && beat_write),
    .d           ({(write_mod9 >= 4'd7) ? write_mod9 - 4'd7 : write_mod9 + 4'd2,
                   (write_mod9 >= 4'd7) ? write_div9 + 5'd1 : write_div9,
                   (write_bank >= 4'd7) ? write_bank - 4'd7 : write_bank + 4'd2}),
    .q           (write_counters_q)
  );

  // ------------------------------------------------------------------
  // Write distribution to the extrinsic queues
  // ------------------------------------------------------------------

  logic [8:0] credit_available;
  logic [1:0] write_credit [9];
  logic       write_pop;

  // Pop a write beat only when both of its queues have room; the room is
  // looked up for the word banks in parallel with the slot check
  assign skid_pop  = skid_valid && (!beat_write || (word_banks & ~credit_available) == 9'd0);
  assign write_pop = skid_pop && beat_write;

  // Count free entries of each extrinsic queue, writes in flight included.
  // A pop is taken off the count from the distribution register a cycle
  // later, and off the room at once, to keep the pop out of the adders.
  for (genvar b = 0; b < 9; b++) begin : g_credit
    logic       distributed;
    logic [1:0] room;

    assign distributed         = write_bank_a[b] | write_bank_b[b];
    assign room                = write_credit[b] - {1'b0, distributed};
    assign credit_available[b] = room != 2'd0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_credit[b] <= 2'(WQ_DEPTH);
      end else begin
        write_credit[b] <= room + {1'b0, extrinsic_release[b]};
      end
    end
  end

  // Write distribution register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_bank_a <= '0;
      write_bank_b <= '0;
    end else begin
      write_bank_a <= skid_pop ? beat_bank_a : 9'd0;
      write_bank_b <= skid_pop ? beat_bank_b : 9'd0;
    end
  end

  ilb_gated_register #(.WIDTH(272)) u_write_beat (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .load        (write_pop),
    .d           ({stream_slot, write_div9, stream_slot, write_div9_next, beat_data}),
    .q           ({write_address_a, write_address_b, write_data})
  );

  // Stream end to the slot table
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writeback_end_valid <= 1'b0;
    end else begin
      writeback_end_valid <= skid_pop && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop && beat_last) begin
      writeback_end_slot         <= stream_slot;
      writeback_end_stream_valid <= stream_valid;
      writeback_end_exact        <= stream_index == 8'd143;
      writeback_end_converged    <= beat_converged;
    end
  end

endmodule
