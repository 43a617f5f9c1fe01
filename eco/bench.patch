diff -ruN a/tb/hge_tb.sv b/tb/hge_tb.sv
--- a/tb/hge_tb.sv	2026-12-24 15:29:51.005088271 +0000
+++ b/tb/hge_tb.sv	2026-12-24 16:06:28.597252104 +0000
@@ -29,7 +29,7 @@
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h4847_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4847_4502;
 
   localparam logic [31:0] STATUS_BUSY = 32'h01;
   localparam logic [31:0] STATUS_READY = 32'h02;
@@ -38,6 +38,7 @@
   localparam logic [31:0] STATUS_FP32 = 32'h10;
   localparam logic [31:0] IRQ_DONE = 32'h1;
   localparam logic [31:0] IRQ_DROPPED = 32'h2;
+  localparam logic [31:0] IRQ_WAIT = 32'h4;
 
   localparam int OP_FLUSH = 1;
   localparam int OP_CLEAR = 2;
@@ -54,6 +55,7 @@
   localparam int SINK_ALWAYS = 0;
   localparam int SINK_RANDOM = 1;
   localparam int SINK_STALL = 2;
+  localparam int SINK_COUNT = 3;           // takes sink_budget beats, then holds
 
   localparam int SPECIALS = 16;
   localparam logic [15:0] SPECIAL_WEIGHTS [SPECIALS] = '{
@@ -414,6 +416,13 @@
   realtime command_end_time = 0.0;         // req_ready rose at the end of the last command
   bit command_completed = 0;
   bit command_report_lost = 0;             // an APB reset came after the command write
+  realtime command_write_time = 0.0;       // pclk edge that completed the COMMAND write
+  longint command_write_edge = 0;
+  bit command_bank_full = 0;               // the flush's bank was full at the write
+  longint command_free_edge = -1;          // bin 255 of that bank taken
+  realtime command_free_time = 0.0;
+  longint command_close_edge = 0;
+  bit command_waited = 0;
 
   longint ready_rise_edge = 0;
   longint first_accept_edge = -1;
@@ -428,6 +437,41 @@
   logic last_res_last = 1'b0;
   logic [31:0] last_res_data = '0;
 
+  // A flush that finds its bank free drops req_ready at the first edge after the take, and one
+  // that waited at the edge after bin 255 is taken. The monitor reads req_ready before the
+  // edge, so it first sees it low one edge later. Bin 255 taken at the take edge and one edge
+  // after it give the same distance to the close, so only the take edge, learned from flushes
+  // whose bank was free before it, tells no wait from a one-cycle wait.
+  localparam int TAKE_EDGES = 4;           // the core takes a command by this clk edge after its write
+  localparam int CLOSE_EDGES = 2;          // req_ready first read low this many edges after the take or bin 255
+  int take_edges = -1;                     // take edge after the write, from flushes that did not wait
+
+  function automatic void check_flush_close();
+    longint after_write = clk_edges - command_write_edge;
+    longint gap = clk_edges - command_free_edge;
+
+    command_close_edge = clk_edges;
+    command_waited = 0;
+    if (command_free_edge >= 0 && gap < CLOSE_EDGES) begin
+      fail($sformatf("req_ready first read low %0d clk edges after bin 255 of the flush's bank was taken", gap));
+      return;
+    end
+    if (command_free_edge >= 0 && gap == CLOSE_EDGES) begin
+      if (after_write > TAKE_EDGES + CLOSE_EDGES)
+        command_waited = 1;
+      else if (take_edges < 0)
+        fail("bin 255 taken near the take before any take edge was seen, so the wait cannot be told");
+      else
+        command_waited = (command_free_edge - command_write_edge > take_edges);
+    end
+    if (!command_waited) begin
+      if (after_write < 1 + CLOSE_EDGES || after_write > TAKE_EDGES + CLOSE_EDGES)
+        fail($sformatf("flush that did not wait closed the ingress %0d clk edges after its write", after_write));
+      else if (command_free_edge < 0 || gap > CLOSE_EDGES)
+        take_edges = int'(after_write) - CLOSE_EDGES;
+    end
+  endfunction
+
   always @(posedge clk) begin
     logic ready;
     logic valid;
@@ -502,6 +546,8 @@
           if (!ready) begin
             if (rst_n && command_op == OP_FLUSH && packet_count >= RESULT_BANKS)
               fail("req_ready fell while the flush waited for a full bank");
+            else if (rst_n && command_op == OP_FLUSH)
+              check_flush_close();
             close_epoch(command_op, command_format);
             command_state = COMMAND_CLOSED;
           end else if (command_op == OP_FLUSH && packet_count >= RESULT_BANKS) begin
@@ -561,6 +607,11 @@
           packet_head = (packet_head + 1) % PACKET_SLOTS;
           packet_count--;
           packets_drained++;
+          if (command_state == COMMAND_WAITING && command_bank_full && command_free_edge < 0 &&
+              packets_drained == command_drain_mark) begin
+            command_free_edge = clk_edges;
+            command_free_time = $realtime;
+          end
         end
       end
     end
@@ -643,11 +694,17 @@
 
   int sink_mode = SINK_ALWAYS;
   int sink_percent = 50;
+  int sink_budget = 0;
 
   always @(posedge clk)
     case (sink_mode)
       SINK_ALWAYS: res_ready <= 1'b1;
       SINK_RANDOM: res_ready <= ($urandom_range(99) < sink_percent);
+      SINK_COUNT: begin
+        if (res_valid === 1'b1 && res_ready && sink_budget > 0)
+          sink_budget--;
+        res_ready <= (sink_budget > 0);
+      end
       default: res_ready <= 1'b0;
     endcase
 
@@ -757,6 +814,45 @@
       fail($sformatf("%s: irq %0b, expected %0b", what, irq, expected));
   endtask
 
+  // IRQ EDGES
+  // irq is sampled at every falling pclk edge, and a change is placed at the rising edge
+  // half a cycle before, where the registered output changes.
+  logic irq_level = 1'b0;
+  int irq_rises = 0;
+  realtime irq_rise_time = 0.0;
+  realtime irq_change_time = 0.0;
+
+  always @(negedge pclk)
+    if (irq !== irq_level) begin
+      irq_change_time = $realtime - APB_PERIOD / 2.0;
+      if (irq === 1'b1) begin
+        irq_rises++;
+        irq_rise_time = irq_change_time;
+      end
+      irq_level = irq;
+    end
+
+  function automatic bit same_edge(realtime first, realtime second);
+    return first > second - 0.01 && first < second + 0.01;
+  endfunction
+
+  // Called as a write returns. A change of irq must fall on the edge that completed the write.
+  task automatic expect_irq_after_write(logic expected, string what);
+    logic previous = irq_level;
+
+    #(APB_PERIOD / 2.0);
+    if (irq_level !== expected)
+      fail($sformatf("%s: irq %0b after the write, expected %0b", what, irq_level, expected));
+    else if (expected !== previous && !same_edge(irq_change_time, apb_complete_time))
+      fail($sformatf("%s: irq changed at %0.2f ns, the write completed at %0.2f ns",
+                     what, irq_change_time, apb_complete_time));
+  endtask
+
+  task automatic irq_write(logic [11:0] address, logic [31:0] data, logic expected, string what);
+    expect_write(address, data, 0, what);
+    expect_irq_after_write(expected, what);
+  endtask
+
   // Status bits cross through their own synchronizers, so they are read after a settling time.
   task automatic expect_status(logic [31:0] expected, string what);
     wait_pclk(6);
@@ -798,6 +894,11 @@
       command_steady = 1;
       command_take_late = 0;
       command_drain_mark = packets_drained + drains;
+      command_write_time = apb_complete_time;
+      command_write_edge = apb_complete_edge;
+      command_bank_full = (command_op == OP_FLUSH && drains > 0);
+      command_free_edge = -1;
+      command_waited = 0;
       command_state = COMMAND_WAITING;
     end
     if (error === expect_accept)
@@ -1616,7 +1717,7 @@
     if (commands_dropped != 1)
       fail("waiting flush was not withdrawn by the core reset");
     expect_status(STATUS_READY, "idle INT32 after reset mid-flush");
-    expect_read(ADDR_IRQ_STATUS, IRQ_DROPPED, 32'h3, "dropped after reset mid-flush");
+    expect_read(ADDR_IRQ_STATUS, IRQ_DROPPED | IRQ_WAIT, 32'h7, "wait and dropped after reset mid-flush");
     expect_irq(1'b1, "dropped raises irq");
     sink_mode = SINK_ALWAYS;
     wait_clk(600);
@@ -1731,7 +1832,7 @@
     command(OP_CLEAR, INT32, 0, "command in the first cycle after APB reset");
     check_first_cycle("command across APB reset");
     expect_read(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY, "busy right after APB reset");
-    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS cleared by APB reset");
+    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS cleared by APB reset");
     expect_irq(1'b0, "irq after APB reset");
 
     fork
@@ -1750,7 +1851,7 @@
     finish_command("flush that crossed the APB reset");
     drain_results("flush that crossed the APB reset");
     expect_status(STATUS_READY | STATUS_FP32, "FP32 epoch after the waiting flush");
-    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'h3, "done report lost with the APB reset");
+    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'h7, "done and wait reports lost with the APB reset");
     expect_write(ADDR_IRQ_ENABLE, 32'h3, 0, "enable interrupts");
 
     // a new command runs in full, with no stale acknowledge
@@ -1828,8 +1929,8 @@
     // interrupt enables and write-one-to-clear
     expect_write(ADDR_IRQ_ENABLE, 32'h2, 0, "mask done");
     expect_irq(1'b0, "done masked");
-    expect_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFD, 0, "enable done only");
-    expect_read(ADDR_IRQ_ENABLE, 32'h1, 32'hFFFF_FFFF, "IRQ_ENABLE unlisted bits");
+    expect_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFD, 0, "enable done and wait");
+    expect_read(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_WAIT, 32'hFFFF_FFFF, "IRQ_ENABLE unlisted bits");
     expect_irq(1'b1, "done enabled");
     expect_write(ADDR_IRQ_STATUS, IRQ_DROPPED, 0, "clear dropped only");
     expect_read(ADDR_IRQ_STATUS, IRQ_DONE, 32'hFFFF_FFFF, "done kept");
@@ -1871,14 +1972,14 @@
     wait_clk(200);
     command(OP_FLUSH, INT32, 0, "flush while waiting for a bank");
     expect_read(ADDR_COMMAND, 32'h0000_0011, 32'hFFFF_FFFF, "COMMAND keeps the pending word");
-    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "no report while pending");
+    expect_read(ADDR_IRQ_STATUS, IRQ_WAIT, 32'hFFFF_FFFF, "wait the only report while pending");
     sink_mode = SINK_ALWAYS;
     finish_command("pending flush");
     drain_results("pending flush");
-    expect_read(ADDR_IRQ_STATUS, IRQ_DONE, 32'hFFFF_FFFF, "pending flush done");
+    expect_read(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_WAIT, 32'hFFFF_FFFF, "pending flush done");
     expect_write(ADDR_IRQ_STATUS, IRQ_DONE, 0, "clear done");
     wait_pclk(40);
-    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "done reported once");
+    expect_read(ADDR_IRQ_STATUS, IRQ_WAIT, 32'hFFFF_FFFF, "done reported once");
     if (commands_done != 5)
       fail($sformatf("%0d commands ran, expected 5", commands_done));
 
@@ -2083,7 +2184,7 @@
     finish_command("flush that crossed the APB reset");
     wait_beats_sent();
     expect_status(STATUS_READY | STATUS_FP32, "FP32 epoch after the flush that crossed the APB reset");
-    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'h3, "no report for the completion after APB reset");
+    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'h7, "no report for the completion after APB reset");
     wait_pclk(20);
     irq_quiet = 0;
     flush_and_check(INT32, "FP32 epoch after the APB reset");
@@ -2104,7 +2205,7 @@
     if (commands_dropped != dropped_before + 1)
       fail("core reset in the wait: the waiting flush was not withdrawn");
     expect_status(STATUS_READY, "INT32 with empty banks after the core reset");
-    expect_read(ADDR_IRQ_STATUS, IRQ_DROPPED, 32'h3, "dropped report for the waiting flush");
+    expect_read(ADDR_IRQ_STATUS, IRQ_DROPPED | IRQ_WAIT, 32'h7, "wait and dropped reports for the waiting flush");
     expect_irq(1'b1, "dropped raises irq");
     expect_write(ADDR_IRQ_STATUS, 32'h3, 0, "clear dropped");
     sink_mode = SINK_ALWAYS;
@@ -2286,15 +2387,556 @@
     end
   endtask
 
+  // FLUSH-WAIT INTERRUPT
+
+  localparam int WAIT_REPORT_EDGES = 4;    // wait is reported by this pclk edge after the take
+  localparam int HOLD_CYCLES = 120;
+  localparam int SWEEP_FIRST = 14;
+  localparam int SWEEP_LAST = 21;
+  localparam int SWEEP_CASES = SWEEP_LAST - SWEEP_FIRST + 1;
+  localparam int STALL_CYCLES = 4000;
+
+  realtime wait_report_offset = 0.0;       // from the write to the wait report of the last flush
+
+  // Rising clk edges lie at (k + 0.5) * period_ns.
+  function automatic realtime clk_edge_after(realtime moment, int count);
+    int first = int'($ceil((moment - period_ns / 2.0) / period_ns));
+    return period_ns / 2.0 + real'(first + count - 1) * period_ns;
+  endfunction
+
+  // The wait starts at the take, which comes by the fourth clk edge after the write and,
+  // for a flush that waited, before the edge at which bin 255 was taken.
+  function automatic realtime wait_report_deadline();
+    realtime start = clk_edge_after(command_write_time, TAKE_EDGES);
+    if (command_free_edge >= 0 && command_free_time - period_ns < start)
+      start = command_free_time - period_ns;
+    return pclk_edge_after(start, WAIT_REPORT_EDGES);
+  endfunction
+
+  task automatic wait_until(realtime moment);
+    if ($realtime < moment)
+      #(moment - $realtime);
+  endtask
+
+  // The setup phase of the next transfer starts at once, so a write posted here completes
+  // at the second pclk edge.
+  task automatic post_aligned();
+    @(posedge pclk);
+    #(APB_DRIVE_DELAY);
+    apb_idle_time = $realtime;
+  endtask
+
+  // The sink holds bin 255 of the older bank until it is given a budget. It then takes that
+  // beat and streams the next bank up to its own bin 255.
+  task automatic wait_held(string what);
+    int cycles = 0;
+    while (!(packet_count == RESULT_BANKS && result_index == BINS - 1 && sink_budget == 0) && cycles < 2000) begin
+      @(posedge clk);
+      cycles++;
+    end
+    if (cycles == 2000)
+      fail($sformatf("%s: the stream did not stop at bin 255 of a full bank", what));
+  endtask
+
+  task automatic hold_banks(string what);
+    fill_banks(what);
+    sink_budget = BINS - 1;
+    sink_mode = SINK_COUNT;
+    wait_held(what);
+  endtask
+
+  // The release runs in a process of its own, because a fork that joins inside these tasks
+  // breaks the C++ that Verilator splits out of them.
+  bit release_pending = 0;
+  int release_cycles = 0;
+
+  always begin
+    wait (release_pending);
+    wait (sink_budget == 0);
+    repeat (release_cycles) @(negedge clk);
+    sink_budget = BINS;
+    release_pending = 0;
+  end
+
+  task automatic release_after(int cycles);
+    release_cycles = cycles;
+    release_pending = 1;
+  endtask
+
+  task automatic held_flush(int cycles, string what);
+    post_aligned();
+    release_after(cycles);
+    command(OP_FLUSH, INT32, 1, what);
+  endtask
+
+  // IRQ_ENABLE is 0x4 and IRQ_STATUS clear at the write. A flush that waits must raise irq
+  // once, by the deadline and before done, and nothing else may raise it.
+  task automatic check_wait_report(int rises, string what);
+    realtime deadline;
+    logic [31:0] status;
+    logic error;
+
+    wait (command_state != COMMAND_WAITING);
+    if (command_waited) begin
+      deadline = wait_report_deadline();
+      wait_until(deadline + APB_PERIOD);
+      if (irq_rises != rises + 1) begin
+        fail($sformatf("%s: the flush waited, and irq rose %0d times by %0.2f ns", what, irq_rises - rises, deadline));
+        finish_command(what);
+        apb_read(ADDR_IRQ_STATUS, status, error);
+        $display("%s: IRQ_STATUS 0x%08h after done, irq rose %0d times", what, status, irq_rises - rises);
+        expect_write(ADDR_IRQ_STATUS, 32'h7, 0, {what, ", clear reports"});
+        return;
+      end
+      if (irq_rise_time > deadline + 0.01)
+        fail($sformatf("%s: wait reported at %0.2f ns, after the fourth pclk edge from the take (%0.2f ns)",
+                       what, irq_rise_time, deadline));
+      wait_report_offset = irq_rise_time - command_write_time;
+      irq_write(ADDR_IRQ_STATUS, IRQ_WAIT, 1'b0, {what, ", clear wait"});
+      expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ", done not yet set when wait was"});
+    end
+    finish_command(what);
+    expect_read(ADDR_IRQ_STATUS, IRQ_DONE, 32'hFFFF_FFFF, {what, ", done and no further wait report"});
+    if (irq_rises != rises + int'(command_waited))
+      fail($sformatf("%s: irq rose %0d times for a flush that %s", what, irq_rises - rises,
+                     command_waited ? "waited" : "did not wait"));
+    expect_write(ADDR_IRQ_STATUS, IRQ_DONE, 0, {what, ", clear done"});
+  endtask
+
+  // A W1C of wait that completes edges pclk edges after the flush write.
+  task automatic clear_wait_at(int edges, string what);
+    if (edges < 2) begin
+      fail($sformatf("%s: a W1C cannot complete %0d pclk edges after the write", what, edges));
+      return;
+    end
+    if (edges > 2) begin
+      wait_pclk(edges - 2);
+      #(APB_DRIVE_DELAY);
+    end
+    apb_idle_time = $realtime;
+    expect_write(ADDR_IRQ_STATUS, IRQ_WAIT, 0, what);
+    if (!same_edge(apb_complete_time, command_write_time + edges * APB_PERIOD))
+      fail($sformatf("%s: W1C completed %0.2f ns after the flush write", what, apb_complete_time - command_write_time));
+  endtask
+
+  task automatic test_wait_irq();
+    int rises;
+    int take = -1;
+    int report_edges;
+    int one_cycle = -1;
+    longint free_edges [SWEEP_CASES];
+    longint close_edges [SWEEP_CASES];
+    bit waited [SWEEP_CASES];
+    realtime report;
+    string what;
+
+    sink_mode = SINK_ALWAYS;
+
+    // registers
+    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
+    expect_read(ADDR_IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF, "IRQ_ENABLE reset value, wait masked");
+    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
+    expect_write(ADDR_IRQ_ENABLE, IRQ_WAIT, 0, "enable wait alone");
+    expect_read(ADDR_IRQ_ENABLE, IRQ_WAIT, 32'hFFFF_FFFF, "IRQ_ENABLE wait bit");
+    expect_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFB, 0, "enable all but wait");
+    expect_read(ADDR_IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF, "IRQ_ENABLE without wait");
+    expect_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 0, "write of ones to a clear IRQ_STATUS");
+    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS not set by a write");
+    expect_write(ADDR_IRQ_ENABLE, IRQ_WAIT, 0, "enable wait alone");
+    expect_irq(1'b0, "no report after reset");
+
+    // flush into an empty bank
+    push_random_beats(100, INT32, 100, 0, 255, 0);
+    wait_beats_sent();
+    rises = irq_rises;
+    command(OP_FLUSH, INT32, 1, "flush into an empty bank");
+    check_wait_report(rises, "flush into an empty bank");
+    drain_results("flush into an empty bank");
+
+    // Sweep of the release of bin 255 across the take, one clk edge a case. A case that finds
+    // its bank free places the take two edges before req_ready is first read low, and the
+    // first case that waits must take bin 255 one edge after that.
+    hold_banks("sweep");
+    for (int index = 0; index < SWEEP_CASES; index++) begin
+      what = $sformatf("sweep case %0d", index);
+      push_random_beats(40, INT32, 100, 0, 255, 0);
+      wait_beats_sent();
+      rises = irq_rises;
+      held_flush(SWEEP_FIRST + index, what);
+      check_wait_report(rises, what);
+      free_edges[index] = command_free_edge < 0 ? -100 : command_free_edge - command_write_edge;
+      close_edges[index] = command_close_edge - command_write_edge;
+      waited[index] = command_waited;
+      $display("%s: bin 255 at clk edge %0d after the write, req_ready first low at %0d, wait %0b, report %0.2f ns after the write",
+               what, free_edges[index], close_edges[index], waited[index], waited[index] ? wait_report_offset : 0.0);
+      wait_held(what);
+    end
+    for (int index = 0; index < SWEEP_CASES; index++)
+      if (!waited[index]) begin
+        if (take >= 0 && close_edges[index] - CLOSE_EDGES != take)
+          fail($sformatf("sweep case %0d: req_ready first read low at edge %0d, which moves the take from edge %0d",
+                         index, close_edges[index], take));
+        take = int'(close_edges[index]) - CLOSE_EDGES;
+      end else if (index > 0 && !waited[index - 1] && free_edges[index] == take + 1 && free_edges[index - 1] == take)
+        one_cycle = index;
+    if (waited[0] || !waited[SWEEP_CASES - 1])
+      fail("sweep: the cases do not reach from a free bank to a wait");
+    if (one_cycle < 0)
+      fail("sweep: no case took bin 255 one clk edge after the take");
+    else
+      $display("sweep: take at clk edge %0d after the write, one-cycle wait in case %0d", take, one_cycle);
+
+    // W1C against a new report
+    // With the clocks in a fixed phase, every flush that waits from its take reports at the
+    // same pclk edge after its write, which a long wait measures first.
+    rises = irq_rises;
+    held_flush(HOLD_CYCLES, "long wait");
+    check_wait_report(rises, "long wait");
+    report_edges = int'($floor(wait_report_offset / APB_PERIOD + 0.5));
+    wait_held("long wait");
+
+    held_flush(HOLD_CYCLES, "wait left set");
+    finish_command("wait left set");
+    expect_write(ADDR_IRQ_STATUS, IRQ_DONE, 0, "clear done alone");
+    expect_read(ADDR_IRQ_STATUS, IRQ_WAIT, 32'hFFFF_FFFF, "wait left set");
+    wait_held("wait left set");
+
+    for (int shift = -1; shift <= 1; shift++) begin
+      what = $sformatf("W1C of wait %0d pclk edges from the new report", shift);
+      held_flush(HOLD_CYCLES, what);
+      report = command_write_time + report_edges * APB_PERIOD;
+      clear_wait_at(report_edges + shift, what);
+      if (shift < 0) begin
+        expect_irq_after_write(1'b0, what);
+        wait_until(report + APB_PERIOD);
+        if (irq_level !== 1'b1 || !same_edge(irq_rise_time, report))
+          fail($sformatf("%s: irq %0b, last rise %0.2f ns after the write, not at the report edge",
+                         what, irq_level, irq_rise_time - command_write_time));
+      end else if (shift == 0)
+        expect_irq_after_write(1'b1, what);
+      else
+        expect_irq_after_write(1'b0, what);
+      expect_read(ADDR_IRQ_STATUS, (shift > 0) ? 32'h0 : IRQ_WAIT, 32'hFFFF_FFFF, {what, ", IRQ_STATUS"});
+      if (command_state != COMMAND_WAITING)
+        fail($sformatf("%s: the wait ended before the W1C was checked", what));
+      rises = irq_rises;
+      finish_command(what);
+      expect_read(ADDR_IRQ_STATUS, IRQ_DONE | ((shift > 0) ? 32'h0 : IRQ_WAIT), 32'hFFFF_FFFF, {what, ", after done"});
+      if (irq_rises != rises)
+        fail($sformatf("%s: irq rose again", what));
+      expect_write(ADDR_IRQ_STATUS, IRQ_DONE, 0, "clear done alone");
+      wait_held(what);
+    end
+
+    // waiting flush written in the transfer after busy reads 0 for another waiting flush
+    held_flush(HOLD_CYCLES, "waiting flush before a back-to-back one");
+    wait_clk(60);
+    irq_write(ADDR_IRQ_STATUS, IRQ_WAIT, 1'b0, "clear the first wait");
+    finish_command("waiting flush before a back-to-back one");
+    rises = irq_rises;
+    release_after(HOLD_CYCLES);
+    command(OP_FLUSH, INT32, 1, "waiting flush written as busy read 0");
+    wait (command_state != COMMAND_WAITING);
+    if (!command_waited)
+      fail("back-to-back waiting flush: the second flush did not wait");
+    report = wait_report_deadline();
+    wait_until(report + APB_PERIOD);
+    if (irq_rises != rises + 1 || irq_rise_time > report + 0.01)
+      fail($sformatf("back-to-back waiting flush: %0d wait reports by %0.2f ns", irq_rises - rises, report));
+    finish_command("waiting flush written as busy read 0");
+    expect_read(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_WAIT, 32'hFFFF_FFFF, "reports of both back-to-back flushes");
+    irq_write(ADDR_IRQ_STATUS, 32'h7, 1'b0, "clear reports");
+    wait_held("back-to-back waiting flushes");
+
+    // clear with both banks full
+    rises = irq_rises;
+    command(OP_CLEAR, INT32, 1, "clear with both banks full");
+    check_wait_report(rises, "clear with both banks full");
+
+    // wait masked
+    irq_write(ADDR_IRQ_ENABLE, 32'h3, 1'b0, "mask wait");
+    rises = irq_rises;
+    held_flush(HOLD_CYCLES, "masked wait");
+    wait (command_state != COMMAND_WAITING);
+    if (!command_waited)
+      fail("masked wait: the flush did not wait");
+    if (irq_rises != rises)
+      fail("masked wait: irq rose during the wait");
+    expect_read(ADDR_IRQ_STATUS, IRQ_WAIT, 32'hFFFF_FFFF, "masked wait recorded");
+    finish_command("masked wait");
+    expect_read(ADDR_IRQ_STATUS, IRQ_WAIT | IRQ_DONE, 32'hFFFF_FFFF, "masked wait and done");
+    if (irq_level !== 1'b1 || irq_rises != rises + 1)
+      fail("masked wait: irq did not rise once for done");
+    irq_write(ADDR_IRQ_STATUS, IRQ_DONE, 1'b0, "clear done, wait still masked");
+    irq_write(ADDR_IRQ_ENABLE, IRQ_WAIT, 1'b1, "unmask the recorded wait");
+    irq_write(ADDR_IRQ_STATUS, IRQ_WAIT, 1'b0, "clear wait");
+
+    sink_mode = SINK_ALWAYS;
+    drain_results("end of the wait interrupt run");
+  endtask
+
+  // LONG STALL IN THE WAIT
+
+  task automatic test_wait_stall();
+    int rises;
+    realtime deadline;
+
+    expect_write(ADDR_IRQ_ENABLE, IRQ_WAIT, 0, "enable wait alone");
+    fill_banks("long stall");
+    valid_percent = 50;
+    push_random_beats(STALL_CYCLES, epoch_format, 90, 0, 255, 0);
+    wait_clk(20);
+    rises = irq_rises;
+    command(OP_FLUSH, FP32, 1, "flush behind a long stall");
+    deadline = pclk_edge_after(clk_edge_after(command_write_time, TAKE_EDGES), WAIT_REPORT_EDGES);
+    wait_until(deadline + APB_PERIOD);
+    if (irq_rises != rises + 1 || irq_rise_time > deadline + 0.01)
+      fail($sformatf("long stall: %0d wait reports by %0.2f ns", irq_rises - rises, deadline));
+    irq_write(ADDR_IRQ_STATUS, IRQ_WAIT, 1'b0, "long stall, clear wait");
+    rises = irq_rises;
+
+    wait_clk(STALL_CYCLES);
+    if (command_state != COMMAND_WAITING || req_ready !== 1'b1)
+      fail("long stall: the flush left its wait while the stream was stalled");
+    if (irq_rises != rises)
+      fail("long stall: wait reported again during the stall");
+    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "long stall, no second report");
+
+    // The bank then streams under heavy back-pressure, which ends the wait.
+    sink_mode = SINK_RANDOM;
+    sink_percent = 15;
+    wait (command_state != COMMAND_WAITING);
+    if (!command_waited)
+      fail("long stall: the flush was not seen to wait");
+    finish_command("flush behind a long stall");
+    expect_read(ADDR_IRQ_STATUS, IRQ_DONE, 32'hFFFF_FFFF, "long stall, done and a single wait report");
+    if (irq_rises != rises)
+      fail("long stall: wait reported again after the stall");
+
+    sink_mode = SINK_ALWAYS;
+    valid_percent = 100;
+    wait_beats_sent();
+    drain_results("long stall");
+    expect_status(STATUS_READY | STATUS_FP32, "FP32 epoch after the long stall");
+    flush_and_check(INT32, "after the long stall");
+  endtask
+
+  // CORE RESET IN THE WAIT
+
+  // The core reset acts at the first clk edge after both the latest take and the given
+  // number of pclk edges after the write. Gives the report edge that raised irq, or -1.
+  task automatic reset_in_wait(int edges, logic [31:0] enable, output realtime report, output logic [31:0] status);
+    int rises;
+    int dropped_before;
+    realtime act;
+    logic error;
+    string what = $sformatf("core reset %0d pclk edges into the wait, irq on 0x%0h", edges, enable);
+
+    expect_write(ADDR_IRQ_ENABLE, enable, 0, what);
+    fill_banks(what);
+    rises = irq_rises;
+    dropped_before = commands_dropped;
+    post_aligned();
+    command(OP_FLUSH, FP32, 1, what);
+    act = clk_edge_after(command_write_time, TAKE_EDGES) + 0.1;
+    if (act < command_write_time + edges * APB_PERIOD)
+      act = command_write_time + edges * APB_PERIOD;
+    act = clk_edge_after(act, 1);
+    wait_until(act - 1.5 * period_ns);
+    rst_n = 1'b0;
+    wait_clk(8);
+    @(negedge clk);
+    rst_n = 1'b1;
+    wait_core_ready(what);
+    wait_status_ready(what);
+    if (commands_dropped != dropped_before + 1)
+      fail($sformatf("%s: the flush was not withdrawn", what));
+    wait_pclk(10);
+    apb_read(ADDR_IRQ_STATUS, status, error);
+    if (error || !(status & IRQ_DROPPED))
+      fail($sformatf("%s: IRQ_STATUS 0x%08h, no dropped report", what, status));
+    report = (irq_rises == rises + 1) ? irq_rise_time - command_write_time : -1.0;
+    if (irq_rises > rises + 1)
+      fail($sformatf("%s: irq rose %0d times", what, irq_rises - rises));
+    if (edges >= 3 && !(status & IRQ_WAIT))
+      fail($sformatf("%s: no wait report after %0d pclk edges of the wait", what, edges));
+    if (edges >= 3 && enable == IRQ_WAIT &&
+        report > pclk_edge_after(clk_edge_after(command_write_time, TAKE_EDGES), WAIT_REPORT_EDGES) - command_write_time + 0.01)
+      fail($sformatf("%s: wait reported %0.2f ns after the write, after the fourth pclk edge from the take", what, report));
+    expect_write(ADDR_IRQ_STATUS, 32'h7, 0, what);
+    sink_mode = SINK_ALWAYS;
+  endtask
+
+  task automatic test_wait_core_reset();
+    realtime wait_report;
+    realtime dropped_report;
+    logic [31:0] wait_status;
+    logic [31:0] dropped_status;
+    realtime start;
+    int rises;
+
+    // Each short case runs twice with one report on irq, and the two report edges are compared.
+    for (int edges = 0; edges <= 3; edges += 3) begin
+      reset_in_wait(edges, IRQ_WAIT, wait_report, wait_status);
+      reset_in_wait(edges, IRQ_DROPPED, dropped_report, dropped_status);
+      $display("core reset %0d pclk edges into the wait: IRQ_STATUS 0x%0h and 0x%0h, wait at %0.2f ns, dropped at %0.2f ns",
+               edges, wait_status, dropped_status, wait_report, dropped_report);
+      if ((wait_status & IRQ_WAIT) && (wait_report < 0.0 || dropped_report < 0.0 || wait_report > dropped_report - 0.01))
+        fail($sformatf("core reset %0d pclk edges into the wait: wait at %0.2f ns is not before dropped at %0.2f ns",
+                       edges, wait_report, dropped_report));
+    end
+
+    // long wait, then an access in the first APB cycle after the sweep
+    expect_write(ADDR_IRQ_ENABLE, IRQ_WAIT, 0, "enable wait alone");
+    fill_banks("core reset in a long wait");
+    push_random_beats(400, INT32, 90, 0, 255, 0);
+    rises = irq_rises;
+    command(OP_FLUSH, FP32, 1, "flush in a long wait at core reset");
+    wait_clk(300);
+    if (command_state != COMMAND_WAITING || irq_rises != rises + 1 ||
+        irq_rise_time > pclk_edge_after(clk_edge_after(command_write_time, TAKE_EDGES), WAIT_REPORT_EDGES) + 0.01)
+      fail("core reset in a long wait: wait not reported once by its deadline");
+    core_reset(20);
+    sink_mode = SINK_ALWAYS;
+    wait_core_ready("core reset in a long wait");
+    @(posedge pclk);
+    #(APB_DRIVE_DELAY);
+    start = $realtime;
+    apb_idle_time = start;
+    expect_read(ADDR_IRQ_STATUS, IRQ_WAIT, IRQ_WAIT, "read in the first APB cycle after the sweep");
+    check_setup_now(start, "read in the first APB cycle after the sweep");
+    irq_write(ADDR_IRQ_ENABLE, 32'h7, 1'b1, "write in the second APB cycle after the sweep");
+    check_setup_now(start + 2.0 * APB_PERIOD, "write in the second APB cycle after the sweep");
+    expect_read(ADDR_IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE after the core reset");
+    wait_status_ready("core reset in a long wait");
+    expect_read(ADDR_IRQ_STATUS, IRQ_WAIT | IRQ_DROPPED, 32'hFFFF_FFFF, "wait and dropped for the long wait");
+    wait_beats_sent();
+    flush_and_check(INT32, "flush after the core reset in a long wait");
+    expect_read(ADDR_IRQ_STATUS, 32'h7, 32'hFFFF_FFFF, "all three reports");
+
+    // irq against each bit, with the same steps for every bit
+    irq_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "mask all");
+    for (int index = 0; index < 3; index++) begin
+      automatic logic [31:0] mask = 32'h1 << index;
+      automatic logic [31:0] left = 32'h7 & ~((mask << 1) - 32'h1);
+      irq_write(ADDR_IRQ_ENABLE, mask, 1'b1, $sformatf("enable bit %0d alone", index));
+      irq_write(ADDR_IRQ_ENABLE, 32'h7 & ~mask, left != 0, $sformatf("enable all but bit %0d", index));
+      irq_write(ADDR_IRQ_ENABLE, mask, 1'b1, $sformatf("enable bit %0d alone again", index));
+      irq_write(ADDR_IRQ_STATUS, mask, 1'b0, $sformatf("W1C of bit %0d", index));
+      expect_read(ADDR_IRQ_STATUS, left, 32'hFFFF_FFFF, $sformatf("IRQ_STATUS after the W1C of bit %0d", index));
+      irq_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0, $sformatf("mask all after bit %0d", index));
+    end
+  endtask
+
+  // APB RESET IN THE WAIT
+
+  task automatic first_access_time(output realtime start);
+    wait (presetn === 1'b1);
+    wait (apb_pready === 1'b1);
+    #(APB_DRIVE_DELAY);
+    start = $realtime;
+    apb_idle_time = start;
+  endtask
+
+  task automatic test_wait_apb_reset();
+    realtime start;
+
+    // reset after the wait report
+    expect_write(ADDR_IRQ_ENABLE, IRQ_WAIT, 0, "enable wait alone");
+    fill_banks("APB reset after the wait report");
+    command(OP_FLUSH, FP32, 1, "flush to FP32 reported waiting");
+    wait_clk(100);
+    expect_read(ADDR_IRQ_STATUS, IRQ_WAIT, 32'hFFFF_FFFF, "wait reported before the APB reset");
+    if (irq !== 1'b1)
+      fail("wait report did not raise irq before the APB reset");
+    apb_reset(4);
+    irq_quiet = 1;
+    first_access_time(start);
+    expect_write(ADDR_IRQ_ENABLE, 32'h7, 0, "write in the first cycle after apb_pready rose");
+    check_setup_now(start, "write in the first cycle after apb_pready rose");
+    expect_read(ADDR_IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE written after the APB reset");
+    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS cleared by the APB reset in the wait");
+    expect_read(ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND after the APB reset in the wait");
+    expect_read(ADDR_STATUS, STATUS_BUSY | STATUS_READY | STATUS_BANK0 | STATUS_BANK1, 32'h1F,
+                "busy through the wait after the APB reset");
+    wait_clk(200);
+    if (command_state != COMMAND_WAITING)
+      fail("APB reset after the wait report: the flush left its wait");
+    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "wait not reported again after the APB reset");
+    sink_mode = SINK_ALWAYS;
+    finish_command("flush that crossed the APB reset after its report");
+    start = $realtime;
+    command(OP_FLUSH, INT32, 1, "flush in the transfer after busy read 0");
+    check_setup_now(start, "flush in the transfer after busy read 0");
+    irq_quiet = 0;
+    expect_read(ADDR_STATUS, STATUS_FP32, STATUS_FP32, "FP32 epoch after the flush that crossed the APB reset");
+    finish_command("flush in the transfer after busy read 0");
+    expect_read(ADDR_IRQ_STATUS, IRQ_DONE | (command_waited ? IRQ_WAIT : 32'h0), 32'hFFFF_FFFF,
+                "reports of the flush written after the APB reset");
+    expect_write(ADDR_IRQ_STATUS, 32'h7, 0, "clear reports");
+    drain_results("APB reset after the wait report");
+
+    // reset that acts one pclk edge after the write completes, before any report
+    expect_write(ADDR_IRQ_ENABLE, IRQ_WAIT, 0, "enable wait alone");
+    fill_banks("APB reset across the write");
+    post_aligned();
+    fork
+      begin
+        @(posedge pclk);
+        apb_reset(4);
+      end
+    join_none
+    command(OP_FLUSH, FP32, 1, "flush written as presetn falls");
+    wait (presetn === 1'b1);
+    command_report_lost = 1;
+    irq_quiet = 1;
+    first_access_time(start);
+    expect_write(ADDR_IRQ_ENABLE, 32'h7, 0, "write in the first cycle after apb_pready rose");
+    check_setup_now(start, "write in the first cycle after apb_pready rose");
+    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after the APB reset across the write");
+    expect_read(ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND after the APB reset across the write");
+    wait_clk(300);
+    if (command_state != COMMAND_WAITING || req_ready !== 1'b1)
+      fail("APB reset across the write: the flush did not wait");
+    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "no wait report after the APB reset across the write");
+    sink_mode = SINK_ALWAYS;
+    finish_command("flush written as presetn falls");
+    drain_results("APB reset across the write");
+    expect_status(STATUS_READY | STATUS_FP32, "FP32 epoch after the flush written as presetn fell");
+    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "no report for the flush written as presetn fell");
+    irq_quiet = 0;
+
+    // the flush ends inside a long APB reset, and a command follows in the first cycle
+    fill_banks("flush ending inside an APB reset");
+    command(OP_FLUSH, FP32, 1, "flush ending inside an APB reset");
+    wait_clk(100);
+    fork
+      apb_reset(80);
+    join_none
+    wait (presetn === 1'b0);
+    sink_mode = SINK_ALWAYS;
+    wait (command_state == COMMAND_IDLE);
+    if (presetn !== 1'b0)
+      fail("flush ending inside an APB reset: it outlasted the reset");
+    first_access_time(start);
+    command(OP_FLUSH, INT32, 1, "flush written as apb_pready rises after the completion");
+    check_setup_now(start, "flush written as apb_pready rises after the completion");
+    finish_command("flush written as apb_pready rises after the completion");
+    expect_read(ADDR_IRQ_STATUS, IRQ_DONE | (command_waited ? IRQ_WAIT : 32'h0), 32'hFFFF_FFFF,
+                "reports of the flush written as apb_pready rose");
+    drain_results("flush ending inside an APB reset");
+  endtask
+
   // RUNS
 
   // Each run sits in its own process, which keeps every generated function small enough
   // for a quick C++ build.
-  localparam int RUN_NAMES = 17;
+  localparam int RUN_NAMES = 21;
   localparam string RUN_NAME [RUN_NAMES] = '{
     "workload", "single_bin", "forward", "specials", "format", "stall",
     "core_reset", "apb_reset", "commands", "flush_traffic", "random", "long_run",
-    "flush_wait", "wait_resets", "irq_back_to_back", "apb_reset_command", "reset_latency"
+    "flush_wait", "wait_resets", "irq_back_to_back", "apb_reset_command", "reset_latency",
+    "wait_irq", "wait_stall", "wait_core_reset", "wait_apb_reset"
   };
 
   int run = -1;
@@ -2385,5 +3027,9 @@
   initial begin wait (run == 14); test_irq_back_to_back(); end_run(); end
   initial begin wait (run == 15); test_apb_reset_command(); end_run(); end
   initial begin wait (run == 16); test_reset_latency(); end_run(); end
+  initial begin wait (run == 17); test_wait_irq(); end_run(); end
+  initial begin wait (run == 18); test_wait_stall(); end_run(); end
+  initial begin wait (run == 19); test_wait_core_reset(); end_run(); end
+  initial begin wait (run == 20); test_wait_apb_reset(); end_run(); end
 
 endmodule
