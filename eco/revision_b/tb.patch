--- a/tb/ilb_tb.sv
+++ b/tb/ilb_tb.sv
@@ -98,6 +98,7 @@
   real         clk_low_ns;
   real         drive_ns = 0.1;
   bit          clk_run = 1'b1;
+  bit          pclk_run = 1'b1;
   int          cycle = 0;
   int          errors = 0;
   bit          run_over = 1'b0;
@@ -141,6 +142,7 @@
   endfunction
 
   // Saturated LLR minus extrinsic
+  // Revision B clamps to -7, so that the read data never carries 4'b1000.
   function automatic bit [3:0] sat_diff(bit [3:0] llr, bit [3:0] ext);
     int a;
     int b;
@@ -149,7 +151,7 @@
     b = ext[3] ? int'(ext) - 16 : int'(ext);
     d = a - b;
     if (d > 7) d = 7;
-    if (d < -8) d = -8;
+    if (d < -7) d = -7;
     return d[3:0];
   endfunction
 
@@ -180,15 +182,23 @@
       for (int b = 0; b < 9; b++) queue_peak_seen[k][b] = 0;
   endfunction
 
+  // Counter snapshot check: capture cycles that opened, and those in which the snapshot changed
+  int   snapshot_checks = 0;
+  int   snapshot_openings = 0;
+  int   snapshot_changes = 0;
+  event snapshot_capture_opened;
+
   // The checks are bound by a file of their own, which sign-off's bench leaves
   // out, because it judges the design by its ports alone. A run that names
   // +bound_checks must find every target.
   function automatic void check_bound_checks();
-    note($sformatf("bound checks: %0d synchronizer outputs, %0d register groups with a reset, %0d write queues",
-                   sync_outputs, reset_groups, queue_monitors));
-    if (bound_checks && (reset_groups == 0 || sync_outputs != SYNC_OUTPUTS || queue_monitors != QUEUES))
-      fail($sformatf("bound checks found %0d of %0d synchronizer outputs, %0d of %0d write queues and %0d register groups",
-                     sync_outputs, SYNC_OUTPUTS, queue_monitors, QUEUES, reset_groups));
+    note($sformatf("bound checks: %0d synchronizer outputs, %0d register groups with a reset, %0d write queues, %0d snapshot",
+                   sync_outputs, reset_groups, queue_monitors, snapshot_checks));
+    if (bound_checks && (reset_groups == 0 || sync_outputs != SYNC_OUTPUTS || queue_monitors != QUEUES
+                         || snapshot_checks != 1))
+      fail($sformatf("bound checks found %0d of %0d synchronizer outputs, %0d of %0d write queues, %0d of 1 snapshot%s",
+                     sync_outputs, SYNC_OUTPUTS, queue_monitors, QUEUES, snapshot_checks,
+                     $sformatf(" and %0d register groups", reset_groups)));
   endfunction
 
   `include "ilb_tb_model.svh"
@@ -205,11 +215,11 @@
     end
   endtask
 
-  // APB clock, free running and unrelated to the core clock
+  // APB clock, unrelated to the core clock, held low while stopped
   task automatic apb_clock();
     #(1.37);
     forever begin
-      pclk = 1'b1;
+      if (pclk_run) pclk = 1'b1;
       #(PCLK_NS / 2.0);
       pclk = 1'b0;
       #(PCLK_NS / 2.0);
--- a/tb/ilb_tb_agents.svh
+++ b/tb/ilb_tb_agents.svh
@@ -49,7 +49,7 @@
     if (ext_times.size() == 0 || ext_times[0] + llr_latency > cycle) return;
     if (chance(llr_gap_pct)) return;
     det_llr_valid = 1'b1;
-    det_llr_data = llr_word(pass_llr_key[id], pass_llr_xor[id], j);
+    det_llr_data = case_llr(id, j, llr_word(pass_llr_key[id], pass_llr_xor[id], j));
     if (j == 0) begin
       det_llr_first = !pass_drop_first[id];
       det_llr_tag = pass_bad_tag[id] ? pass_tag[id] ^ 16'h5A5A : pass_tag[id];
@@ -134,7 +134,7 @@
 
     // The slot is read on the first beat only, and converged on the last.
     dec_wr_valid = 1'b1;
-    dec_wr_data = ext_beat_data(wr_job, wr_beat);
+    dec_wr_data = case_ext(wr_job, wr_beat, ext_beat_data(wr_job, wr_beat));
     dec_wr_last = wr_beat == wr_job.beats - 1;
     dec_wr_slot = wr_beat == 0 ? 3'(wr_job.slot) : 3'(rand32());
     dec_wr_converged = dec_wr_last ? wr_job.converged : rand32() % 2 == 1;
--- a/tb/ilb_tb_checks.sv
+++ b/tb/ilb_tb_checks.sv
@@ -295,3 +295,63 @@
 endmodule
 
 bind ilb_write_queue ilb_tb_queue_monitor #(.DEPTH(WQ_DEPTH)) u_queue_monitor (.clk (clk), .occupancy (held));
+
+// Counter snapshot under capture
+// The APB side loads its counter copies from the core's snapshot at the pclk
+// edge that ends a cycle with its capture condition high. The snapshot must
+// hold through that cycle, whatever either reset does meanwhile. Netlists have
+// no such names, so this check runs on the RTL only. The first change fails
+// the run; later ones are noted and counted, so that a sweep reaches its end.
+module ilb_tb_snapshot_check (
+  input logic        pclk,
+  input logic        preset_n,
+  input logic        scan_mode,
+  input logic        capture,
+  input logic [71:0] snapshot
+);
+
+  string       name;
+  string       message;
+  logic [71:0] latest;
+  logic [71:0] earlier;
+  real         change_ns;
+  bit          changed;
+
+  initial begin
+    name = unit_name($sformatf("%m"));
+    change_ns = 0.0;
+    changed = 1'b0;
+    ilb_tb.snapshot_checks++;
+  end
+
+  // Any change since the last pclk edge, so that one undone within the cycle counts too
+  always @(snapshot) begin
+    earlier = latest;
+    latest = snapshot;
+    change_ns = $realtime;
+    changed = 1'b1;
+  end
+
+  always @(posedge pclk) changed <= 1'b0;
+
+  // Start of a capture cycle, where the bench can place a reset
+  always @(capture) begin
+    if (capture === 1'b1 && preset_n === 1'b1) begin
+      ilb_tb.snapshot_openings++;
+      -> ilb_tb.snapshot_capture_opened;
+    end
+  end
+
+  assert property (@(posedge pclk) disable iff (preset_n !== 1'b1 || scan_mode !== 1'b0) capture |-> !changed)
+    else begin
+      message = $sformatf("%s.u_snapshot.q changed from %h to %h %0.3f ns before a capture edge, with counters_capture high",
+                          name, earlier, latest, $realtime - change_ns);
+      if (ilb_tb.snapshot_changes == 0) ilb_tb.fail(message);
+      else ilb_tb.note(message);
+      ilb_tb.snapshot_changes++;
+    end
+
+endmodule
+
+bind ilb_apb_regs ilb_tb_snapshot_check u_snapshot_check (
+  .pclk (pclk), .preset_n (preset_n), .scan_mode (scan_mode), .capture (counters_capture), .snapshot (u_snapshot.q));
--- a/tb/ilb_tb_model.svh
+++ b/tb/ilb_tb_model.svh
@@ -378,7 +378,9 @@
         bit [3:0] ext = cw_iter[s][c] == 1 ? 4'h0 : ext_mem[s][c][index];
         logic [3:0] expected = sat_diff(llr_mem[s][c][index], ext);
         logic [3:0] got = dec_rd_data[128 * lane + 4 * n +: 4];
-        if (got !== expected) begin
+        if (case_due(s, c, index)) begin
+          check_case_read(c, index, got);
+        end else if (got !== expected) begin
           if (bad == 0)
             fail($sformatf("%s beat %0d index %0d: read %h, expected %h (LLR %h, extrinsic %h)", cw_name(s, c), k,
                            index, got, expected, llr_mem[s][c][index], ext));
@@ -551,6 +553,7 @@
         for (int c = 0; c < 4; c++) if (pass_live[id][c]) expected[4 * c +: 4] = ext_mem[s][c][ext_beat];
       if (det_ext_data !== expected)
         fail($sformatf("extrinsic beat %0d of sector %0d: %h, expected %h", ext_beat, pass_serial[id], det_ext_data, expected));
+      if (s >= 0) check_case_read_back(s, id, ext_beat);
     end
 
     ext_beat++;
--- a/tb/ilb_tb_tests.svh
+++ b/tb/ilb_tb_tests.svh
@@ -13,6 +13,11 @@
     T_APB_REGS,
     T_SINGLE_SECTOR,
     T_QUEUE_LOAD,
+    T_SATURATION,
+    T_CTRL_POWER_UP,
+    T_CTRL_CORE_RESET,
+    T_CTRL_PCLK_STOPPED,
+    T_SNAPSHOT_RESET,
     T_UNKNOWN
   } test_t;
 
@@ -27,6 +32,140 @@
     conv_plan[serial][3] = c3;
   endfunction
 
+  // Saturation cases
+  // A case places one LLR of sector 0, and for a second decode the extrinsic
+  // written after the first, at one codeword index. The read is checked
+  // against the case's own value, and the extrinsic against its read back.
+  localparam int BEAT_NIBBLES = PASS_BEATS / CW_BEATS;
+
+  typedef struct {
+    int cw;
+    int index;
+    int iteration;
+    int llr;
+    int ext;
+    int expected;
+  } sat_case_t;
+
+  sat_case_t sat_cases[$];
+  int        sat_case_at[int];
+  bit        sat_cases_on = 1'b0;
+  int        sat_reads = 0;
+  int        sat_read_backs = 0;
+
+  function automatic string signed_text(int value);
+    return value > 0 ? $sformatf("+%0d", value) : $sformatf("%0d", value);
+  endfunction
+
+  function automatic string case_name(int k);
+    return $sformatf("saturation case LLR %s ext %s", signed_text(sat_cases[k].llr), signed_text(sat_cases[k].ext));
+  endfunction
+
+  function automatic void add_case(int cw, int index, int iteration, int llr, int ext, int expected);
+    sat_case_t entry;
+    int key = cw * PASS_BEATS + index;
+    entry.cw = cw;
+    entry.index = index;
+    entry.iteration = iteration;
+    entry.llr = llr;
+    entry.ext = ext;
+    entry.expected = expected;
+    if (sat_case_at.exists(key)) fail($sformatf("two saturation cases at codeword %0d index %0d", cw, index));
+    sat_case_at[key] = sat_cases.size();
+    sat_cases.push_back(entry);
+    if (sat_diff(4'(llr), 4'(ext)) != 4'(expected))
+      fail($sformatf("%s: the bench's model reads %h, the case expects %h", case_name(sat_cases.size() - 1),
+                     sat_diff(4'(llr), 4'(ext)), 4'(expected)));
+  endfunction
+
+  // Codeword 1 is the only one that single_sector decodes twice, so most second decodes sit there.
+  // Three cases share the first beat of the first read, so that a clamp on the wrong nibble fails a case
+  // before the error limit ends the run.
+  function automatic void load_saturation_cases();
+    // First decodes, with no extrinsic
+    add_case(0, 0, 1, -8, 0, -7);
+    add_case(0, 5, 1, -8, 0, -7);
+    add_case(0, 42, 1, -8, 0, -7);
+    add_case(1, 9000, 1, -8, 0, -7);
+    add_case(3, 6000, 1, -8, 0, -7);
+    add_case(1, 33, 1, -7, 0, -7);
+    add_case(2, 12, 1, 7, 0, 7);
+
+    // Second decodes of codeword 1
+    add_case(1, 95, 2, -8, 1, -7);
+    add_case(1, 160, 2, -1, 7, -7);
+    add_case(1, 4650, 2, -5, 3, -7);
+    add_case(1, 9215, 2, 7, -8, 7);
+    add_case(1, 8191, 2, -8, 7, -7);
+    add_case(1, 1001, 2, -4, 4, -7);
+    add_case(1, 7, 2, -8, -1, -7);
+    add_case(1, 300, 2, -8, -8, 0);
+    add_case(1, 2000, 2, 6, -1, 7);
+
+    // Second decodes of the other codewords
+    add_case(0, 64, 2, -1, 7, -7);
+    add_case(0, 9215, 2, -8, 1, -7);
+    add_case(2, 5000, 2, -5, 3, -7);
+    add_case(3, 31, 2, 7, -8, 7);
+    add_case(3, 7777, 2, -7, 0, -7);
+    sat_cases_on = 1'b1;
+  endfunction
+
+  function automatic bit case_due(int s, int c, int index);
+    int key = c * PASS_BEATS + index;
+    if (!sat_cases_on || sec_serial[s] != 0 || !sat_case_at.exists(key)) return 1'b0;
+    return sat_cases[sat_case_at[key]].iteration == cw_iter[s][c];
+  endfunction
+
+  function automatic bit [15:0] case_llr(int id, int j, bit [15:0] word);
+    int s = pass_sec[id];
+    if (!sat_cases_on || s < 0) return word;
+    for (int c = 0; c < 4; c++)
+      if (pass_live[id][c] && case_due(s, c, j))
+        word[4 * c +: 4] = 4'(sat_cases[sat_case_at[c * PASS_BEATS + j]].llr);
+    return word;
+  endfunction
+
+  function automatic bit [255:0] case_ext(wr_job_t job, int beat, bit [255:0] data);
+    if (!sat_cases_on || job.serial != 0) return data;
+    foreach (sat_cases[k])
+      if (sat_cases[k].cw == job.cw && sat_cases[k].iteration == job.iteration + 1
+          && sat_cases[k].index / BEAT_NIBBLES == beat)
+        data[4 * (sat_cases[k].index % BEAT_NIBBLES) +: 4] = 4'(sat_cases[k].ext);
+    return data;
+  endfunction
+
+  function automatic void check_case_read(int c, int index, logic [3:0] got);
+    int k = sat_case_at[c * PASS_BEATS + index];
+    sat_reads++;
+    if (got !== 4'(sat_cases[k].expected))
+      fail($sformatf("%s: read %h, expected %h (codeword %0d index %0d)", case_name(k), got, 4'(sat_cases[k].expected),
+                     c, index));
+  endfunction
+
+  function automatic void check_case_read_back(int s, int id, int beat);
+    for (int c = 0; c < 4; c++)
+      if (pass_live[id][c] && case_due(s, c, beat)) begin
+        int k = sat_case_at[c * PASS_BEATS + beat];
+        sat_read_backs++;
+        if (det_ext_data[4 * c +: 4] !== 4'(sat_cases[k].ext))
+          fail($sformatf("%s: extrinsic read back %h, expected %h (codeword %0d index %0d)", case_name(k),
+                         det_ext_data[4 * c +: 4], 4'(sat_cases[k].ext), c, beat));
+      end
+  endfunction
+
+  // A case is due where its codeword reaches the case's decode under the plan of sector 0.
+  function automatic void check_saturation_cases();
+    int due = 0;
+    foreach (sat_cases[k]) begin
+      int plan = conv_plan[0][sat_cases[k].cw];
+      if (sat_cases[k].iteration == 1 || plan == 0 || plan >= sat_cases[k].iteration) due++;
+    end
+    note($sformatf("saturation cases: %0d due, %0d read, %0d read back", due, sat_reads, sat_read_backs));
+    if (sat_reads != due || sat_read_backs != due)
+      fail($sformatf("%0d saturation cases read and %0d read back, expected %0d of each", sat_reads, sat_read_backs, due));
+  endfunction
+
   // Decoder hooks
   function automatic void on_read_start(int s, int c);
     int serial = sec_serial[s];
@@ -637,15 +776,275 @@
   endtask
 
   // One sector with a straggler and no sector behind it (S1)
+  // The sign-off list has no room for another run, so this one carries the saturation cases too.
   task automatic test_single_sector();
     plan_conv(0, 1, 2, 1, 1);
+    load_saturation_cases();
     new_sector_limit = 1;
     wait_idle(60000, "single_sector");
     if (repeated_passes != 1) fail("the straggler's repeated pass did not run");
     check_no_pass_offered(2000);
+    check_saturation_cases();
     end_checks("single_sector", 1'b1);
   endtask
 
+  // Saturation of the decoder read data by value, every codeword decoded twice
+  task automatic test_saturation();
+    plan_conv(0, 2, 2, 2, 2);
+    load_saturation_cases();
+    new_sector_limit = 1;
+    wait_idle(60000, "saturation");
+    if (repeated_passes != 1) fail("the repeated pass did not run");
+    if (fig_det_pass_cycles != PASS_BEATS || fig_dec_read_cycles != CW_BEATS)
+      fail($sformatf("a pass took %0d cycles and a codeword read %0d, expected %0d and %0d", fig_det_pass_cycles,
+                     fig_dec_read_cycles, PASS_BEATS, CW_BEATS));
+    check_saturation_cases();
+    end_checks("saturation", 1'b1);
+  endtask
+
+  // Iteration cap after a core reset
+  // The decoder never converges, so each codeword is decoded until the block retires it at its cap. The model's
+  // cap is put out of reach so that it follows the block, and FAIL_COUNT tells when the block has retired them.
+  localparam int CAP_OUT_OF_REACH = 16;
+
+  task automatic follow_cap(input string what, input int serial, input int expected);
+    int s = -1;
+    int decodes = 0;
+    bit past_cap = 1'b0;
+    logic [31:0] failed;
+
+    wait_serial_started(serial + 1, 20000);
+    for (int p = 0; p < POOL; p++) if (sec_live[p] && sec_serial[p] == serial) s = p;
+    if (s < 0) return;
+    sec_cap[s] = CAP_OUT_OF_REACH;
+
+    for (int round = 0; round < CAP_OUT_OF_REACH; round++) begin
+      bit ready = 1'b0;
+      bit repeated = 1'b0;
+      bit retired = 1'b0;
+
+      // Every codeword of the sector written back
+      for (int i = 0; i < 40000 && !ready; i++) begin
+        @(sampled);
+        foreach (repeat_q[k]) if (repeat_q[k] == s) ready = 1'b1;
+        if (!sec_live[s]) break;
+      end
+      if (!ready) begin
+        fail($sformatf("%s: sector %0d was not written back after decode %0d", what, serial, cw_iter[s][0]));
+        return;
+      end
+      decodes = cw_iter[s][0];
+
+      // A repeated pass, or the codewords counted in FAIL_COUNT
+      for (int i = 0; i < 40 && !repeated && !retired; i++) begin
+        apb_read(REG_FAIL_COUNT, failed);
+        repeated = cw_iter[s][0] > decodes;
+        retired = !repeated && failed == 32'(counts[EV_FAIL] + 4);
+      end
+
+      if (repeated) begin
+        if (decodes >= expected && !past_cap)
+          fail($sformatf("%s: sector %0d started decode %0d of its codewords, past the cap of %0d", what, serial,
+                         decodes + 1, expected));
+        past_cap |= decodes >= expected;
+        continue;
+      end
+      if (!retired) begin
+        fail($sformatf("%s: after decode %0d of sector %0d neither a repeated pass nor FAIL_COUNT %0d", what, decodes,
+                       serial, counts[EV_FAIL] + 4));
+        return;
+      end
+
+      note($sformatf("%s: sector %0d retired as failed after %0d decodes", what, serial, decodes));
+      if (decodes != expected)
+        fail($sformatf("%s: the codewords of sector %0d retired as failed after %0d decodes, expected the cap of %0d",
+                       what, serial, decodes, expected));
+      for (int k = 0; k < repeat_q.size(); k++)
+        if (repeat_q[k] == s) begin
+          repeat_q.delete(k);
+          break;
+        end
+      for (int c = 0; c < 4; c++) retire(s, c, 1'b1);
+      update_sector(s);
+      return;
+    end
+    fail($sformatf("%s: sector %0d still decoding after %0d decodes", what, serial, decodes));
+  endtask
+
+  // These tests' core resets last four pclk cycles or more, so STATUS reads CTRL_PENDING 1 at the first read after the release.
+  task automatic expect_pending(input string what);
+    logic [31:0] status;
+    apb_read(REG_STATUS, status);
+    if (status !== 32'h1)
+      fail($sformatf("%s: STATUS reads %h at the first read after the core reset, expected CTRL_PENDING", what, status));
+  endtask
+
+  task automatic core_reset_low();
+    @(sampled);
+    #(period_ns * 0.3);
+    rst_n = 1'b0;
+    model_core_reset();
+  endtask
+
+  task automatic core_reset_high(input string what);
+    #(period_ns * 0.5);
+    rst_n = 1'b1;
+    note($sformatf("%s: core reset released", what));
+  endtask
+
+  // Documented power-up sequence, CTRL written before rst_n is released
+  task automatic test_ctrl_power_up();
+    plan_conv(0, 0, 0, 0, 0);
+
+    // Both resets low with both clocks running
+    core_reset_low();
+    presetn = 1'b0;
+    ctrl_value = 32'd4;
+    repeat (4) @(posedge pclk);
+    #1.1;
+    presetn = 1'b1;
+    note("APB reset released, core still in reset");
+
+    // Setup phase of the write on the fourth pclk edge after the release
+    repeat (3) @(posedge pclk);
+    apb_write(REG_CTRL, 32'd2);
+    ctrl_value = 32'd2;
+    core_cap = 2;
+    apb_expect(REG_CTRL, 32'd2, "CTRL written before the core reset ends");
+
+    // det_new_avail rises at the next cycle and stays high for 20 cycles before the release
+    new_sector_limit = 1;
+    wait_cycles(21);
+    core_reset_high("power-up");
+    expect_pending("power-up");
+    follow_cap("first sector after power-up", 0, 2);
+    wait_ctrl_done();
+    end_checks("ctrl_power_up", 1'b1);
+  endtask
+
+  // Core reset alone, CTRL written while rst_n is low
+  task automatic test_ctrl_core_reset();
+    set_cap(2);
+    plan_conv(0, 0, 0, 0, 0);
+    wait_cycles(200);
+
+    core_reset_low();
+    new_sector_limit = 1;
+    wait_cycles(20);
+    apb_write(REG_CTRL, 32'd3);
+    ctrl_value = 32'd3;
+    core_cap = 3;
+    note("CTRL of 3 written in the core reset");
+    wait_cycles(10);
+    core_reset_high("core reset alone");
+    expect_pending("core reset alone");
+    follow_cap("first sector after the core reset", 0, 3);
+    wait_ctrl_done();
+    apb_expect(REG_CTRL, 32'd3, "CTRL kept across the core reset");
+    end_checks("ctrl_core_reset", 1'b1);
+  endtask
+
+  // Core reset alone, pclk stopped across its release
+  localparam int PCLK_STOP_CYCLES = 300;
+
+  task automatic test_ctrl_pclk_stopped();
+    int offered = -1;
+    set_cap(2);
+    plan_conv(0, 0, 0, 0, 0);
+    wait_cycles(200);
+
+    // Released as in ctrl_core_reset, with pclk held low from 10 cycles before
+    core_reset_low();
+    new_sector_limit = 1;
+    wait_cycles(36);
+    pclk_run = 1'b0;
+    note("pclk stopped");
+    wait_cycles(10);
+    core_reset_high("pclk stopped");
+
+    // No pass without a transfer
+    for (int i = 1; i <= PCLK_STOP_CYCLES; i++) begin
+      @(sampled);
+      if (det_ext_valid === 1'b1 && offered < 0) begin
+        offered = i;
+        fail($sformatf("pass offered (det_ext_new %b) %0d cycles after rst_n rose, with pclk stopped", det_ext_new, i));
+      end
+    end
+    pclk_run = 1'b1;
+    note("pclk running again");
+    expect_pending("pclk restarted");
+    follow_cap("first sector after pclk restarted", 0, 2);
+    wait_ctrl_done();
+    apb_expect(REG_CTRL, 32'd2, "CTRL kept across the core reset");
+    end_checks("ctrl_pclk_stopped", 1'b1);
+  endtask
+
+  // Short core resets across the capture cycle of the counter snapshot
+  localparam int  SWEEP_OFFSETS  = 60;
+  localparam real SHORT_RESET_NS = 1.5;
+
+  task automatic wait_capture_opening(input string what);
+    int openings = snapshot_openings;
+    if (snapshot_checks == 0) begin
+      @(posedge pclk);
+      return;
+    end
+    fork
+      @(snapshot_capture_opened);
+      repeat (100) @(posedge pclk);
+    join_any
+    disable fork;
+    if (snapshot_openings == openings) fail($sformatf("%s: no capture cycle of the counter snapshot in 100 pclk cycles", what));
+  endtask
+
+  task automatic test_snapshot_reset();
+    int not_pending = 0;
+    int first_not_pending = -1;
+    logic [31:0] status;
+
+    if (snapshot_checks == 0) note("no snapshot check bound: the core resets follow pclk edges alone");
+    for (int k = 0; k < SWEEP_OFFSETS; k++) begin
+      real offset = PCLK_NS * k / SWEEP_OFFSETS;
+      string what = $sformatf("offset %0.3f ns", offset);
+      if (k % 10 == 0) note($sformatf("short core resets from %s into the capture cycle", what));
+
+      // A write error makes ERROR_COUNT non-zero
+      inject_stray(k % SLOTS, 4);
+      repeat (20) @(posedge pclk);
+      apb_expect(REG_ERROR_COUNT, 32'd1, {what, ": ERROR_COUNT before the reset"});
+
+      wait_capture_opening(what);
+      #(offset);
+      rst_n = 1'b0;
+      model_core_reset();
+      #(SHORT_RESET_NS);
+      rst_n = 1'b1;
+
+      apb_read(REG_STATUS, status);
+      if (status !== 32'h1) begin
+        not_pending++;
+        if (first_not_pending < 0) first_not_pending = k;
+      end
+      wait_ctrl_done();
+
+      // Counters back at 0 after the next refresh, with the change flagged
+      repeat (20) @(posedge pclk);
+      apb_expect(REG_ERROR_COUNT, 32'h0, {what, ": ERROR_COUNT after the reset"});
+      apb_expect(REG_IRQ_STATUS, 32'h4, {what, ": IRQ_STATUS after the reset"});
+      apb_write(REG_IRQ_STATUS, 32'h4);
+    end
+
+    note($sformatf("%0d short core resets, %0d capture cycles opened, the snapshot changed in %0d", SWEEP_OFFSETS,
+                   snapshot_openings, snapshot_changes));
+    if (snapshot_changes > 0)
+      fail($sformatf("u_snapshot.q changed under a capture %0d times in %0d short core resets", snapshot_changes,
+                     SWEEP_OFFSETS));
+    if (not_pending > 0)
+      fail($sformatf("STATUS not pending at the first read after %0d of %0d short core resets, first at offset %0.3f ns",
+                     not_pending, SWEEP_OFFSETS, PCLK_NS * first_not_pending / SWEEP_OFFSETS));
+    end_checks("snapshot_reset", 1'b0);
+  endtask
+
   // Write queues under their worst traffic
   int load_cycles = 0;
   int reversed_boundaries = 0;
@@ -732,19 +1131,24 @@
 
   function automatic test_t test_from_name(string name);
     case (name)
-      "workload":      return T_WORKLOAD;
-      "stragglers":    return T_STRAGGLERS;
-      "prefetch_load": return T_PREFETCH_LOAD;
-      "backpressure":  return T_BACKPRESSURE;
-      "complement":    return T_COMPLEMENT;
-      "core_reset":    return T_CORE_RESET;
-      "apb_reset":     return T_APB_RESET;
-      "wr_errors":     return T_WR_ERRORS;
-      "iter_cap":      return T_ITER_CAP;
-      "apb_regs":      return T_APB_REGS;
-      "single_sector": return T_SINGLE_SECTOR;
-      "queue_load":    return T_QUEUE_LOAD;
-      default:         return T_UNKNOWN;
+      "workload":          return T_WORKLOAD;
+      "stragglers":        return T_STRAGGLERS;
+      "prefetch_load":     return T_PREFETCH_LOAD;
+      "backpressure":      return T_BACKPRESSURE;
+      "complement":        return T_COMPLEMENT;
+      "core_reset":        return T_CORE_RESET;
+      "apb_reset":         return T_APB_RESET;
+      "wr_errors":         return T_WR_ERRORS;
+      "iter_cap":          return T_ITER_CAP;
+      "apb_regs":          return T_APB_REGS;
+      "single_sector":     return T_SINGLE_SECTOR;
+      "queue_load":        return T_QUEUE_LOAD;
+      "saturation":        return T_SATURATION;
+      "ctrl_power_up":     return T_CTRL_POWER_UP;
+      "ctrl_core_reset":   return T_CTRL_CORE_RESET;
+      "ctrl_pclk_stopped": return T_CTRL_PCLK_STOPPED;
+      "snapshot_reset":    return T_SNAPSHOT_RESET;
+      default:             return T_UNKNOWN;
     endcase
   endfunction
 
@@ -764,6 +1168,11 @@
   initial begin wait (test_started); if (test_id == T_APB_REGS) begin test_apb_regs(); test_finished = 1'b1; end end
   initial begin wait (test_started); if (test_id == T_SINGLE_SECTOR) begin test_single_sector(); test_finished = 1'b1; end end
   initial begin wait (test_started); if (test_id == T_QUEUE_LOAD) begin test_queue_load(); test_finished = 1'b1; end end
+  initial begin wait (test_started); if (test_id == T_SATURATION) begin test_saturation(); test_finished = 1'b1; end end
+  initial begin wait (test_started); if (test_id == T_CTRL_POWER_UP) begin test_ctrl_power_up(); test_finished = 1'b1; end end
+  initial begin wait (test_started); if (test_id == T_CTRL_CORE_RESET) begin test_ctrl_core_reset(); test_finished = 1'b1; end end
+  initial begin wait (test_started); if (test_id == T_CTRL_PCLK_STOPPED) begin test_ctrl_pclk_stopped(); test_finished = 1'b1; end end
+  initial begin wait (test_started); if (test_id == T_SNAPSHOT_RESET) begin test_snapshot_reset(); test_finished = 1'b1; end end
 
   task automatic run_test();
     test_id = test_from_name(test_name);
