// Two-entry input skid buffer

module ilb_skid_buffer #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             port_reset_n,
  input  logic             test_enable,

  input  logic             allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry_q [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             pop;

  assign push = in_valid & in_ready;
  assign pop  = out_pop & out_valid;

  // Entry storage
  for (genvar i = 0; i < 2; i++) begin : g_entry
    ilb_gated_register #(.WIDTH(WIDTH)) u_entry (
      .clk         (clk),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .load        (push && write_pointer == i[0]),
      .d           (in_data),
      .q           (entry_q[i])
    );
  end

  // Pointers and count
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // Ready from a flop, cleared at once by reset
  logic ready_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= allow && count_next != 2'd2;
    end
  end

  // Mask with the reset copy as well. A simulation that starts with the reset
  // already low gives the flop no edge to clear it before the first clock.
  assign in_ready = ready_q & port_reset_n;

  assign out_valid = count != 2'd0;
  assign out_data  = entry_q[read_pointer];

  // Check the handshake
  assert property (@(posedge clk) disable iff (!reset_n) !(push && count == 2'd2))
    else $error("skid buffer overflow");

endmodule
