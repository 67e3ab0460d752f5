--- a/rtl/ssm_config.sv
+++ b/rtl/ssm_config.sv
@@ -110,7 +110,7 @@
   assign malformed = (opcode > OP_STATUS_CLEAR)
                    | table_access & (table_field > 3'd4)
                    | (opcode == OP_READ) & geometry & half_field
-                   | (opcode == OP_STATUS_READ) & (address_field[2:1] == 2'b11)
+                   | (opcode == OP_STATUS_READ) & (address_field[2:0] == 3'd6)
                    | (opcode == OP_STATUS_CLEAR) & (address_field[2:0] == 3'd6)
                    | (word_count != needed_words);
 
@@ -141,10 +141,16 @@
   assign crv_data = (opcode == OP_RAW_WRITE) ? data_register : crv_encoded;
 
   // STATUS ACCESS AT P1
+  // Counter 7 reads as the stepping code. The decode leaves out the opcode,
+  // because the status register reaches a reply only in a status read.
+  localparam logic [15:0] STEPPING = 16'h00D1;  // base stepping D, metal revision 1
+
   logic status_clear_all;
+  logic stepping_read;
 
   assign status_select = address_field[2:0];
   assign status_clear_all = address_field[2:0] == 3'd7;
+  assign stepping_read = address_field[2:0] == 3'd7;
 
   for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_clear
     assign status_clear[counter] = command & (opcode == OP_STATUS_CLEAR)
@@ -259,7 +265,7 @@
 
       always_ff @(posedge clk_stage) begin
         command_register <= '{opcode[1:0], table_field, lane_field, half_field, address_field};
-        status_register <= status_value;
+        status_register <= status_value | STEPPING & {16{stepping_read}};
       end
 
       assign line_status[1] = status_register;
--- a/model/ssm_model.sv
+++ b/model/ssm_model.sv
@@ -8,6 +8,7 @@
   localparam int COUNTERS = 6;
   localparam int COUNTER_MAX = 65535;
   localparam int STATUS_DELAY = 16;
+  localparam bit [15:0] STEPPING = 16'h00D1;  // status read of counter 7
   localparam int SIZE [SUPERLAYERS] = '{160, 192, 224, 256};
 
   // The write-back and scrubber clocks are left free by the specification, so
@@ -530,7 +531,7 @@
       if (opcode >= 5) malformed = 1;
       if (opcode <= 2 && table_field >= 5) malformed = 1;
       if (opcode == 2 && table_field != 0 && half) malformed = 1;
-      if (opcode == 3 && address[2:0] >= 6) malformed = 1;
+      if (opcode == 3 && address[2:0] == 6) malformed = 1;
       if (opcode == 4 && address[2:0] == 6) malformed = 1;
       if (data_words != needed) malformed = 1;
       data_words = 0;
@@ -575,9 +576,12 @@
         end
         3: begin
           e = reply_word(command);
-          e.ranged = 1;
-          e.mask[31:0] = '0;
-          counter_range(address[2:0], e.low, e.high);
+          if (address[2:0] == 7) e.data[15:0] = STEPPING;
+          else begin
+            e.ranged = 1;
+            e.mask[31:0] = '0;
+            counter_range(address[2:0], e.low, e.high);
+          end
           place(lane, e);
         end
         4:
--- a/tb/ssm_tb.sv
+++ b/tb/ssm_tb.sv
@@ -141,6 +141,35 @@
                        check.lane, check.value, valid, data, check.text));
     end
 
+  // PINNED REPLIES
+  localparam bit [15:0] STEPPING_CODE = 16'h00D1;  // base stepping D, metal revision 1
+
+  typedef struct {
+    int due;                                  // cycle in which the reply leaves
+    int lane;
+    bit valid;
+    bit [55:0] data;
+    string text;
+  } reply_check;
+
+  reply_check reply_checks [$];
+
+  always @(negedge clk)
+    while (reply_checks.size() > 0 && reply_checks[0].due <= cycle) begin
+      reply_check check;
+      logic valid;
+      logic [55:0] data;
+      check = reply_checks.pop_front();
+      valid = check.lane == 0 ? res0_valid : res1_valid;
+      data = check.lane == 0 ? res0_data : res1_data;
+      if (check.valid && (check.due != cycle || valid !== 1'b1 || data !== check.data))
+        fail($sformatf("res%0d stepping code expected %014h actual valid=%0b data=%014h: %s",
+                       check.lane, check.data, valid, data, check.text));
+      else if (!check.valid && (check.due != cycle || valid !== 1'b0))
+        fail($sformatf("res%0d no reply expected actual valid=%0b data=%014h: %s",
+                       check.lane, valid, data, check.text));
+    end
+
   // LATENCY AND FRAME CLEAR FIGURES
   bit measuring = 0;
   int sampled_at [2][$];
@@ -583,8 +612,8 @@
     end
     for (int t = 1; t < 5; t++) send_config(command_word(3'd2, 3'(t), 1, 1, 8'd9));
     send_config(command_word(3'd3, 3'd0, 0, 0, 8'd6));
-    send_config(command_word(3'd3, 3'd0, 1, 0, 8'd7));
-    send_config(command_word(3'd3, 3'd0, 0, 0, 8'hff));
+    send_config(command_word(3'd3, 3'd0, 1, 0, 8'h0e));
+    send_config(command_word(3'd3, 3'd0, 0, 0, 8'hfe));
     send_config(command_word(3'd4, 3'd0, 0, 0, 8'd6));
     send_config(command_word(3'd4, 3'd0, 0, 0, 8'hfe));
 
@@ -718,6 +747,147 @@
     idle(LATENCY + 2);
   endtask
 
+  // STEPPING CODE
+  function automatic bit [31:0] stepping_command(int lane);
+    bit [31:0] r = random32();
+    return command_word(3'd3, r[2:0], 1'(lane), r[3], {r[8:4], 3'd7});
+  endfunction
+
+  function automatic bit [55:0] stepping_reply(bit [31:0] command);
+    return {1'b1, 2'b00, command[29:22], command[7:0], 5'b0, 16'b0, STEPPING_CODE};
+  endfunction
+
+  // Pins the lane's word LATENCY clocks after the command sampled in this clock.
+  function automatic void pin_reply(int lane, bit valid, bit [55:0] data, string text);
+    reply_check check;
+    check.due = cycle + LATENCY;
+    check.lane = lane;
+    check.valid = valid;
+    check.data = data;
+    check.text = text;
+    reply_checks.push_back(check);
+  endfunction
+
+  task automatic stepping_read(int lane, string text);
+    bit [31:0] command = stepping_command(lane);
+    send_config(command);
+    require(model.placed(lane).valid && expected(lane) == stepping_reply(command), {"stepping reply placed: ", text});
+    pin_reply(lane, 1, stepping_reply(command), text);
+  endtask
+
+  task automatic dropped_read(bit [31:0] command, string text);
+    send_config(command);
+    require(!model.placed(command[23]).valid, {"no reply placed: ", text});
+    pin_reply(command[23], 0, '0, text);
+  endtask
+
+  task automatic run_stepping();
+    bit [56:0] value;
+    bit [63:0] original;
+    int lane;
+    hits_on = 0;
+
+    // counter 7 on both lanes, counter 6 malformed
+    stepping_read(0, "counter 7 named on lane 0");
+    stepping_read(1, "counter 7 named on lane 1");
+    idle(STATUS_DELAY);
+    expect_counter(PROTOCOL_ERRORS, 0, 0, "status reads of counter 7 are well formed");
+    dropped_read(command_word(3'd3, 3'(below(8)), 1, 0, {5'(random32()), 3'd6}), "status read of counter 6");
+    status_clear(6);
+    idle(STATUS_DELAY);
+    expect_counter(PROTOCOL_ERRORS, 2, 2, "read and clear of counter 6 counted");
+    for (int i = 0; i < 4; i++) stepping_read(i % 2, "stepping reads in consecutive clocks");
+    idle(STATUS_DELAY);
+    expect_counter(PROTOCOL_ERRORS, 2, 2, "count unchanged by stepping reads");
+
+    // beside track results on the same lane
+    for (int l = 0; l < 2; l++) begin
+      shoot(0, 8'(random32()), 14'(random32()));
+      shoot(1, 8'(random32()), 14'(random32()));
+      step();
+      stepping_read(l, "between two track results on its lane");
+      shoot(0, 8'(random32()), 14'(random32()));
+      shoot(1, 8'(random32()), 14'(random32()));
+      step();
+    end
+    idle(LATENCY);
+
+    // inside malformed packets
+    value = curvature_data();
+    original = model.stored(0, 60);
+    send_data({7'b0, value}, 2);
+    dropped_read(stepping_command(0), "status read of counter 7 after two data words");
+    send_data({7'b0, value}, 2);
+    send_config(command_word(3'd0, 3'd0, 0, 0, 8'd60));
+    stepping_read(1, "status read after a malformed packet");
+    read_word(0, 0, 60, 0);
+    read_word(1, 0, 60, 1);
+    require(model.stored(0, 60) == original && model.stored(5, 60) == original,
+            "write split by a status read dropped");
+    send_config(data_word(16'(random32())));
+    status_clear(7);
+    idle(STATUS_DELAY);
+    expect_counter(PROTOCOL_ERRORS, 5, 5, "clear of counter 7 after a data word malformed, nothing cleared");
+
+    // every counter raised, then a clear of counter 7
+    // Reset puts the scrubbers at word 0, far below the upsets. The third upset
+    // read in a row finds the queue full.
+    pulse_reset(1);
+    idle(1);
+    for (int a = 230; a < 233; a++) begin
+      require(model.clean(0, a), "curvature words 230 to 232 clean");
+      raw_curvature(0, a, flipped(0, model.stored(0, a), 1));
+    end
+    require(model.clean(5, 233), "curvature word 233 clean");
+    raw_curvature(1, 233, flipped(5, model.stored(5, 233), 2));
+    for (int i = 0; i < 16; i++) begin
+      shoot(0, 8'(i < 3 ? 230 + i : 160 + i), 14'(random32()));
+      if (i == 0) shoot(1, 233, 14'(random32()));
+      if (i == 1) shoot_tagged(1, frame_tag + 4'd5, 8'(random32()), 14'(random32()));
+      step();
+    end
+    plant(0, SIZE[0] + below(256 - SIZE[0]));
+    step();
+    status_read(1, 6);
+    write_curvature(233, curvature_data());
+    idle(SCRUB_IDLE + SCRUB_MARGIN);
+    for (int c = 0; c < COUNTERS; c++) expect_counter(c, 1, COUNTER_MAX, $sformatf("counter %0d raised", c));
+    status_clear(7);
+    idle(STATUS_DELAY);
+    for (int c = 0; c < COUNTERS; c++) expect_counter(c, 0, 0, $sformatf("counter %0d cleared with the others", c));
+    stepping_read(below(2), "stepping code after a clear of every counter");
+
+    // reset in mid-traffic around stepping reads
+    // The read four clocks ahead of a one-clock reset is lost with the
+    // tracks around it. Reads in the reset clock and the clock after it are
+    // ignored, and the next one is taken.
+    hits_on = 1;
+    hit_rate = 400;
+    traffic(30);
+    stepping_read(0, "in traffic ahead of a reset");
+    traffic(20);
+    lane = below(2);
+    send_config(stepping_command(lane));
+    pin_reply(lane, 0, '0, "status read whose reply falls after a reset");
+    traffic(3);
+    rst_n = 0;
+    trk0_valid = 1;
+    trk0_data = stepping_command(0);
+    step();
+    pin_reply(0, 0, '0, "status read sampled in reset");
+    rst_n = 1;
+    trk0_valid = 1;
+    trk0_data = stepping_command(1);
+    step();
+    pin_reply(1, 0, '0, "status read in the first clock after reset");
+    stepping_read(0, "status read two clocks after reset");
+    stepping_read(1, "status read three clocks after reset");
+    traffic(40);
+    idle(STATUS_DELAY);
+    expect_counter(PROTOCOL_ERRORS, 0, 0, "reset clears the count, stepping reads add nothing");
+    idle(LATENCY + 2);
+  endtask
+
   // ERRORS
   task automatic run_errors();
     bit [13:0] phi0;
@@ -1704,6 +1874,19 @@
     idle(LATENCY + 2);
   endtask
 
+  // STEPPING RUN
+  // The stepping run is a process of its own. Inlined into the main block, it
+  // took that block's C++ function past the 32,767 lambdas that GCC 12 can
+  // number in one function, and the coverage build failed on duplicate symbols.
+  bit stepping_start = 0;
+  bit stepping_done = 0;
+
+  initial begin
+    wait (stepping_start);
+    run_stepping();
+    stepping_done = 1;
+  end
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1720,9 +1903,14 @@
       "reset": run_reset();
       "matching": run_matching();
       "random": run_random();
+      "stepping": begin
+        stepping_start = 1;
+        wait (stepping_done);
+      end
       default: fail({"unknown test ", test_name});
     endcase
     if (model.bench_errors != 0) fail("model reports a bench error");
+    if (reply_checks.size() != 0) fail("pinned replies left unchecked");
     $display("FIGURE cycles %0d", cycle);
     if (failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d mismatches in test %s", failures, test_name);
