--- a/tb/vfb_tb_model.sv
+++ b/tb/vfb_tb_model.sv
@@ -171,7 +171,7 @@
         index = h;
       end
     end
-    return {5'd0, 3'(index), 8'(best)};
+    return {4'd0, best == 255, 3'(index), 8'(best)};
   endfunction
 
   function automatic config_t zero_set();
--- a/tb/vfb_tb.sv
+++ b/tb/vfb_tb.sv
@@ -1,5 +1,10 @@
 `timescale 1ns/1ps
 
+// The case files are read from the folder in which the run starts, unless the build names another.
+`ifndef VFB_TB_CASES
+`define VFB_TB_CASES "tests/cases"
+`endif
+
 module vfb_tb;
   import vfb_tb_model::*;
 
@@ -352,7 +357,9 @@
   bit beat_processed;
 
   // Golden expectations
-  logic [79:0] golden_expect[8192];
+  localparam int GOLDEN_SCENARIOS = 3;
+  logic [79:0] golden_expect[GOLDEN_SCENARIOS * 4096];
+  longint detections_flagged;
 
   // PRIOR LOADER MODEL
   localparam int R_IDLE = 0;
@@ -824,6 +831,7 @@
       return;
     end
     if (core_reset_acted) check_known();
+    if (core_reset_acted) check_detection();
     if (!checks_on || wild_inputs) return;
 
     check_records();
@@ -850,6 +858,15 @@
       fail($sformatf("unknown prior_restart_line %h", prior_restart_line));
   endfunction
 
+  // Every detection against its own record, in all 16 bits, also where the record's value is
+  // not predicted (wild inputs, a train cut by a prior error)
+  function automatic void check_detection();
+    if (scan_mode || scan_en || det_tvalid !== 1'b1) return;
+    if (det_tdata !== detection(rec_tdata))
+      fail($sformatf("detection %h for record %h, expected %h", det_tdata, rec_tdata, detection(rec_tdata)));
+    if (det_tdata[11] === 1'b1) detections_flagged++;
+  endfunction
+
   function automatic void check_ring_known();
     if (scan_mode || scan_en) return;
     if ($isunknown({ring_out_start, ring_out_data}))
@@ -975,7 +992,7 @@
       if (sweep.golden >= 0) begin
         if ({det_tdata, rec_tdata} !== golden_expect[sweep.golden * 1024 + item.range_cell])
           fail($sformatf("golden case %s sweep %0d cell %0d: got %h expected %h",
-                         (sweep.golden < 4) ? "A" : "B", sweep.golden % 4, item.range_cell,
+                         golden_name(sweep.golden / 4), sweep.golden % 4, item.range_cell,
                          {det_tdata, rec_tdata}, golden_expect[sweep.golden * 1024 + item.range_cell]));
       end
     end
@@ -1960,6 +1977,7 @@
     else $display("FIGURE latency_cycles 0");
     note($sformatf("%0d records checked (%0d by value), %0d trains, %0d sweeps completed, %0d beats discarded",
                    records_checked, records_value_checked, trains_started, sweeps_completed, beats_discarded));
+    note($sformatf("%0d detections with the saturation flag", detections_flagged));
     note($sformatf("ring: %0d acknowledged, %0d refused, %0d lost; %0d commits copied",
                    ring_acks, ring_refusals, ring_lost, commits_taken));
     if (latency_worst > LATENCY_BOUND) count_error($sformatf("latency %0d exceeds %0d cycles", latency_worst, LATENCY_BOUND));
@@ -1991,9 +2009,17 @@
     else $display("FIGURE cells_per_kcycle %0d", (measure_beats * 1000) / (measure_last_cycle - measure_first_cycle + 1));
   endtask
 
+  function automatic string golden_name(int scenario);
+    return (scenario == 0) ? "A" : (scenario == 1) ? "B" : "C";
+  endfunction
+
+  function automatic int golden_first(int scenario);
+    return (scenario == 0) ? 1022 : (scenario == 1) ? 254 : 510;
+  endfunction
+
   task automatic load_golden(string name, int base);
     logic [79:0] part[4096];
-    $readmemh({"tests/cases/golden_", name, ".exp.hex"}, part);
+    $readmemh({`VFB_TB_CASES, "/golden_", name, ".exp.hex"}, part);
     for (int k = 0; k < 4096; k++) golden_expect[base + k] = part[k];
   endtask
 
@@ -2001,7 +2027,7 @@
     logic [11:0] words[17];
     config_t set;
     for (int k = 0; k < 17; k++) words[k] = 'x;
-    $readmemh({"tests/cases/golden_", name, ".cfg.hex"}, words);
+    $readmemh({`VFB_TB_CASES, "/golden_", name, ".cfg.hex"}, words);
     for (int h = 0; h < 8; h++) begin
       set.east[h] = sign12(int'(words[h]));
       set.north[h] = sign12(int'(words[8 + h]));
@@ -2011,41 +2037,64 @@
   endfunction
 
   // The bench's model against the reference model's golden records
-  task automatic check_model_against_golden(config_t set_a, config_t set_b);
+  task automatic check_model_against_golden(config_t sets[GOLDEN_SCENARIOS]);
     int mismatches;
+    int maxima[3];
     logic [31:0] table_words[512];
     mismatches = 0;
-    $readmemh("tests/cases/sincos.hex", table_words);
+    $readmemh({`VFB_TB_CASES, "/sincos.hex"}, table_words);
     for (int i = 0; i < 256; i++) if (table_words[i] !== sincos[i]) mismatches++;
-    $readmemh("tests/cases/recip.hex", table_words);
+    $readmemh({`VFB_TB_CASES, "/recip.hex"}, table_words);
     for (int k = 0; k < 512; k++) if (table_words[k] !== recip[k]) mismatches++;
-    if (mismatches != 0) fail($sformatf("%0d table entries differ from tests/cases", mismatches));
+    if (mismatches != 0) fail($sformatf("%0d table entries differ from the case files", mismatches));
     mismatches = 0;
-    for (int s = 0; s < 8; s++) begin
+    for (int s = 0; s < 4 * GOLDEN_SCENARIOS; s++) begin
       for (int r = 0; r < 1024; r++) begin
         int azimuth;
         logic [63:0] word;
-        azimuth = ((s < 4) ? 1022 + s : 254 + s - 4) & 1023;
-        word = record(azimuth, r, video_value(azimuth, r), (s < 4) ? set_a : set_b);
+        azimuth = (golden_first(s / 4) + s % 4) & 1023;
+        word = record(azimuth, r, video_value(azimuth, r), sets[s / 4]);
         if ({detection(word), word} !== golden_expect[s * 1024 + r]) mismatches++;
       end
     end
-    if (mismatches != 0) fail($sformatf("bench model differs from the golden records in %0d of 8192 cells", mismatches));
-    else note("bench model matches all 8192 golden records");
+    if (mismatches != 0)
+      fail($sformatf("bench model differs from the golden records in %0d of %0d cells", mismatches, 4096 * GOLDEN_SCENARIOS));
+    else note($sformatf("bench model matches all %0d golden records", 4096 * GOLDEN_SCENARIOS));
+
+    // Scenario C must hold saturated, nearly saturated and empty maxima
+    maxima = '{0, 0, 0};
+    for (int k = 8192; k < 12288; k++) begin
+      case (golden_expect[k][71:64])
+        8'd255: maxima[0]++;
+        8'd254: maxima[1]++;
+        8'd0: maxima[2]++;
+        default: ;
+      endcase
+    end
+    note($sformatf("golden case C: %0d maxima of 255, %0d of 254, %0d of 0", maxima[0], maxima[1], maxima[2]));
+    if (maxima[0] == 0 || maxima[1] == 0 || maxima[2] == 0) fail("golden case C lacks a maximum of 255, 254 or 0");
   endtask
 
   task automatic test_golden();
+    config_t sets[GOLDEN_SCENARIOS];
     config_t set_a;
     config_t set_b;
+    config_t set_c;
+    longint flagged_before;
     vfb_tb_model::prior_offset = 0;
     vfb_tb_model::video_offset = 0;
     load_golden("a", 0);
     load_golden("b", 4096);
+    load_golden("c", 8192);
     set_a = load_golden_set("a");
     set_b = load_golden_set("b");
-    check_model_against_golden(set_a, set_b);
+    set_c = load_golden_set("c");
+    sets = '{set_a, set_b, set_c};
+    check_model_against_golden(sets);
     need_azimuths(1022, 4);
     need_azimuths(254, 4);
+    need_azimuths(510, 4);
+    flagged_before = detections_flagged;
     bring_up();
     configure(set_a);
     wait_cycles(20);
@@ -2061,10 +2110,18 @@
     wait_sweeps(1);
     golden_next = 4;
     for (int k = 0; k < 4; k++) push_sweep(254 + k, 1023, 1024);
+    wait_sweeps(3);
+    wait_cell(100);
+    configure(set_c);
+    push_sweep(700, 1023, 1024);
+    wait_sweeps(1);
+    golden_next = 8;
+    for (int k = 0; k < 4; k++) push_sweep(510 + k, 1023, 1024);
     wait_video_drained();
-    if (sweeps_completed != 8) fail($sformatf("%0d of 8 golden sweeps completed", sweeps_completed));
+    if (sweeps_completed != 12) fail($sformatf("%0d of 12 golden sweeps completed", sweeps_completed));
     foreach (sweeps[k]) if (sweeps[k].golden >= 0 && sweeps[k].records != 1024)
       fail($sformatf("golden sweep %0d gave %0d records", sweeps[k].golden, sweeps[k].records));
+    if (detections_flagged == flagged_before) fail("no detection of the golden trains had the saturation flag");
   endtask
 
   // Commits and identical table writes from the ring while traffic runs
@@ -3127,6 +3184,7 @@
     expect_q.delete();
     records_checked = 0;
     records_value_checked = 0;
+    detections_flagged = 0;
     latency_seen = -1;
     latency_worst = 0;
     last_accept_cycle = 0;
