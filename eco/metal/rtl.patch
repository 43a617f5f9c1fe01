--- a/rtl/hge_apb.sv
+++ b/rtl/hge_apb.sv
@@ -27,7 +27,7 @@
   input  logic        active_format     // core_clk domain
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4847_4502;
+  localparam logic [31:0] ID_VALUE = 32'h4847_4503;
 
   localparam logic [9:0] WORD_ID = 10'h000;
   localparam logic [9:0] WORD_COMMAND = 10'h001;
@@ -38,6 +38,11 @@
   localparam logic [1:0] OP_FLUSH = 2'd1;
   localparam logic [1:0] OP_CLEAR = 2'd2;
 
+  localparam logic [1:0] CAUSE_NONE = 2'd0;
+  localparam logic [1:0] CAUSE_OP = 2'd1;
+  localparam logic [1:0] CAUSE_PENDING = 2'd2;
+  localparam logic [1:0] CAUSE_NOT_READY = 2'd3;
+
   // SYNCHRONIZERS
   logic core_ready_sync;
   logic core_busy_sync;
@@ -120,7 +125,9 @@
   logic write;
   logic busy;
   logic command_finishing;        // end seen, waiting for the core to release
+  logic op_valid;
   logic command_allowed;
+  logic command_write;
   logic command_accept;
 
   assign word = apb_paddr[11:2];
@@ -128,8 +135,28 @@
   assign write = access & apb_pwrite;
 
   assign busy = command_request | command_finishing | core_busy_sync | core_acknowledge_sync;
-  assign command_allowed = ((apb_pwdata[1:0] == OP_FLUSH) | (apb_pwdata[1:0] == OP_CLEAR)) & ~busy & core_ready_sync;
-  assign command_accept = write & (word == WORD_COMMAND) & command_allowed;
+  assign op_valid = (apb_pwdata[1:0] == OP_FLUSH) | (apb_pwdata[1:0] == OP_CLEAR);
+  assign command_allowed = op_valid & ~busy & core_ready_sync;
+  assign command_write = write & (word == WORD_COMMAND);
+  assign command_accept = command_write & command_allowed;
+
+  // REFUSAL CAUSE
+  // The first failing condition of the accept test gives the cause. An accepted write
+  // finds none, so every command write loads the field.
+  logic [1:0] refusal;
+  logic [1:0] refusal_cause;
+
+  always_comb begin
+    if (~op_valid) begin
+      refusal = CAUSE_OP;
+    end else if (busy) begin
+      refusal = CAUSE_PENDING;
+    end else if (~core_ready_sync) begin
+      refusal = CAUSE_NOT_READY;
+    end else begin
+      refusal = CAUSE_NONE;
+    end
+  end
 
   // READ DATA AND ERRORS
   logic [31:0] read_data;
@@ -156,6 +183,7 @@
         read_data[1] = core_ready_sync;
         read_data[3:2] = bank_full_sync;
         read_data[4] = active_format_sync;
+        read_data[6:5] = refusal_cause;
         error = apb_pwrite;
       end
       WORD_IRQ_STATUS: begin
@@ -221,6 +249,7 @@
       irq_enable <= 3'b011;
       irq <= 1'b0;
       waited_previous <= 1'b0;
+      refusal_cause <= CAUSE_NONE;
     end else begin
       if (command_accept) begin
         command_request <= 1'b1;
@@ -237,6 +266,9 @@
       irq_enable <= irq_enable_next;
       irq <= |(irq_status_next & irq_enable_next);
       waited_previous <= core_waited_sync;
+      if (command_write) begin
+        refusal_cause <= refusal;
+      end
     end
   end
 
