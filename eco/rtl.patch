diff -ruN a/rtl/hge.sv b/rtl/hge.sv
--- a/rtl/hge.sv	2026-12-24 15:20:04.617651137 +0000
+++ b/rtl/hge.sv	2026-12-24 15:20:04.977586870 +0000
@@ -64,6 +64,7 @@
   logic core_ready;
   logic core_busy;
   logic core_acknowledge;
+  logic core_waited;
   logic [1:0] bank_full;
   logic active_format;
 
@@ -85,6 +86,7 @@
     .core_ready,
     .core_busy,
     .core_acknowledge,
+    .core_waited,
     .bank_full,
     .active_format
   );
@@ -111,6 +113,7 @@
     .core_ready,
     .busy(core_busy),
     .acknowledge(core_acknowledge),
+    .waited(core_waited),
     .active_format
   );
 
diff -ruN a/rtl/hge_apb.sv b/rtl/hge_apb.sv
--- a/rtl/hge_apb.sv	2026-12-24 15:20:04.617801810 +0000
+++ b/rtl/hge_apb.sv	2026-12-24 15:29:41.747220867 +0000
@@ -22,11 +22,12 @@
   input  logic        core_ready,       // core_clk domain
   input  logic        core_busy,        // core_clk domain
   input  logic        core_acknowledge, // core_clk domain
+  input  logic        core_waited,      // core_clk domain
   input  logic [1:0]  bank_full,        // core_clk domain
   input  logic        active_format     // core_clk domain
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4847_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4847_4502;
 
   localparam logic [9:0] WORD_ID = 10'h000;
   localparam logic [9:0] WORD_COMMAND = 10'h001;
@@ -41,6 +42,7 @@
   logic core_ready_sync;
   logic core_busy_sync;
   logic core_acknowledge_sync;
+  logic core_waited_sync;
   logic [1:0] bank_full_sync;
   logic active_format_sync;
 
@@ -68,6 +70,13 @@
     .q(core_acknowledge_sync)
   );
 
+  hge_sync #(.RESET_VALUE(1'b0)) u_sync_core_waited (
+    .clk(pclk),
+    .reset,
+    .d(core_waited),
+    .q(core_waited_sync)
+  );
+
   hge_sync #(.RESET_VALUE(1'b0)) u_sync_bank_full_0 (
     .clk(pclk),
     .reset,
@@ -125,8 +134,8 @@
   // READ DATA AND ERRORS
   logic [31:0] read_data;
   logic error;
-  logic [1:0] irq_status;
-  logic [1:0] irq_enable;
+  logic [2:0] irq_status;
+  logic [2:0] irq_enable;
   logic command_written;
 
   always_comb begin
@@ -150,10 +159,10 @@
         error = apb_pwrite;
       end
       WORD_IRQ_STATUS: begin
-        read_data[1:0] = irq_status;
+        read_data[2:0] = irq_status;
       end
       WORD_IRQ_ENABLE: begin
-        read_data[1:0] = irq_enable;
+        read_data[2:0] = irq_enable;
       end
       default: begin
         error = 1'b1;
@@ -172,17 +181,25 @@
   logic command_ending;
   logic command_done;
   logic command_dropped;
-  logic [1:0] irq_clear;
-  logic [1:0] irq_status_next;
-  logic [1:0] irq_enable_next;
+  logic waited_previous;
+  logic command_waited;
+  logic [2:0] irq_clear;
+  logic [2:0] irq_status_next;
+  logic [2:0] irq_enable_next;
 
   assign command_ending = command_request & core_acknowledge_sync;
   assign command_done = command_finishing & ~core_busy_sync & ~core_acknowledge_sync;
   assign command_dropped = command_request & ~core_acknowledge_sync & ~core_ready_sync;
 
-  assign irq_clear = (write & (word == WORD_IRQ_STATUS)) ? apb_pwdata[1:0] : 2'b00;
-  assign irq_status_next = (irq_status & ~irq_clear) | {command_dropped, command_done};
-  assign irq_enable_next = (write & (word == WORD_IRQ_ENABLE)) ? apb_pwdata[1:0] : irq_enable;
+  // The core holds its wait flag until the command is released, so a rise seen while
+  // this side's request is pending belongs to that request and comes once. A rise seen
+  // together with core ready low comes from a wait cut by a core reset, and is dropped so
+  // that wait is never reported at the same edge as dropped.
+  assign command_waited = command_request & core_ready_sync & core_waited_sync & ~waited_previous;
+
+  assign irq_clear = (write & (word == WORD_IRQ_STATUS)) ? apb_pwdata[2:0] : 3'b000;
+  assign irq_status_next = (irq_status & ~irq_clear) | {command_waited, command_dropped, command_done};
+  assign irq_enable_next = (write & (word == WORD_IRQ_ENABLE)) ? apb_pwdata[2:0] : irq_enable;
 
   // REGISTERS
   // The command word has no reset, because an APB reset can drop the request
@@ -200,9 +217,10 @@
       command_request <= 1'b0;
       command_finishing <= 1'b0;
       command_written <= 1'b0;
-      irq_status <= 2'b00;
-      irq_enable <= 2'b11;
+      irq_status <= 3'b000;
+      irq_enable <= 3'b011;
       irq <= 1'b0;
+      waited_previous <= 1'b0;
     end else begin
       if (command_accept) begin
         command_request <= 1'b1;
@@ -218,6 +236,7 @@
       irq_status <= irq_status_next;
       irq_enable <= irq_enable_next;
       irq <= |(irq_status_next & irq_enable_next);
+      waited_previous <= core_waited_sync;
     end
   end
 
diff -ruN a/rtl/hge_command.sv b/rtl/hge_command.sv
--- a/rtl/hge_command.sv	2026-12-24 15:20:04.617947654 +0000
+++ b/rtl/hge_command.sv	2026-12-24 15:20:04.977124884 +0000
@@ -17,6 +17,7 @@
   output logic       core_ready,
   output logic       busy,
   output logic       acknowledge,
+  output logic       waited,
   output logic       active_format
 );
 
@@ -181,9 +182,23 @@
     end
   end
 
+  // WAIT REPORT
+  // Set in the first cycle that a flush finds its bank full and held until the command is
+  // released, so that the APB side also sees a wait of one core cycle.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      waited <= 1'b0;
+    end else if ((state == STATE_WAIT) & flush & ~fill_bank_empty) begin
+      waited <= 1'b1;
+    end else if (acknowledge & ~request_sync) begin
+      waited <= 1'b0;
+    end
+  end
+
   // ASSERTIONS
   sweep_start_idle: assert property (@(posedge clk) reset | ~sweep_start | (pipe_empty & ~sweep_busy));
   ready_only_open: assert property (@(posedge clk) reset | ~ready | (state == STATE_IDLE) | (state == STATE_WAIT));
   merge_bank_empty: assert property (@(posedge clk) reset | ~sweep_start | ~flush | fill_bank_empty);
+  waited_busy: assert property (@(posedge clk) reset | ~waited | busy);
 
 endmodule
