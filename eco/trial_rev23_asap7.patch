diff --git a/rtl/asap7/vex_spares.sv b/rtl/asap7/vex_spares.sv
index d6572a8..ca7c314 100644
--- a/rtl/asap7/vex_spares.sv
+++ b/rtl/asap7/vex_spares.sv
@@ -1,6 +1,8 @@
 module vex_spares (
-  input  logic clk,
-  input  logic scan_en
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       scan_en,
+  output logic [3:0] register_decode_q
 );
 
   // every spare output is open until a metal change takes it
@@ -9,6 +11,11 @@ module vex_spares (
   // set by the flow's spare grid
   localparam int LOGIC_GROUPS = 33;
 
+  // the logic group nearest the decode's register group inverts rst_n for that group's gate
+  localparam int RESET_GROUP = 1;
+
+  logic [LOGIC_GROUPS-1:0] inverter_0_y;
+
   // logic groups
   for (genvar i = 0; i < LOGIC_GROUPS; i++) begin : logic_group
     logic low;
@@ -31,8 +38,8 @@ module vex_spares (
       .nor2_1_a  (low),
       .nor2_1_b  (low),
       .nor2_1_y  (),
-      .inv_0_a   (low),
-      .inv_0_y   (),
+      .inv_0_a   (i == RESET_GROUP ? rst_n : low),
+      .inv_0_y   (inverter_0_y[i]),
       .inv_1_a   (low),
       .inv_1_y   (),
       .and2_a    (low),
@@ -64,19 +71,21 @@ module vex_spares (
   end
 
   // register groups, one beside each unit
+  // flop 0 stores a one in reset, so that its inverted output reads zero
+  logic register_decode_high;
   logic register_decode_low;
 
   vex_tie_pair u_register_decode_tie (
-    .high (),
+    .high (register_decode_high),
     .low  (register_decode_low)
   );
 
   vex_spare_register u_register_decode (
     .clk         (clk),
-    .enable      (register_decode_low),
+    .enable      (inverter_0_y[RESET_GROUP]),
     .test_enable (scan_en),
-    .d           ({4{register_decode_low}}),
-    .q           ()
+    .d           ({{3{register_decode_low}}, register_decode_high}),
+    .q           (register_decode_q)
   );
 
   logic register_sequencer_low;
diff --git a/rtl/trona_vex.sv b/rtl/trona_vex.sv
index 091642a..7378231 100644
--- a/rtl/trona_vex.sv
+++ b/rtl/trona_vex.sv
@@ -174,6 +174,9 @@ module trona_vex #(
     .head_pop     (head_pop)
   );
 
+  // status bit 0 comes from the decode's spare register group
+  logic [3:0] spare_decode_q;
+
   vex_decode u_decode (
     .clk                (clk),
     .rst_n              (reset_q),
@@ -204,7 +207,8 @@ module trona_vex #(
     .tracker_free       (tracker_free),
     .tracker_alloc      (tracker_alloc),
     .tracker_alloc_done (tracker_alloc_done),
-    .tracker_alloc_data (tracker_alloc_data)
+    .tracker_alloc_data (tracker_alloc_data),
+    .config_status_0    (spare_decode_q[0])
   );
 
   vex_sequencer #(
@@ -453,8 +457,10 @@ module trona_vex #(
 
   // spare cells for metal-only changes
   vex_spares u_spares (
-    .clk     (clk),
-    .scan_en (scan_en)
+    .clk               (clk),
+    .rst_n             (rst_n),
+    .scan_en           (scan_en),
+    .register_decode_q (spare_decode_q)
   );
 
   // scan chains are stitched after placement
diff --git a/rtl/vex_decode.sv b/rtl/vex_decode.sv
index dabe21d..cf77b0a 100644
--- a/rtl/vex_decode.sv
+++ b/rtl/vex_decode.sv
@@ -36,7 +36,10 @@ module vex_decode
   input  logic        tracker_free,
   output logic        tracker_alloc,
   output logic        tracker_alloc_done,
-  output logic [31:0] tracker_alloc_data
+  output logic [31:0] tracker_alloc_data,
+
+  // status bit 0 of the configuration word
+  input  logic        config_status_0
 );
 
   logic        control_clk;
@@ -170,13 +173,13 @@ module vex_decode
   assign op_mask = mask_q;
   assign op_scalar = scalar_q;
 
-  // configuration word bits [23:8], revision 0x22 and status 0x00
+  // configuration word bits [23:8], revision 0x23 and status bit 0 from the decode's spare flop
   // each bit has its own tie pair, so that a metal change moves one connection; the kept wire
   // holds one AND gate a bit, which synthesis would otherwise merge into the tracker's entry loads
   // verilator lint_off PINCONNECTEMPTY
   vex_tie_pair u_config_tie_8 (
-    .high (),
-    .low  (config_tie[8])
+    .high (config_tie[8]),
+    .low  ()
   );
 
   vex_tie_pair u_config_tie_9 (
@@ -216,9 +219,11 @@ module vex_decode
 
   vex_tie_pair u_config_tie_16 (
     .high (),
-    .low  (config_tie[16])
+    .low  ()
   );
 
+  assign config_tie[16] = config_status_0;
+
   vex_tie_pair u_config_tie_17 (
     .high (),
     .low  (config_tie[17])
