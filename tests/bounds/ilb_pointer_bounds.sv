// Array pointer bounds

module ilb_pointer_bound #(
  parameter string NAME    = "pointer",
  parameter int    WIDTH   = 1,
  parameter int    ENTRIES = 1
) (
  input logic             clk,
  input logic             reset_n,
  input logic [WIDTH-1:0] pointer
);

  // Lower each bound by one entry in the failure case of the check
`ifdef POINTER_BOUNDS_LOW
  localparam int LAST_ENTRY = ENTRIES - 2;
`else
  localparam int LAST_ENTRY = ENTRIES - 1;
`endif

  bit reported = 1'b0;

  // Report only the first failure of each pointer. A pointer past its bound
  // stays there for many cycles, and every one would add a line to the log.
  assert property (@(posedge clk) disable iff (!reset_n) pointer <= WIDTH'(LAST_ENTRY))
    else if (!reported) begin
      reported = 1'b1;
      $error("pointer bound: %m: %s is %0d, past the last entry %0d", NAME, $sampled(pointer), LAST_ENTRY);
    end

endmodule

bind ilb_dec_port ilb_pointer_bound #(
  .NAME    ("fifo_read_pointer"),
  .WIDTH   ($bits(fifo_read_pointer)),
  .ENTRIES (FIFO_DEPTH)
) u_fifo_read_bound (
  .clk     (clk),
  .reset_n (reset_n),
  .pointer (fifo_read_pointer)
);

bind ilb_write_queue ilb_pointer_bound #(
  .NAME    ("head_pointer"),
  .WIDTH   ($bits(head_pointer)),
  .ENTRIES (WQ_DEPTH)
) u_head_bound (
  .clk     (clk),
  .reset_n (reset_n),
  .pointer (head_pointer)
);

bind ilb_write_queue ilb_pointer_bound #(
  .NAME    ("release_pointer"),
  .WIDTH   ($bits(release_pointer)),
  .ENTRIES (WQ_DEPTH)
) u_release_bound (
  .clk     (clk),
  .reset_n (reset_n),
  .pointer (release_pointer)
);
