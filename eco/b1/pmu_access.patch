--- a/rtl/pmu_access.sv
+++ b/rtl/pmu_access.sv
@@ -41,6 +41,11 @@
   logic [23:0]  route;
   logic [7:0]   routed;
   logic [2:0]   access_age;
+  logic [7:0]   thread_enable;   // ENABLE as written
+  logic [7:0]   freeze;          // FRZ
+  logic [7:0]   freeze_on_irq;   // FRZ_ON_IRQ
+  logic [7:0]   freeze_on_irq_next;
+  logic         freeze_write;
 
   // Either reset clears this side of the handshake. The register reset leaves
   // an access in flight, the top registers and the partitions alone.
@@ -58,7 +63,7 @@
 
   // DECODE
   assign initialized = ~|init_busy;
-  assign top_hit     = request_address[11] & (request_address[10:2] == 9'b000_111100) & (request_address[1:0] != 2'b11);
+  assign top_hit     = request_address[11] & (request_address[10:2] == 9'b000_111100);
 
   always_comb begin
     for (int t = 0; t < 8; t++) begin
@@ -120,19 +125,20 @@
   // TOP REGISTERS
   always_comb begin
     case (req_index[1:0])
-      2'd0:    top_value = {56'd0, enable};
+      2'd0:    top_value = {56'd0, thread_enable};
       2'd1:    top_value = {40'd0, route};
-      default: top_value = {63'd0, initialized};
+      2'd2:    top_value = {63'd0, initialized};
+      default: top_value = {48'd0, freeze_on_irq, freeze};
     endcase
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      enable <= '0;
-      route  <= 24'hFAC688;
+      thread_enable <= '0;
+      route         <= 24'hFAC688;
     end else if (top_pending && req_write) begin
       if (req_index[1:0] == 2'd0) begin
-        enable <= req_wdata[7:0];
+        thread_enable <= req_wdata[7:0];
       end
       if (req_index[1:0] == 2'd1) begin
         route <= req_wdata[23:0];
@@ -140,6 +146,24 @@
     end
   end
 
+  // FREEZE
+  // The interrupt's set term sees FRZ_ON_IRQ as this cycle's write leaves it,
+  // so that one write can disarm and unfreeze together.
+  assign freeze_write       = top_pending & req_write & (req_index[1:0] == 2'd3);
+  assign freeze_on_irq_next = freeze_write ? req_wdata[15:8] : freeze_on_irq;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      freeze        <= '0;
+      freeze_on_irq <= '0;
+    end else begin
+      freeze        <= (freeze_write ? req_wdata[7:0] : freeze) | (freeze_on_irq_next & thread_irq);
+      freeze_on_irq <= freeze_on_irq_next;
+    end
+  end
+
+  assign enable = thread_enable & ~freeze;
+
   // READ REGISTER
   assign answer      = top_pending | partition_hit;
   assign answer_data = req_write ? '0 : (top_pending ? top_value : gathered);
