// Four-state reset bench
`timescale 1ns/1ps

module reset_x_tb;

  bit checking = 1'b0;
  realtime first_unknown [256];
  string first_value [256];

  task automatic note_unknown(int index, string name, string value);
    if (first_unknown[index] < 0) begin
      first_unknown[index] = $realtime;
      first_value[index] = value;
      $display("RESETX UNKNOWN %s = %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  task automatic report_control(int index, string name, string value);
    if (first_unknown[index] < 0) begin
      $display("RESETX CONTROL %s known - %s", name, value);
    end else begin
      $display("RESETX CONTROL %s unknown %0.3fns %s", name, first_unknown[index], first_value[index]);
    end
  endtask

  `include "reset_x_dut.svh"

  initial begin
    for (int index = 0; index < 256; index++) begin
      first_unknown[index] = -1.0;
    end

    // Assert both resets from the first instant, with the clocks running
    drive_resets(1'b1);
    $display("RESETX START resets asserted, clocks running");

    // Judge from the point where every reset has had four slow clock edges
    #(4 * SLOW_PERIOD);
    checking = 1'b1;
    $display("RESETX CHECK from %0.3f ns", $realtime);
    #(4 * SLOW_PERIOD);

    drive_resets(1'b0);
    $display("RESETX RELEASE at %0.3f ns", $realtime);
    #(64 * SLOW_PERIOD);

    report_outputs();
    $display("RESETX END at %0.3f ns", $realtime);
    $finish;
  end

endmodule
