// Bank write queue

module ilb_write_queue #(
  parameter int WQ_DEPTH = 2
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,

  // push from the write bus
  input  logic         push,
  input  logic [7:0]   push_address,
  input  logic [127:0] push_data,

  // head offered to the bank arbiter
  output logic         head_valid,
  output logic [7:0]   head_address,
  input  logic         head_grant,

  // entry granted last cycle, written to the SRAM in this one
  input  logic         release_entry,
  output logic [127:0] write_data,

  output logic [1:0]   occupancy,

  // read granted on the same SRAM, for the ordering check
  input  logic         check_read,
  input  logic [7:0]   check_address
);

  localparam int POINTER_WIDTH = (WQ_DEPTH > 1) ? $clog2(WQ_DEPTH) : 1;
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(WQ_DEPTH - 1);
  localparam logic [1:0] DEPTH_COUNT = 2'(WQ_DEPTH);

  logic [135:0]             entry_q [WQ_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] head_pointer;
  logic [POINTER_WIDTH-1:0] release_pointer;
  logic [1:0]               held;
  logic [1:0]               pending;

  // Entry storage
  for (genvar i = 0; i < WQ_DEPTH; i++) begin : g_entry
    ilb_gated_register #(.WIDTH(136)) u_entry (
      .clk         (clk),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .load        (push && write_pointer == POINTER_WIDTH'(i)),
      .d           ({push_address, push_data}),
      .q           (entry_q[i])
    );
  end

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer   <= '0;
      head_pointer    <= '0;
      release_pointer <= '0;
      held            <= 2'd0;
      pending         <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (head_grant) begin
        head_pointer <= (head_pointer == LAST_ENTRY) ? '0 : head_pointer + 1'b1;
      end
      if (release_entry) begin
        release_pointer <= (release_pointer == LAST_ENTRY) ? '0 : release_pointer + 1'b1;
      end
      held    <= held + {1'b0, push} - {1'b0, release_entry};
      pending <= pending + {1'b0, push} - {1'b0, head_grant};
    end
  end

  assign head_valid   = pending != 2'd0;
  assign head_address = entry_q[head_pointer][135:128];
  assign write_data   = entry_q[release_pointer][127:0];
  assign occupancy    = held;

  // Check the queue
  logic [WQ_DEPTH-1:0] entry_match;
  logic                address_queued;

  for (genvar i = 0; i < WQ_DEPTH; i++) begin : g_match
    logic [1:0] distance;

    assign distance       = 2'((i + WQ_DEPTH - int'(head_pointer)) % WQ_DEPTH);
    assign entry_match[i] = distance < pending && entry_q[i][135:128] == check_address;
  end

  assign address_queued = (push && push_address == check_address) || entry_match != '0;

  assert property (@(posedge clk) disable iff (!reset_n) !(push && held == DEPTH_COUNT && !release_entry))
    else $error("write queue overflow");

  assert property (@(posedge clk) disable iff (!reset_n) !(check_read && address_queued))
    else $error("read overtakes a queued write to the same address");

  // A head waits at most two cycles behind decoder reads
  logic head_waiting;

  assign head_waiting = head_valid && !head_grant;

  assert property (@(posedge clk) disable iff (!reset_n)
                   !(head_waiting && $past(head_waiting) && $past(head_waiting, 2)))
    else $error("write queue head waits too long");

endmodule
