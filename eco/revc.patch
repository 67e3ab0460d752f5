--- a/rtl/ssm_lane.sv
+++ b/rtl/ssm_lane.sv
@@ -205,6 +205,7 @@
   logic [13:0]                         p3_phi0;
   logic [SUPERLAYERS-1:0][PHI_BITS-1:0] p3_shift;
   logic                                p3_table_error;
+  logic                                p3_corrected;
 
   ssm_secded_decode u_crv_decode (
     .codeword     (crv_word),
@@ -236,6 +237,7 @@
     p3_phi0 <= p2_phi0;
     p3_shift <= crv_decoded[SUPERLAYERS*PHI_BITS-1:0];
     p3_table_error <= crv_double;
+    p3_corrected <= crv_single;
   end
 
   // P4 PHI PREDICTION
@@ -244,6 +246,7 @@
   logic [SUPERLAYERS-1:0][5:0]  phi_fraction;
   logic [3:0]                   p4_id;
   logic                         p4_table_error;
+  logic                         p4_corrected;
 
   for (genvar s = 0; s < SUPERLAYERS; s++) begin : g_phi
     ssm_phi_predictor #(
@@ -275,6 +278,7 @@
     p4_tag <= p3_tag;
     p4_id <= p3_id;
     p4_table_error <= p3_table_error;
+    p4_corrected <= p3_corrected;
     p4_index <= phi_index;
     p4_frac <= phi_fraction;
   end
@@ -286,10 +290,12 @@
   logic [3:0] p5_tag;
   logic [3:0] p5_id;
   logic       p5_table_error;
+  logic       p5_corrected;
   logic       p6_valid;
   logic [3:0] p6_tag;
   logic [3:0] p6_id;
   logic       p6_table_error;
+  logic       p6_corrected;
 
   ssm_clock_gate u_gate_p5 (
     .clk       (clk),
@@ -319,12 +325,14 @@
     p5_tag <= p4_tag;
     p5_id <= p4_id;
     p5_table_error <= p4_table_error;
+    p5_corrected <= p4_corrected;
   end
 
   always_ff @(posedge clk_p6) begin
     p6_tag <= p5_tag;
     p6_id <= p5_id;
     p6_table_error <= p5_table_error;
+    p6_corrected <= p5_corrected;
   end
 
   // P7 GEOMETRY ADDRESS
@@ -336,6 +344,7 @@
   logic [3:0]                    p7_tag;
   logic [3:0]                    p7_id;
   logic                          p7_table_error;
+  logic                          p7_corrected;
   logic                          p7_frame_error;
   logic [SUPERLAYERS-1:0]        p7_found;
   logic [SUPERLAYERS-1:0][10:0]  p7_residual;
@@ -361,6 +370,7 @@
     p7_tag <= p6_tag;
     p7_id <= p6_id;
     p7_table_error <= p6_table_error;
+    p7_corrected <= p6_corrected;
     p7_frame_error <= p6_frame_error;
     p7_found <= geo_track_read;
     p7_residual <= p6_residual;
@@ -480,6 +490,7 @@
   logic [3:0]                    p8_tag;
   logic [3:0]                    p8_id;
   logic                          p8_table_error;
+  logic                          p8_corrected;
   logic                          p8_frame_error;
   logic [SUPERLAYERS-1:0]        p8_found;
   logic [SUPERLAYERS-1:0][10:0]  p8_residual;
@@ -503,6 +514,7 @@
     p8_tag <= p7_tag;
     p8_id <= p7_id;
     p8_table_error <= p7_table_error;
+    p8_corrected <= p7_corrected;
     p8_frame_error <= p7_frame_error;
     p8_found <= p7_found;
     p8_residual <= p7_residual;
@@ -511,10 +523,12 @@
   // P9 GEOMETRY DECODE AND RESIDUAL
   logic                                   clk_p9;
   logic [SUPERLAYERS-1:0]                 geo_bad;
+  logic [SUPERLAYERS-1:0]                 geo_fixed;
   logic                                   p9_valid;
   logic [3:0]                             p9_tag;
   logic [3:0]                             p9_id;
   logic                                   p9_table_error;
+  logic                                   p9_corrected;
   logic                                   p9_frame_error;
   logic [SUPERLAYERS-1:0]                 p9_found;
   logic [SUPERLAYERS-1:0][13:0]           p9_rc;
@@ -523,6 +537,7 @@
   logic [SUPERLAYERS-1:0][SCALE_BITS-1:0] scale;
 
   assign geo_bad = p8_found & geo_double;
+  assign geo_fixed = p8_found & geo_single;
 
   for (genvar s = 0; s < SUPERLAYERS; s++) begin : g_rc
     logic [10:0]            residual;
@@ -553,6 +568,7 @@
     p9_tag <= p8_tag;
     p9_id <= p8_id;
     p9_table_error <= p8_table_error | (|geo_bad);
+    p9_corrected <= p8_corrected | (|geo_fixed);
     p9_frame_error <= p8_frame_error;
     p9_found <= p8_found & ~geo_bad;
     p9_rc <= rc;
@@ -566,12 +582,14 @@
   logic [3:0]                         p10_tag;
   logic [3:0]                         p10_id;
   logic                               p10_table_error;
+  logic                               p10_corrected;
   logic                               p10_frame_error;
   logic [SUPERLAYERS-1:0]             p10_found;
   logic                               p11_valid;
   logic [3:0]                         p11_tag;
   logic [3:0]                         p11_id;
   logic                               p11_table_error;
+  logic                               p11_corrected;
   logic                               p11_frame_error;
   logic [SUPERLAYERS-1:0]             p11_found;
   logic [SUPERLAYERS-1:0][Z_BITS-1:0] p11_z;
@@ -614,6 +632,7 @@
     p10_tag <= p9_tag;
     p10_id <= p9_id;
     p10_table_error <= p9_table_error;
+    p10_corrected <= p9_corrected;
     p10_frame_error <= p9_frame_error;
     p10_found <= p9_found;
   end
@@ -622,6 +641,7 @@
     p11_tag <= p10_tag;
     p11_id <= p10_id;
     p11_table_error <= p10_table_error;
+    p11_corrected <= p10_corrected;
     p11_frame_error <= p10_frame_error;
     p11_found <= p10_found;
   end
@@ -640,7 +660,7 @@
     assign result_superlayer[s] = {p11_found[s], p11_z[s] & {Z_BITS{p11_found[s]}}};
   end
 
-  assign result = {1'b0, p11_table_error, p11_frame_error, p11_tag, p11_id, 1'b0,
+  assign result = {1'b0, p11_table_error, p11_frame_error, p11_tag, p11_id, p11_corrected,
                    result_superlayer[3], result_superlayer[2], result_superlayer[1],
                    result_superlayer[0]};
 
--- a/model/ssm_model.sv
+++ b/model/ssm_model.sv
@@ -432,21 +432,23 @@
       return (phi * SIZE[s]) >>> 8;
     endfunction
 
-    function bit [55:0] run_track(int lane, bit [31:0] word);
+    function expected_word run_track(int lane, bit [31:0] word);
       bit [3:0] tag = word[30:27];
       bit [3:0] id = word[26:23];
       bit [7:0] curvature = word[22:15];
       bit [13:0] phi0 = word[13:0];
-      bit frame_error, table_error;
+      bit frame_error, table_error, corrected;
       bit [3:0] found = '0;
       bit [9:0] z [SUPERLAYERS];
       bit [63:0] shifts;
       int m = lane * 5;
+      expected_word e = idle_word();
 
       for (int s = 0; s < SUPERLAYERS; s++) z[s] = '0;
       frame_error = !in_step || !read_valid || tag != read_tag;
       if (frame_error) count(FRAME_ERRORS);
       table_error = table_double(m, curvature);
+      corrected = classify(m, curvature) == 2;
       shifts = track_read(m, curvature);
 
       if (!frame_error && !table_error)
@@ -471,6 +473,7 @@
           end
           if (best >= 0) begin
             int g = m + 1 + s;
+            if (classify(g, position) == 2) corrected = 1;
             if (table_double(g, position)) begin
               void'(track_read(g, position));
               table_error = 1;
@@ -488,8 +491,19 @@
           end
         end
 
-      return {1'b0, table_error, frame_error, tag, id, 1'b0,
-              found[3], z[3], found[2], z[2], found[1], z[1], found[0], z[0]};
+      e.valid = 1;
+      e.data = {1'b0, table_error, frame_error, tag, id, corrected,
+                found[3], z[3], found[2], z[2], found[1], z[1], found[0], z[0]};
+
+      // A write-back or the scrubber may have cleaned a word before this read,
+      // at a clock that the model does not follow, so a clear flag is accepted
+      // as well. The bench pins the flag where its stimulus rules that out.
+      if (corrected) begin
+        e.either = 1;
+        e.other = e.data;
+        e.other[44] = 0;
+      end
+      return e;
     endfunction
 
     // CONFIGURATION
@@ -638,13 +652,6 @@
       line_valid[lane][now % 16] = 1;
     endfunction
 
-    function void place_result(int lane, bit [55:0] data);
-      expected_word e = idle_word();
-      e.valid = 1;
-      e.data = data;
-      place(lane, e);
-    endfunction
-
     // SETTLING AFTER IDLE STRETCHES
     // A macro with more than two upsets can drop requests on a full queue, so
     // only the scrubber is trusted to clean it.
@@ -738,10 +745,10 @@
         run_hits(in.segment);
         if (in.valid[1]) begin
           if (in.data[1][31]) count(PROTOCOL_ERRORS);
-          else place_result(1, run_track(1, in.data[1]));
+          else place(1, run_track(1, in.data[1]));
         end
         if (in.valid[0]) begin
-          if (!in.data[0][31]) place_result(0, run_track(0, in.data[0]));
+          if (!in.data[0][31]) place(0, run_track(0, in.data[0]));
           else if (in.valid[1]) begin
             count(PROTOCOL_ERRORS);
             data_words = 0;
--- a/tb/ssm_tb.sv
+++ b/tb/ssm_tb.sv
@@ -118,6 +118,29 @@
       note_results();
     end
 
+  // CORRECTED FLAG CHECKS
+  typedef struct {
+    int due;                                  // cycle in which the word leaves
+    int lane;
+    bit value;
+    string text;
+  } flag_check;
+
+  flag_check flag_checks [$];
+
+  always @(negedge clk)
+    while (flag_checks.size() > 0 && flag_checks[0].due <= cycle) begin
+      flag_check check;
+      logic valid;
+      logic [55:0] data;
+      check = flag_checks.pop_front();
+      valid = check.lane == 0 ? res0_valid : res1_valid;
+      data = check.lane == 0 ? res0_data : res1_data;
+      if (check.due != cycle || valid !== 1'b1 || data[44] !== check.value)
+        fail($sformatf("res%0d bit 44 expected %0b actual valid=%0b data=%014h: %s",
+                       check.lane, check.value, valid, data, check.text));
+    end
+
   // LATENCY AND FRAME CLEAR FIGURES
   bit measuring = 0;
   int sampled_at [2][$];
@@ -296,6 +319,26 @@
     return expected(lane) >> 53;
   endfunction
 
+  // Pins bit 44 of the word placed in this clock once the model agrees that
+  // the stimulus gives that flag. The model alone also accepts a clear flag
+  // for an upset that an earlier write-back or scrub may have removed.
+  task automatic expect_flag(int lane, bit value, string text);
+    flag_check check;
+    expected_word e = model.placed(lane);
+    require(e.valid && e.data[44] == value, {"corrected flag case: ", text});
+    check.due = cycle + LATENCY;
+    check.lane = lane;
+    check.value = value;
+    check.text = text;
+    flag_checks.push_back(check);
+  endtask
+
+  // Whether the window of superlayer s holds the position
+  function automatic bit in_window(int lane, int curvature, bit [13:0] phi0, int s, int position);
+    int slot = ssm_model::modulo(position - index_of(lane, curvature, phi0, s) + WINDOW / 2, SIZE[s]);
+    return slot < WINDOW;
+  endfunction
+
   function automatic bit [3:0] found_of(bit [55:0] data);
     return {data[43], data[32], data[21], data[10]};
   endfunction
@@ -712,9 +755,11 @@
     step();
     require(table_flag(1) && found_of(expected(1)) == 0, "double curvature error flagged");
     require(!table_flag(0) && found_of(expected(0)) == 4'hf, "lane 0 copy unaffected");
+    expect_flag(1, 0, "curvature double error");
     shoot_tagged(1, frame_tag, 11, phi0);
     step();
     require(table_flag(1) && frame_flag(1), "frame error with table error");
+    expect_flag(1, 0, "frame error over a curvature double error");
     idle(STATUS_DELAY);
     require_counter(UNCORRECTABLE, 2, COUNTER_MAX, "two uncorrectable reads");
     status_read(0, FRAME_ERRORS);
@@ -738,6 +783,7 @@
     step();
     require(found_of(expected(1)) == 4'b1011 && table_flag(1) && z_of(expected(1), 2) == 0,
             "double geometry error clears one superlayer");
+    expect_flag(1, 0, "geometry double error");
     idle(WRITEBACK_IDLE + 4);
     read_word(0, 2, 90, 0);
     read_word(1, 3, 91, 0);
@@ -834,6 +880,7 @@
     status_clear(7);
     idle(STATUS_DELAY);
     write_back_after_reset();
+    corrected_flags();
     status_clear(7);
     idle(STATUS_DELAY);
     status_all(0);
@@ -861,11 +908,13 @@
     send_data({7'b0, value}, 4);
     shoot(0, 240, 14'(random32()));
     step();
+    expect_flag(0, 1, "curvature upset whose write-back a write cancels");
     step();
     send_config(command_word(3'd0, 3'd0, 0, 0, 8'd240));
     send_data(codeword(5, value), 4);
     shoot(1, 241, 14'(random32()));
     step();
+    expect_flag(1, 1, "curvature upset whose write-back a raw write cancels");
     send_config(command_word(3'd1, 3'd0, 1, 0, 8'd241));
     idle(WRITEBACK_IDLE);
     read_word(0, 0, 240, 0);
@@ -893,6 +942,7 @@
     shoot(1, 25, phi0);
     step();
     require(found_of(expected(1)) == 4'b0100 && !frame_flag(1), "geometry word 200 read by the track");
+    expect_flag(1, 1, "geometry upset whose write-back a write cancels");
     step();
     send_config(command_word(3'd0, 3'd3, 0, 0, 8'd200));
     idle(WRITEBACK_IDLE);
@@ -914,6 +964,8 @@
       require(i < 3 || model.clean(0, address), "filler words clean");
       shoot(0, 8'(address), 14'(random32()));
       step();
+      if (i < 3) expect_flag(0, 1, i < 2 ? "upset queued for write-back" : "upset dropped on a full queue");
+      else if (i == 3) expect_flag(0, 0, "clean word behind three upsets");
     end
     idle(STATUS_DELAY);
     expect_counter(DROPPED_WRITES, 1, 1, "third upset dropped on the full queue");
@@ -937,10 +989,11 @@
       raw_curvature(1, a, flipped_at(model.stored(5, a), 8 + 16 * below(4) + below(8)));
     end
     for (int i = 0; i < 12; i++) begin
-      int address = i < 2 ? 234 + i : 170 + i;
-      require(i < 2 || model.clean(5, address), "filler words clean");
+      int address = i < 3 ? 234 + i % 2 : 170 + i;
+      require(i < 3 || model.clean(5, address), "filler words clean");
       shoot(1, 8'(address), 14'(random32()));
       step();
+      if (i < 3) expect_flag(1, 1, i < 2 ? "upset queued for write-back" : "upset already queued");
     end
     idle(STATUS_DELAY);
     expect_counter(CORRECTED, 2, 2, "both upsets queued and counted");
@@ -968,6 +1021,7 @@
       send_config(data_word(word[63:48]));
       shoot(0, 8'(address), 14'(random32()));
       step();
+      expect_flag(0, 1, "upset written back before the next one lands");
       send_config(data_word(word[47:32]));
       send_config(data_word(word[31:16]));
       send_config(data_word(word[15:0]));
@@ -975,6 +1029,7 @@
       if (late) step();
       shoot(0, 8'(address), 14'(random32()));
       step();
+      expect_flag(0, 1, late ? "upset read five clocks after a write-back" : "upset read within four clocks of a write-back");
       idle(STATUS_DELAY);
       if (late) expect_counter(CORRECTED, 2, 2, "request five clocks after a write-back counted");
       else expect_counter(CORRECTED, 1, 1, "request four clocks after a write-back not counted");
@@ -985,6 +1040,203 @@
     idle(SCRUB_MARGIN);
   endtask
 
+  // CORRECTED FLAG
+  // Each part starts from reset, so every scrubber stands below the upsets
+  // planted here until the tracks have read them.
+  task automatic corrected_flags();
+    int spot [2][4];
+    int code [2];
+    int position [4];
+    bit [13:0] phi0;
+
+    // geometry upsets of found superlayers, both lanes in one clock
+    // Frame k holds the hits of superlayer k alone, and the tracks of frame
+    // k + 1 find them. The spots of the two lanes lie 20 positions apart.
+    pulse_reset(1);
+    idle(1);
+    for (int l = 0; l < 2; l++) begin
+      code[l] = 150 + l;
+      require(model.clean(l * 5, code[l]), "curvature words 150 and 151 clean");
+      for (int s = 0; s < 4; s++) begin
+        int m = l * 5 + 1 + s;
+        spot[l][s] = SIZE[s] - 40 + 20 * l + below(8);
+        require(model.may_plant_single(m, spot[l][s]), "geometry spots free");
+        raw_geometry(l, s, spot[l][s], flipped(m, model.stored(m, spot[l][s]), 1));
+      end
+    end
+    wait_phase(0);
+    for (int k = 0; k < 5; k++)
+      repeat (16) begin
+        if (phase == 2 && k < 4)
+          for (int l = 0; l < 2; l++) plant(k, spot[l][k]);
+        if (phase == 3 && k > 0) begin
+          for (int l = 0; l < 2; l++) shoot(l, 8'(code[l]), aim(l, code[l], k - 1, spot[l][k - 1]));
+          step();
+          for (int l = 0; l < 2; l++) begin
+            require(found_of(expected(l)) == 4'(1 << (k - 1)), "one superlayer found");
+            expect_flag(l, 1, $sformatf("geometry upset in superlayer %0d", k - 1));
+          end
+        end else if (phase == 4 && k > 0) begin
+          // track with no hit right behind, aimed half a chamber away
+          for (int l = 0; l < 2; l++)
+            shoot(l, 8'(code[l]), aim(l, code[l], k - 1, (spot[l][k - 1] + SIZE[k - 1] / 2) % SIZE[k - 1]));
+          step();
+          for (int l = 0; l < 2; l++) begin
+            require(found_of(expected(l)) == 0, "no hit for the track behind");
+            expect_flag(l, 0, "no hit right behind a geometry upset");
+          end
+        end else if (phase == 6 && k == 1) begin
+          // upset in superlayer 1 at the predicted position, hits in superlayer 0 only
+          for (int l = 0; l < 2; l++) begin
+            int c = 152;
+            while (!model.clean(l * 5, c) || in_window(l, c, aim(l, c, 1, spot[l][1]), 0, spot[0][0]) ||
+                   in_window(l, c, aim(l, c, 1, spot[l][1]), 0, spot[1][0]))
+              c++;
+            shoot(l, 8'(c), aim(l, c, 1, spot[l][1]));
+          end
+          step();
+          for (int l = 0; l < 2; l++) begin
+            require(found_of(expected(l)) == 0 && !model.clean(l * 5 + 2, spot[l][1]),
+                    "upset of a superlayer with no hit");
+            expect_flag(l, 0, "upset in a superlayer with no hit");
+          end
+        end else step();
+      end
+    idle(WRITEBACK_IDLE);
+    for (int l = 0; l < 2; l++)
+      for (int s = 0; s < 4; s++) require(model.clean(l * 5 + 1 + s, spot[l][s]), "geometry spots written back");
+
+    // curvature double error over geometry upsets, lane 1
+    pulse_reset(1);
+    idle(1);
+    require(model.clean(5, 155) && model.stored(0, 155) == model.stored(5, 155), "curvature word 155 clean");
+    phi0 = 14'(random32());
+    for (int s = 0; s < 4; s++) begin
+      position[s] = index_of(1, 155, phi0, s);
+      require(model.may_plant_single(6 + s, position[s]) && model.clean(1 + s, position[s]),
+              "geometry words under the track free");
+      raw_geometry(1, s, position[s], flipped(6 + s, model.stored(6 + s, position[s]), 1));
+    end
+    raw_curvature(1, 155, flipped(5, model.stored(5, 155), 2));
+    wait_phase(0);
+    step();
+    wait_phase(4);
+    for (int s = 0; s < 4; s++) plant(s, position[s]);
+    wait_phase(2);
+    shoot(0, 155, phi0);
+    shoot(1, 155, phi0);
+    step();
+    require(found_of(expected(0)) == 4'hf && !frame_flag(0), "lane 0 copy finds every superlayer");
+    require(table_flag(1) && found_of(expected(1)) == 0, "double error in lane 1");
+    expect_flag(0, 0, "clean words in lane 0");
+    expect_flag(1, 0, "curvature double error over geometry upsets");
+    idle(LATENCY);
+    write_curvature(155, curvature_data());
+    for (int s = 0; s < 4; s++) write_geometry(s, position[s], geometry_data());
+
+    // The next part's reset would cut geometry writes still on their way to
+    // the banks, and leave upsets behind for the scrub count at the end.
+    idle(LATENCY);
+
+    // geometry double error beside an upset, curvature in lane 0 and geometry in lane 1
+    pulse_reset(1);
+    idle(1);
+    require(model.clean(0, 156) && model.stored(0, 156) == model.stored(5, 156), "curvature word 156 clean");
+    phi0 = aim(0, 156, 0, SIZE[0] - 24 + below(8));
+    for (int s = 0; s < 4; s++) begin
+      position[s] = index_of(0, 156, phi0, s);
+      require(model.clean(1 + s, position[s]) && model.clean(6 + s, position[s]), "geometry words under the track clean");
+    end
+    require(model.may_plant_single(0, 156) && model.may_plant_single(6, position[0]), "upset words free");
+    raw_curvature(0, 156, flipped(0, model.stored(0, 156), 1));
+    raw_geometry(1, 0, position[0], flipped(6, model.stored(6, position[0]), 1));
+    for (int l = 0; l < 2; l++) raw_geometry(l, 3, position[3], flipped(l * 5 + 4, model.stored(l * 5 + 4, position[3]), 2));
+    wait_phase(0);
+    step();
+    wait_phase(4);
+    for (int s = 0; s < 4; s++) plant(s, position[s]);
+    wait_phase(2);
+    shoot(0, 156, phi0);
+    shoot(1, 156, phi0);
+    step();
+    for (int l = 0; l < 2; l++) begin
+      require(table_flag(l) && found_of(expected(l)) == 4'b0111, "double error in superlayer 3");
+      expect_flag(l, 1, l == 0 ? "curvature upset beside a geometry double error" : "geometry upset beside a geometry double error");
+    end
+    idle(WRITEBACK_IDLE);
+    require(model.clean(0, 156) && model.clean(6, position[0]), "upsets written back");
+    write_geometry(3, position[3], geometry_data());
+    idle(LATENCY);
+
+    // frame error over a curvature upset, replies beside flagged results
+    pulse_reset(1);
+    idle(1);
+    for (int l = 0; l < 2; l++) begin
+      require(model.may_plant_single(l * 5, 250 + l) && model.clean(l * 5, 152), "curvature words free");
+      raw_curvature(l, 250 + l, flipped(l * 5, model.stored(l * 5, 250 + l), 1));
+    end
+    wait_phase(0);
+    step();
+    wait_phase(4);
+    for (int l = 0; l < 2; l++) begin
+      shoot_tagged(l, frame_tag + 4'd5, 8'(250 + l), 14'(random32()));
+      step();
+      require(frame_flag(l), "tag mismatch");
+      expect_flag(l, 1, "frame error over a curvature upset");
+      read_word(l, 0, below(128), 0);
+      expect_flag(l, 0, "reply with address bit 7 clear after a flagged result");
+      read_word(l, 0, 128 + below(128), 1);
+      expect_flag(l, 1, "reply with address bit 7 set");
+      shoot(l, 152, 14'(random32()));
+      step();
+      expect_flag(l, 0, "clean result after a reply");
+    end
+    idle(WRITEBACK_IDLE);
+    for (int l = 0; l < 2; l++) require(model.clean(l * 5, 250 + l), "curvature upsets written back");
+    idle(SCRUB_MARGIN);
+
+    // scrubbed upsets beside tracks with no hit
+    // Each geometry bank of both lanes gets two upsets half a bank apart, and
+    // tracks that find no hit then fill both lanes for a whole scrub pass.
+    // Planting takes fewer clocks than the gap, so the scrubber can reach at
+    // most one upset of a bank before the tracks run, and reads the other in
+    // the midst of them.
+    for (int m = 0; m < MACROS; m++) require(model.singles_in(m) == 0, "no upset left");
+    status_clear(7);
+    idle(STATUS_DELAY);
+    for (int l = 0; l < 2; l++)
+      for (int s = 0; s < 4; s++) begin
+        int m = l * 5 + 1 + s;
+        int first = below(SIZE[s]);
+        int tries = 0;
+        while (tries < SIZE[s] &&
+               !(model.may_plant_single(m, first) && model.may_plant_single(m, (first + SIZE[s] / 2) % SIZE[s]))) begin
+          first = (first + 1) % SIZE[s];
+          tries++;
+        end
+        require(tries < SIZE[s], "geometry words half a bank apart free");
+        for (int i = 0; i < 2; i++) begin
+          int address = (first + i * SIZE[s] / 2) % SIZE[s];
+          raw_geometry(l, s, address, flipped(m, model.stored(m, address), 1));
+        end
+      end
+    repeat (SIZE[3] + 2 * LATENCY) begin
+      for (int l = 0; l < 2; l++) begin
+        int c = below(256);
+        while (!model.clean(l * 5, c)) c = (c + 1) % 256;
+        shoot(l, 8'(c), 14'(random32()));
+      end
+      step();
+      for (int l = 0; l < 2; l++) begin
+        require(found_of(expected(l)) == 0 && !frame_flag(l) && !table_flag(l), "track with no hit");
+        expect_flag(l, 0, "no hit while the scrubber reads upsets");
+      end
+    end
+    idle(WRITEBACK_IDLE);
+    expect_counter(CORRECTED, 16, 16, "scrubber finds every upset once");
+    idle(SCRUB_MARGIN);
+  endtask
+
   // FRAMES
   task automatic run_frames();
     bit [13:0] first_phi, second_phi, phi0;
@@ -1176,6 +1428,45 @@
     require(model.in_step && model.read_valid, "frames resume after reset");
     status_all(1);
 
+    // corrected flags around a reset
+    // The upsets read before the reset are read again in flight when it acts,
+    // so only the upsets planted for the later reads are pinned after it.
+    pulse_reset(1);
+    idle(1);
+    for (int l = 0; l < 2; l++)
+      for (int a = 244; a < 247; a += 2) begin
+        require(model.may_plant_single(l * 5, a + l), "curvature words 244 to 247 free");
+        raw_curvature(l, a + l, flipped(l * 5, model.stored(l * 5, a + l), 1));
+      end
+    shoot(0, 244, 14'(random32()));
+    shoot(1, 245, 14'(random32()));
+    step();
+    for (int l = 0; l < 2; l++) expect_flag(l, 1, "upset read ahead of a reset");
+    repeat (13) begin
+      shoot(0, 8'(below(16)), 14'(random32()));
+      shoot(1, 8'(below(16)), 14'(random32()));
+      step();
+    end
+    shoot(0, 244, 14'(random32()));
+    shoot(1, 245, 14'(random32()));
+    step();
+    traffic(1);
+    pulse_reset(2);
+    step();
+    shoot(0, 8'(below(16)), 14'(random32()));
+    shoot(1, 8'(below(16)), 14'(random32()));
+    step();
+    for (int l = 0; l < 2; l++) expect_flag(l, 0, "first clean result after a reset");
+    shoot(0, 246, 14'(random32()));
+    shoot(1, 247, 14'(random32()));
+    step();
+    for (int l = 0; l < 2; l++) expect_flag(l, 1, "upset read after a reset");
+    traffic(20);
+    write_curvature(244, curvature_data());
+    write_curvature(245, curvature_data());
+    idle(WRITEBACK_IDLE);
+    require(model.clean(0, 246) && model.clean(5, 247), "upsets read after the reset written back");
+
     // reset in mid-packet
     value = curvature_data();
     send_data({7'b0, value}, 2);
