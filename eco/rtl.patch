--- a/rtl/tve_lane_in.sv
+++ b/rtl/tve_lane_in.sv
@@ -12,6 +12,7 @@
   input  logic [2:0]            shadow_edge_log2,
   input  logic [1:0]            shadow_threshold,
   input  logic [1:0]            shadow_vertex_bits,
+  input  logic                  reloaded,
 
   output logic                  out_valid,
   input  logic                  out_ready,
@@ -84,7 +85,8 @@
   logic                 close_after;
 
   // skid register
-  assign pt_ready = rst_n & ~skid_valid;
+  // a marked beat is not taken until the shadow copy has been reloaded after rst_n
+  assign pt_ready = rst_n & ~skid_valid & (reloaded | ~pt_data[LANE_SWITCH]);
   assign take = pt_valid & pt_ready;
   assign beat_present = skid_valid | take;
   assign advance = beat_present & (~out_valid | out_ready);
--- a/rtl/tve_ring_station.sv
+++ b/rtl/tve_ring_station.sv
@@ -16,6 +16,7 @@
   output logic [1:0]  threshold,
   output logic [1:0]  vertex_bits,
   output logic        commit,
+  output logic        reloaded,
   input  logic [7:0]  status
 );
 
@@ -38,6 +39,7 @@
   logic        write_take;
   logic        pending;
   logic        load;
+  logic        reload_answer;
   logic [7:0]  status_ring;
   logic [7:0]  read_value;
   logic        emit;
@@ -173,10 +175,11 @@
     logic [1:0] settled;
     logic       follow;
 
+    // a write taken in the cycle of a reload answer shares its toggle
     always_ff @(posedge ring_clk) begin
       if (!ring_rst_n)
         request <= 1'b0;
-      else if (write_take)
+      else if (write_take | reload_answer)
         request <= ~request;
     end
 
@@ -221,9 +224,48 @@
       if (follow | load)
         acknowledge <= request_main;
     end
+
+    // reload after rst_n
+    if (KIND == SLICE) begin : g_reload
+      logic reload_wanted;
+      logic reload_request;
+      logic reload_ring;
+
+      always_ff @(posedge clk) begin
+        if (!rst_n)
+          reload_wanted <= 1'b1;
+        else if (load)
+          reload_wanted <= 1'b0;
+      end
+
+      // the ring side sees the request only once the synchronizers have settled
+      // after the release, so it behaves as before while rst_n is asserted
+      always_ff @(posedge clk) begin
+        if (!rst_n)
+          reload_request <= 1'b0;
+        else
+          reload_request <= settled[1] & reload_wanted & ~load;
+      end
+
+      tve_sync u_reload_sync (
+        .clk   (ring_clk),
+        .rst_n (ring_rst_n),
+        .d     (reload_request),
+        .q     (reload_ring)
+      );
+
+      // answered like a write, with no register changed
+      assign reload_answer = reload_ring & ~pending;
+      assign reloaded = ~reload_wanted | follow;
+    end else begin : g_no_reload
+      assign reload_answer = 1'b0;
+      assign reloaded = 1'b1;
+    end
   end else begin : g_no_handshake
     assign pending = 1'b0;
     assign load = 1'b0;
+    assign reload_answer = 1'b0;
+    assign reloaded = 1'b1;
   end
 
   // shadow copies
--- a/rtl/tve_slice.sv
+++ b/rtl/tve_slice.sv
@@ -45,6 +45,7 @@
   logic [2:0]                    shadow_edge_log2;
   logic [1:0]                    shadow_threshold;
   logic [1:0]                    shadow_vertex_bits;
+  logic                          config_reloaded;
   logic                          order_error;
 
   // lane to edge test
@@ -160,6 +161,7 @@
     .threshold   (shadow_threshold),
     .vertex_bits (shadow_vertex_bits),
     .commit      (),
+    .reloaded    (config_reloaded),
     .status      ({7'd0, order_error})
   );
 
@@ -173,6 +175,7 @@
     .shadow_edge_log2   (shadow_edge_log2),
     .shadow_threshold   (shadow_threshold),
     .shadow_vertex_bits (shadow_vertex_bits),
+    .reloaded           (config_reloaded),
     .out_valid          (beat_valid),
     .out_ready          (beat_ready),
     .out_x              (beat_x),
--- a/rtl/tve_top.sv
+++ b/rtl/tve_top.sv
@@ -347,6 +347,7 @@
     .threshold   (),
     .vertex_bits (),
     .commit      (commit),
+    .reloaded    (),
     .status      (8'd0)
   );
 
@@ -366,6 +367,7 @@
     .threshold   (),
     .vertex_bits (),
     .commit      (),
+    .reloaded    (),
     .status      (frames)
   );
   /* verilator lint_on PINCONNECTEMPTY */
