--- a/rtl/hma_regs.sv
+++ b/rtl/hma_regs.sv
@@ -1,4 +1,5 @@
 // AHB-Lite register port, committed set and the handshake that moves it into the core domain.
+// Release 1.1: a refused transfer gets the two-cycle ERROR response.
 module hma_regs
   import hma_pkg::*;
 (
@@ -51,9 +52,40 @@
   logic [9:0] data_addr;
   logic       word_write;
 
-  // No transfer is accepted while the block is in reset
-  assign ahb_hreadyout = rst_fabric_n;
-  assign ahb_hresp = 1'b0;
+  // REFUSED TRANSFERS
+  // A transfer to an offset that holds no register, a write to a read-only
+  // register (STATUS, DROPPED, ID) and a write of any size but a word are
+  // refused. They change no register: the write decode below stores nothing
+  // for them, as in release 1.0.
+  logic refused;
+  logic error_first;
+  logic error_second;
+
+  assign refused = (ahb_haddr[11:2] > ADDR_ID)
+                 | (ahb_hwrite & ((ahb_hsize != 3'd2)
+                                  | (ahb_haddr[11:2] == ADDR_STATUS)
+                                  | (ahb_haddr[11:2] == ADDR_DROPPED)
+                                  | (ahb_haddr[11:2] == ADDR_ID)));
+
+  // First cycle of the ERROR response. A reset before it loses the transfer.
+  always_ff @(posedge clk_fabric) begin
+    if (!rst_fabric_n) begin
+      error_first <= 1'b0;
+    end else begin
+      error_first <= ahb_hready & ahb_hsel & ahb_htrans[1] & refused;
+    end
+  end
+
+  // Second cycle. It has no reset, so that a response whose first cycle has
+  // shown always ends, even when the reset falls in between.
+  always_ff @(posedge clk_fabric) begin
+    error_second <= error_first;
+  end
+
+  // No transfer is accepted while the block is in reset, except that an
+  // ERROR response in progress ends first.
+  assign ahb_hreadyout = (rst_fabric_n | error_second) & ~error_first;
+  assign ahb_hresp = error_first | error_second;
 
   always_ff @(posedge clk_fabric) begin
     if (!rst_fabric_n) begin
