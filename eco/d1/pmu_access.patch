--- a/rtl/pmu_access.sv
+++ b/rtl/pmu_access.sv
@@ -46,6 +46,8 @@
   logic [7:0]   freeze_on_irq;   // FRZ_ON_IRQ
   logic [7:0]   freeze_on_irq_next;
   logic         freeze_write;
+  logic [7:0]   cause;           // IRQ_CAUSE
+  logic         cause_write;
 
   // Either reset clears this side of the handshake. The register reset leaves
   // an access in flight, the top registers and the partitions alone.
@@ -63,7 +65,8 @@
 
   // DECODE
   assign initialized = ~|init_busy;
-  assign top_hit     = request_address[11] & (request_address[10:2] == 9'b000_111100);
+  assign top_hit     = request_address[11] & ((request_address[10:2] == 9'b000_111100) |
+                                              (request_address[10:0] == 11'h0F4));
 
   always_comb begin
     for (int t = 0; t < 8; t++) begin
@@ -125,7 +128,7 @@
   // TOP REGISTERS
   always_comb begin
     case (req_index[1:0])
-      2'd0:    top_value = {56'd0, thread_enable};
+      2'd0:    top_value = {56'd0, req_index[2] ? cause : thread_enable};
       2'd1:    top_value = {40'd0, route};
       2'd2:    top_value = {63'd0, initialized};
       default: top_value = {48'd0, freeze_on_irq, freeze};
@@ -137,7 +140,7 @@
       thread_enable <= '0;
       route         <= 24'hFAC688;
     end else if (top_pending && req_write) begin
-      if (req_index[1:0] == 2'd0) begin
+      if (req_index[2:0] == 3'd0) begin
         thread_enable <= req_wdata[7:0];
       end
       if (req_index[1:0] == 2'd1) begin
@@ -164,6 +167,19 @@
 
   assign enable = thread_enable & ~freeze;
 
+  // INTERRUPT CAUSE
+  // Among the top offsets only 0xF4 has index bit 2 set. The set wins over a
+  // clear in the same cycle.
+  assign cause_write = top_pending & req_write & req_index[2];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cause <= '0;
+    end else begin
+      cause <= thread_irq | (cause & ~({8{cause_write}} & req_wdata[7:0]));
+    end
+  end
+
   // READ REGISTER
   assign answer      = top_pending | partition_hit;
   assign answer_data = req_write ? '0 : (top_pending ? top_value : gathered);
