--- a/rtl/hma_regs.sv
+++ b/rtl/hma_regs.sv
@@ -1,6 +1,8 @@
 // AHB-Lite register port, committed set and the handshake that moves it into the core domain.
 // Release 1.1: a refused transfer gets the two-cycle ERROR response.
 // Release 1.2: a refused transfer sets the refused interrupt flag.
+// Release 1.3: the status crossings follow the core domain through a fabric
+// reset, and DROPPED reads 0 while a core reset is seen.
 module hma_regs
   import hma_pkg::*;
 (
@@ -152,6 +154,11 @@
   end
 
   // STATUS SYNCHRONIZERS
+  // The core domain runs on through a fabric reset alone, so the
+  // synchronizers of its status, the reset history and the acknowledge have
+  // no reset: the first transfer after a fabric reset reads the core as it
+  // is, and a run-done edge is seen as soon as the block is out of reset.
+  // They load the core domain's reset values while both resets are held.
   logic        in_reset_sync;
   logic        loaded_sync;
   logic        busy_sync;
@@ -162,14 +169,15 @@
   logic        done_event;
   logic [2:0]  reset_quiet;
   logic [15:0] dropped_sync;
+  logic [15:0] dropped_late;
   logic [15:0] dropped_count;
+  logic        dropped_hidden;
 
   hma_sync #(
-    .WIDTH       (1),
-    .RESET_VALUE (1'b1)
+    .WIDTH (1)
   ) u_sync_in_reset (
     .clk   (clk_fabric),
-    .rst_n (rst_fabric_n),
+    .rst_n (1'b1),
     .d     (core_in_reset),
     .q     (in_reset_sync)
   );
@@ -178,7 +186,7 @@
     .WIDTH (3)
   ) u_sync_levels (
     .clk   (clk_fabric),
-    .rst_n (rst_fabric_n),
+    .rst_n (1'b1),
     .d     ({core_loaded, core_acc_busy, push_ack}),
     .q     ({loaded_sync, busy_sync, ack_sync})
   );
@@ -187,12 +195,12 @@
     .WIDTH (16)
   ) u_sync_dropped (
     .clk   (clk_fabric),
-    .rst_n (rst_fabric_n),
+    .rst_n (1'b1),
     .d     (core_dropped_gray),
     .q     (dropped_sync)
   );
 
-  // The toggle path has no reset, so a fabric reset cannot make a false run-done edge
+  // Nor does the toggle path, so a fabric reset cannot make a false run-done edge
   hma_sync #(
     .WIDTH (1)
   ) u_sync_done (
@@ -209,21 +217,29 @@
 
   // A core reset clears the toggle. Edges are ignored while the core is seen in reset
   // and for three cycles after, and the toggle takes one stage more than the reset
-  // status, so that clearing never sets IRQ_STATUS.
+  // status, so that clearing never sets IRQ_STATUS. A fabric reset alone opens no
+  // such window.
   always_ff @(posedge clk_fabric) begin
-    if (!rst_fabric_n) begin
-      reset_quiet <= '1;
-    end else begin
-      reset_quiet <= {reset_quiet[1:0], in_reset_sync};
-    end
+    reset_quiet <= {reset_quiet[1:0], in_reset_sync};
   end
 
   assign done_event = (done_late != done_seen) & ~in_reset_sync & ~(|reset_quiet);
 
+  // A Gray count crosses safely only one step at a time. A core reset clears
+  // it in one step, one core cycle after the reset status changes, so the
+  // count takes one stage more than the reset status and reads 0 while the
+  // core is seen in reset and for three cycles after: a value torn by the
+  // clearing step is never read.
+  always_ff @(posedge clk_fabric) begin
+    dropped_late <= dropped_sync;
+  end
+
+  assign dropped_hidden = in_reset_sync | (|reset_quiet);
+
   // Gray to binary
   always_comb begin
     for (int i = 0; i < 16; i++) begin
-      dropped_count[i] = ^(dropped_sync >> i);
+      dropped_count[i] = ^(dropped_late >> i) & ~dropped_hidden;
     end
   end
 
