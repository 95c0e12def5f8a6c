diff -ru a/rtl/hacc_regs.sv b/rtl/hacc_regs.sv
--- a/rtl/hacc_regs.sv
+++ b/rtl/hacc_regs.sv
@@ -28,14 +28,14 @@
   output logic        irq_core
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4843_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4843_0101;
   localparam int          COUNTERS = 7;
 
   logic                     mapped;
   logic                     write;
-  logic [3:0]               irq_status;
-  logic [3:0]               irq_enable;
-  logic [3:0]               irq_event;
+  logic [4:0]               irq_status;
+  logic [4:0]               irq_enable;
+  logic [4:0]               irq_event;
   logic [COUNTERS-1:0]      counter_event;
   logic [COUNTERS-1:0]      counter_clear;
   logic [15:0]              counter [COUNTERS];
@@ -62,8 +62,9 @@
   end
 
   // INTERRUPT
-  // An event in the same cycle as the clearing write keeps its bit set.
-  assign irq_event = {short_frame_pulse, late_pulse, short_burst_pulse | overrun_pulse, bist_finished};
+  // An event in the same cycle as the clearing write keeps its bit set. Bit 4 is set at the edge at which
+  // BIST ends when any BIST_FAIL bit is set at that edge.
+  assign irq_event = {bist_finished & (|bist_fail), short_frame_pulse, late_pulse, short_burst_pulse | overrun_pulse, bist_finished};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -72,12 +73,12 @@
       irq_core   <= 1'b0;
     end else begin
       if (write & (access_address == 10'd5)) begin
-        irq_status <= (irq_status & ~access_wdata[3:0]) | irq_event;
+        irq_status <= (irq_status & ~access_wdata[4:0]) | irq_event;
       end else begin
         irq_status <= irq_status | irq_event;
       end
       if (write & (access_address == 10'd6)) begin
-        irq_enable <= access_wdata[3:0];
+        irq_enable <= access_wdata[4:0];
       end
       irq_core <= |(irq_status & irq_enable);
     end
@@ -123,8 +124,8 @@
       5'd2:    access_rdata = {26'd0, burst_active, matching_busy, |bist_fail, &bist_done & ~bist_busy, bist_busy, enable};
       5'd3:    access_rdata = {12'd0, bist_done};
       5'd4:    access_rdata = {12'd0, bist_fail};
-      5'd5:    access_rdata = {28'd0, irq_status};
-      5'd6:    access_rdata = {28'd0, irq_enable};
+      5'd5:    access_rdata = {27'd0, irq_status};
+      5'd6:    access_rdata = {27'd0, irq_enable};
       5'd8:    access_rdata = {16'd0, counter[0]};
       5'd9:    access_rdata = {16'd0, counter[1]};
       5'd10:   access_rdata = {16'd0, counter[2]};
