--- a/tb/ilb_tb.sv
+++ b/tb/ilb_tb.sv
@@ -141,6 +141,7 @@
   endfunction
 
   // Saturated LLR minus extrinsic
+  // Revision B clamps to -7, so that the read data never carries 4'b1000.
   function automatic bit [3:0] sat_diff(bit [3:0] llr, bit [3:0] ext);
     int a;
     int b;
@@ -149,7 +150,7 @@
     b = ext[3] ? int'(ext) - 16 : int'(ext);
     d = a - b;
     if (d > 7) d = 7;
-    if (d < -8) d = -8;
+    if (d < -7) d = -7;
     return d[3:0];
   endfunction
 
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
@@ -13,6 +13,7 @@
     T_APB_REGS,
     T_SINGLE_SECTOR,
     T_QUEUE_LOAD,
+    T_SATURATION,
     T_UNKNOWN
   } test_t;
 
@@ -27,6 +28,140 @@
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
@@ -637,15 +772,32 @@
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
   // Write queues under their worst traffic
   int load_cycles = 0;
   int reversed_boundaries = 0;
@@ -744,6 +896,7 @@
       "apb_regs":      return T_APB_REGS;
       "single_sector": return T_SINGLE_SECTOR;
       "queue_load":    return T_QUEUE_LOAD;
+      "saturation":    return T_SATURATION;
       default:         return T_UNKNOWN;
     endcase
   endfunction
@@ -764,6 +917,7 @@
   initial begin wait (test_started); if (test_id == T_APB_REGS) begin test_apb_regs(); test_finished = 1'b1; end end
   initial begin wait (test_started); if (test_id == T_SINGLE_SECTOR) begin test_single_sector(); test_finished = 1'b1; end end
   initial begin wait (test_started); if (test_id == T_QUEUE_LOAD) begin test_queue_load(); test_finished = 1'b1; end end
+  initial begin wait (test_started); if (test_id == T_SATURATION) begin test_saturation(); test_finished = 1'b1; end end
 
   task automatic run_test();
     test_id = test_from_name(test_name);
