--- a/rtl/hma_regs.sv
+++ b/rtl/hma_regs.sv
@@ -1,5 +1,6 @@
 // AHB-Lite register port, committed set and the handshake that moves it into the core domain.
 // Release 1.1: a refused transfer gets the two-cycle ERROR response.
+// Release 1.2: a refused transfer sets the refused interrupt flag.
 module hma_regs
   import hma_pkg::*;
 (
@@ -55,9 +56,10 @@
   // REFUSED TRANSFERS
   // A transfer to an offset that holds no register, a write to a read-only
   // register (STATUS, DROPPED, ID) and a write of any size but a word are
-  // refused. They change no register: the write decode below stores nothing
-  // for them, as in release 1.0.
+  // refused. They change no register but the refused flag: the write decode
+  // below stores nothing for them, as in release 1.0.
   logic refused;
+  logic refused_accept;
   logic error_first;
   logic error_second;
 
@@ -67,12 +69,14 @@
                                   | (ahb_haddr[11:2] == ADDR_DROPPED)
                                   | (ahb_haddr[11:2] == ADDR_ID)));
 
+  assign refused_accept = ahb_hready & ahb_hsel & ahb_htrans[1] & refused;
+
   // First cycle of the ERROR response. A reset before it loses the transfer.
   always_ff @(posedge clk_fabric) begin
     if (!rst_fabric_n) begin
       error_first <= 1'b0;
     end else begin
-      error_first <= ahb_hready & ahb_hsel & ahb_htrans[1] & refused;
+      error_first <= refused_accept;
     end
   end
 
@@ -111,12 +115,14 @@
   logic       staged_acc_enable;
   shape_t     staged_shape;
   logic       irq_enable;
+  logic       irq_enable_refused;
 
   always_ff @(posedge clk_fabric) begin
     if (!rst_fabric_n) begin
       staged_acc_enable <= 1'b0;
       staged_shape <= '0;
       irq_enable <= 1'b0;
+      irq_enable_refused <= 1'b0;
     end else if (word_write) begin
       case (data_addr)
         ADDR_MODE: begin
@@ -137,6 +143,7 @@
         end
         ADDR_IRQ_ENABLE: begin
           irq_enable <= ahb_hwdata[0];
+          irq_enable_refused <= ahb_hwdata[1];
         end
         default: begin
         end
@@ -276,6 +283,7 @@
 
   // INTERRUPT
   logic irq_status;
+  logic irq_refused;
 
   always_ff @(posedge clk_fabric) begin
     if (!rst_fabric_n) begin
@@ -287,11 +295,22 @@
     end
   end
 
+  // A refusal in the same cycle as its clear wins.
+  always_ff @(posedge clk_fabric) begin
+    if (!rst_fabric_n) begin
+      irq_refused <= 1'b0;
+    end else if (refused_accept) begin
+      irq_refused <= 1'b1;
+    end else if (word_write && data_addr == ADDR_IRQ_STATUS && ahb_hwdata[1]) begin
+      irq_refused <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk_fabric) begin
     if (!rst_fabric_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= irq_status & irq_enable;
+      irq <= (irq_status & irq_enable) | (irq_refused & irq_enable_refused);
     end
   end
 
@@ -326,9 +345,11 @@
       end
       ADDR_IRQ_STATUS: begin
         ahb_hrdata[0] = irq_status;
+        ahb_hrdata[1] = irq_refused;
       end
       ADDR_IRQ_ENABLE: begin
         ahb_hrdata[0] = irq_enable;
+        ahb_hrdata[1] = irq_enable_refused;
       end
       ADDR_ID: begin
         ahb_hrdata[7:0] = 8'(COLUMNS);
