// APB register file and clock-domain crossings

module ilb_apb_regs (
  input  logic        scan_mode,

  // APB side
  input  logic        pclk,
  input  logic        preset_n,
  input  logic        port_preset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        sts_irq,

  // core side
  input  logic        clk,
  input  logic        reset_n,
  output logic        control_valid,
  output logic [3:0]  control_iteration_cap,
  input  logic [15:0] sector_count,
  input  logic [15:0] fail_count,
  input  logic [15:0] write_error_count,
  input  logic [15:0] detector_error_count,
  input  logic [7:0]  queue_peak
);

  localparam logic [31:0] BLOCK_ID = 32'h494C_4201;

  localparam logic [1:0] TRANSFER_IDLE    = 2'd0;
  localparam logic [1:0] TRANSFER_REQUEST = 2'd1;
  localparam logic [1:0] TRANSFER_RELEASE = 2'd2;

  // ------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------

  logic control_request;
  logic control_request_core;
  logic control_ack;
  logic control_ack_apb;
  logic control_wanted;
  logic control_wanted_apb;
  logic counter_request;
  logic counter_request_apb;
  logic counter_ack;
  logic counter_ack_core;

  ilb_sync u_control_request_sync (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_mode (scan_mode),
    .d         (control_request),
    .q         (control_request_core)
  );

  ilb_sync u_control_ack_sync (
    .clk       (pclk),
    .reset_n   (preset_n),
    .scan_mode (scan_mode),
    .d         (control_ack),
    .q         (control_ack_apb)
  );

  ilb_sync u_control_wanted_sync (
    .clk       (pclk),
    .reset_n   (preset_n),
    .scan_mode (scan_mode),
    .d         (control_wanted),
    .q         (control_wanted_apb)
  );

  ilb_sync u_counter_request_sync (
    .clk       (pclk),
    .reset_n   (preset_n),
    .scan_mode (scan_mode),
    .d         (counter_request),
    .q         (counter_request_apb)
  );

  ilb_sync u_counter_ack_sync (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_mode (scan_mode),
    .d         (counter_ack),
    .q         (counter_ack_core)
  );

  // ------------------------------------------------------------------
  // APB access
  // ------------------------------------------------------------------

  logic        access;
  logic        write_done;
  logic [9:0]  register_index;
  logic        write_access;
  logic [3:0]  write_data;
  logic        mapped;
  logic [31:0] read_value;

  logic [3:0]  iteration_cap;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [71:0] counters_apb;
  logic [15:0] sector_count_apb;
  logic [15:0] fail_count_apb;
  logic [15:0] write_error_count_apb;
  logic [15:0] detector_error_count_apb;
  logic [7:0]  queue_peak_apb;
  logic        control_pending;

  assign {sector_count_apb, fail_count_apb, write_error_count_apb,
          detector_error_count_apb, queue_peak_apb} = counters_apb;

  // Land the address, direction and write data. The master holds them from
  // the setup phase to the end of the access, so the copy taken at each edge
  // is the access's own from its first access cycle on.
  always_ff @(posedge pclk) begin
    register_index <= apb_paddr[11:2];
    write_access   <= apb_pwrite;
    write_data     <= apb_pwdata[3:0];
  end

  assign access     = apb_psel && apb_penable && !apb_pready;
  assign write_done = apb_pready && write_access && !apb_pslverr;
  assign mapped     = register_index <= 10'd8;

  always_comb begin
    case (register_index)
      10'd0:   read_value = BLOCK_ID;
      10'd1:   read_value = {28'd0, iteration_cap};
      10'd2:   read_value = {31'd0, control_pending};
      10'd3:   read_value = {28'd0, irq_status};
      10'd4:   read_value = {28'd0, irq_enable};
      10'd5:   read_value = {16'd0, sector_count_apb};
      10'd6:   read_value = {16'd0, fail_count_apb};
      10'd7:   read_value = {detector_error_count_apb, write_error_count_apb};
      10'd8:   read_value = {24'd0, queue_peak_apb};
      default: read_value = 32'd0;
    endcase
  end

  // One wait state: ready rises in the second access cycle
  logic ready_q;

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= access;
    end
  end

  // Mask with the reset copy as well. A simulation that starts with the reset
  // already low gives the flop no edge to clear it before the first clock.
  assign apb_pready = ready_q & port_preset_n;

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      apb_pslverr <= 1'b0;
    end else if (access) begin
      apb_pslverr <= !mapped;
    end
  end

  ilb_gated_register #(.WIDTH(32), .RESETTABLE(1'b1)) u_read_data (
    .clk         (pclk),
    .reset_n     (preset_n),
    .test_enable (scan_mode),
    .load        (access),
    .d           (read_value),
    .q           (apb_prdata)
  );

  // Control and interrupt registers
  logic       control_write;
  logic       counters_capture;
  logic       copies_valid;
  logic [3:0] counter_changed;

  assign control_write = write_done && register_index == 10'd1;

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      iteration_cap <= 4'd4;
      irq_enable    <= 4'd0;
    end else if (write_done) begin
      if (register_index == 10'd1) begin
        iteration_cap <= (write_data == 4'd0) ? 4'd1 : write_data;
      end
      if (register_index == 10'd4) begin
        irq_enable <= write_data;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      irq_status <= 4'd0;
    end else begin
      irq_status <= (irq_status & ~((write_done && register_index == 10'd3) ? write_data : 4'd0))
                    | counter_changed;
    end
  end

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      sts_irq <= 1'b0;
    end else begin
      sts_irq <= (irq_status & irq_enable) != 4'd0;
    end
  end

  // ------------------------------------------------------------------
  // Control transfer to the core
  // ------------------------------------------------------------------

  logic [1:0] transfer_state;
  logic       transfer_pending;
  logic       transfer_begin;
  logic [3:0] control_data;

  // Begin only after the core has dropped its last acknowledge
  assign transfer_begin  = transfer_state == TRANSFER_IDLE && !control_ack_apb
                           && (transfer_pending || control_wanted_apb);
  assign control_pending = transfer_pending || transfer_state == TRANSFER_REQUEST
                           || (transfer_state == TRANSFER_IDLE && control_wanted_apb);

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      transfer_state   <= TRANSFER_IDLE;
      transfer_pending <= 1'b1;
      control_request  <= 1'b0;
    end else begin
      if (control_write) begin
        transfer_pending <= 1'b1;
      end else if (transfer_begin) begin
        transfer_pending <= 1'b0;
      end

      case (transfer_state)
        TRANSFER_IDLE: begin
          if (transfer_begin) begin
            transfer_state  <= TRANSFER_REQUEST;
            control_request <= 1'b1;
          end
        end
        TRANSFER_REQUEST: begin
          if (control_ack_apb) begin
            transfer_state  <= TRANSFER_RELEASE;
            control_request <= 1'b0;
          end
        end
        default: begin
          if (!control_ack_apb) begin
            transfer_state <= TRANSFER_IDLE;
          end
        end
      endcase
    end
  end

  // Held while the request is high
  always_ff @(posedge pclk) begin
    if (transfer_begin) begin
      control_data <= iteration_cap;
    end
  end

  // Take the value on the core side
  logic control_capture;

  assign control_capture = control_request_core && !control_ack;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_ack    <= 1'b0;
      control_wanted <= 1'b1;
    end else begin
      control_ack <= control_request_core;
      if (control_capture) begin
        control_wanted <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (control_capture) begin
      control_iteration_cap <= control_data;
    end
  end

  assign control_valid = !control_wanted;

  // ------------------------------------------------------------------
  // Counter refresh to the APB side
  // ------------------------------------------------------------------

  logic        snapshot_load;
  logic [71:0] snapshot;

  assign snapshot_load = !counter_request && !counter_ack_core;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counter_request <= 1'b0;
    end else if (snapshot_load) begin
      counter_request <= 1'b1;
    end else if (counter_ack_core) begin
      counter_request <= 1'b0;
    end
  end

  ilb_gated_register #(.WIDTH(72)) u_snapshot (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (scan_mode),
    .load        (snapshot_load),
    .d           ({sector_count, fail_count, write_error_count, detector_error_count, queue_peak}),
    .q           (snapshot)
  );

  // Copy on the APB side
  assign counters_capture = counter_request_apb && !counter_ack;

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      counter_ack  <= 1'b0;
      copies_valid <= 1'b0;
    end else begin
      counter_ack <= counter_request_apb;
      if (counters_capture) begin
        copies_valid <= 1'b1;
      end
    end
  end

  ilb_gated_register #(.WIDTH(72), .RESETTABLE(1'b1)) u_counters (
    .clk         (pclk),
    .reset_n     (preset_n),
    .test_enable (scan_mode),
    .load        (counters_capture),
    .d           (snapshot),
    .q           (counters_apb)
  );

  // Flag a counter that changed since the last copy
  assign counter_changed[0] = counters_capture && copies_valid && snapshot[71:56] != sector_count_apb;
  assign counter_changed[1] = counters_capture && copies_valid && snapshot[55:40] != fail_count_apb;
  assign counter_changed[2] = counters_capture && copies_valid && snapshot[39:24] != write_error_count_apb;
  assign counter_changed[3] = counters_capture && copies_valid && snapshot[23:8] != detector_error_count_apb;

endmodule
