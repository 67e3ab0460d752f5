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
 
