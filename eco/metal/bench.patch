--- a/tb/hge_tb.sv
+++ b/tb/hge_tb.sv
@@ -29,19 +29,25 @@
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h4847_4502;
+  localparam logic [31:0] ID_VALUE = 32'h4847_4503;
 
   localparam logic [31:0] STATUS_BUSY = 32'h01;
   localparam logic [31:0] STATUS_READY = 32'h02;
   localparam logic [31:0] STATUS_BANK0 = 32'h04;
   localparam logic [31:0] STATUS_BANK1 = 32'h08;
   localparam logic [31:0] STATUS_FP32 = 32'h10;
+  localparam logic [31:0] STATUS_CAUSE = 32'h60;   // refusal cause, bits [6:5]
+  localparam logic [31:0] STATUS_RESERVED = 32'hFFFF_FF80;
   localparam logic [31:0] IRQ_DONE = 32'h1;
   localparam logic [31:0] IRQ_DROPPED = 32'h2;
   localparam logic [31:0] IRQ_WAIT = 32'h4;
 
   localparam int OP_FLUSH = 1;
   localparam int OP_CLEAR = 2;
+  localparam int CAUSE_NONE = 0;
+  localparam int CAUSE_OP = 1;
+  localparam int CAUSE_PENDING = 2;
+  localparam int CAUSE_READY = 3;
   localparam int INT32 = 0;
   localparam int FP32 = 1;
 
@@ -876,8 +882,7 @@
 
   // COMMANDS
 
-  task automatic write_command(logic [31:0] word, bit expect_accept, string what);
-    logic error;
+  task automatic try_command(logic [31:0] word, output logic error, input string what);
     int drains;
 
     apb_write(ADDR_COMMAND, word, error);
@@ -901,6 +906,12 @@
       command_waited = 0;
       command_state = COMMAND_WAITING;
     end
+  endtask
+
+  task automatic write_command(logic [31:0] word, bit expect_accept, string what);
+    logic error;
+
+    try_command(word, error, what);
     if (error === expect_accept)
       fail($sformatf("%s: COMMAND write 0x%08h gave pslverr %0b", what, word, error));
   endtask
@@ -1831,7 +1842,8 @@
     wait_pclk(3);
     command(OP_CLEAR, INT32, 0, "command in the first cycle after APB reset");
     check_first_cycle("command across APB reset");
-    expect_read(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY, "busy right after APB reset");
+    expect_read(ADDR_STATUS, STATUS_BUSY | (CAUSE_PENDING << 5), STATUS_BUSY | STATUS_CAUSE,
+                "busy and refusal cause right after APB reset");
     expect_read(ADDR_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS cleared by APB reset");
     expect_irq(1'b0, "irq after APB reset");
 
@@ -1910,7 +1922,7 @@
     expect_read_error(12'h80C, "read of 0x80C");
     expect_read_error(12'hFFC, "read of 0xFFC");
     expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after refused writes");
-    expect_read(ADDR_STATUS, STATUS_READY, 32'hFFFF_FFFF, "STATUS after refused writes");
+    expect_read(ADDR_STATUS, STATUS_READY | (CAUSE_OP << 5), 32'hFFFF_FFFF, "STATUS after refused writes");
     expect_read(ADDR_IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF, "IRQ_ENABLE after refused writes");
     expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after refused writes");
     wait_clk(100);
@@ -2927,16 +2939,347 @@
     drain_results("flush ending inside an APB reset");
   endtask
 
+  // REFUSAL CAUSE
+
+  function automatic logic [31:0] cause_status(int cause);
+    return 32'(cause) << 5;
+  endfunction
+
+  // Order of the conditions of an accepted COMMAND write, with busy and core ready as STATUS
+  // reads them at the edge that completes the write.
+  function automatic int expected_cause(logic [31:0] word, logic [31:0] status);
+    if (word[1:0] != 2'(OP_FLUSH) && word[1:0] != 2'(OP_CLEAR))
+      return CAUSE_OP;
+    if (status[0])
+      return CAUSE_PENDING;
+    if (!status[1])
+      return CAUSE_READY;
+    return CAUSE_NONE;
+  endfunction
+
+  // The reserved bits are checked in every read, the bits under mask against others.
+  task automatic expect_cause(int cause, logic [31:0] others, logic [31:0] mask, string what);
+    logic [31:0] status;
+    logic error;
+
+    apb_read(ADDR_STATUS, status, error);
+    if (error)
+      fail($sformatf("%s: STATUS read completed with pslverr", what));
+    else if (status[6:5] !== 2'(cause))
+      fail($sformatf("%s: refusal cause %0d, expected %0d (STATUS 0x%08h)", what, status[6:5], cause, status));
+    else if ((status & (mask | STATUS_RESERVED)) !== (others & mask))
+      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h", what, status,
+                     others | cause_status(cause), mask | STATUS_CAUSE | STATUS_RESERVED));
+  endtask
+
+  task automatic refuse(logic [31:0] word, int cause, logic [31:0] others, logic [31:0] mask, string what);
+    write_command(word, 0, what);
+    expect_cause(cause, others, mask, what);
+  endtask
+
+  task automatic test_refusal_cause();
+    logic error;
+    int refused;
+
+    sink_mode = SINK_ALWAYS;
+
+    // after the APB reset of power-up
+    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID of release 2.2");
+    expect_read(ADDR_STATUS, STATUS_READY, 32'hFFFF_FFFF, "no refusal cause after APB reset");
+
+    // op field alone
+    refuse(32'h0000_0000, CAUSE_OP, STATUS_READY, 32'h1F, "op 0");
+    expect_cause(CAUSE_OP, STATUS_READY, 32'h1F, "second STATUS read after op 0");
+    expect_cause(CAUSE_OP, STATUS_READY, 32'h1F, "third STATUS read after op 0");
+
+    // accesses that end with pslverr leave the field
+    expect_write(ADDR_ID, 32'hFFFF_FFFF, 1, "write to ID");
+    expect_write(ADDR_STATUS, 32'h0000_0000, 1, "write of 0 to STATUS");
+    expect_cause(CAUSE_OP, STATUS_READY, 32'h1F, "after writes to ID and STATUS");
+    expect_write(ADDR_STATUS, 32'hFFFF_FF9F, 1, "write of ones to STATUS");
+    expect_write(12'h014, 32'h0000_0001, 1, "write to 0x014");
+    expect_write(12'hFFC, 32'hFFFF_FFFF, 1, "write to 0xFFC");
+    expect_read_error(12'h018, "read of 0x018");
+    expect_read_error(12'h80C, "read of 0x80C");
+    expect_cause(CAUSE_OP, STATUS_READY, 32'h1F, "after accesses that end with pslverr");
+
+    // other accesses leave it as well
+    expect_read(ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND after a refused op 0");
+    expect_write(ADDR_IRQ_ENABLE, 32'h7, 0, "enable every interrupt");
+    expect_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 0, "clear every report");
+    expect_read(ADDR_IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE read");
+    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID read");
+    expect_cause(CAUSE_OP, STATUS_READY, 32'h1F, "after accesses that complete normally");
+    refuse(32'h0000_0013, CAUSE_OP, STATUS_READY, 32'h1F, "op 3 with FP32");
+    refuse(32'hFFFF_FFFC, CAUSE_OP, STATUS_READY, 32'h1F, "op 0 with every other bit set");
+    expect_write(ADDR_IRQ_ENABLE, 32'h3, 0, "IRQ_ENABLE back to 0x3");
+
+    // an accepted flush clears the field at its own edge
+    push_random_beats(200, INT32, 100, 0, 255, 0);
+    wait_beats_sent();
+    command(OP_FLUSH, INT32, 1, "flush after op 0");
+    expect_cause(CAUSE_NONE, STATUS_BUSY, STATUS_BUSY, "accepted flush clears the cause");
+
+    // against the pending flush, with the op checked first
+    refuse(32'h0000_0002, CAUSE_PENDING, STATUS_BUSY | STATUS_READY, STATUS_BUSY | STATUS_READY,
+           "clear while a flush is pending");
+    refuse(32'h0000_0010, CAUSE_OP, STATUS_BUSY, STATUS_BUSY, "op 0 while a flush is pending");
+    refuse(32'hFFFF_FFFD, CAUSE_PENDING, STATUS_BUSY, STATUS_BUSY, "flush with every other bit set while pending");
+    refuse(32'h0000_0003, CAUSE_OP, STATUS_BUSY, STATUS_BUSY, "op 3 while a flush is pending");
+    refuse(32'hFFFF_FFEE, CAUSE_PENDING, STATUS_BUSY, STATUS_BUSY, "clear with other bits set while pending");
+    finish_command("flush after op 0");
+    drain_results("flush after op 0");
+    wait_pclk(6);
+    expect_cause(CAUSE_PENDING, STATUS_READY, 32'h1F, "cause kept through the end of the command");
+    expect_read(ADDR_COMMAND, 32'h1, 32'hFFFF_FFFF, "COMMAND keeps the accepted flush");
+
+    // busy held after req_ready rises at the end of a clear
+    command(OP_CLEAR, FP32, 1, "clear to FP32");
+    expect_cause(CAUSE_NONE, STATUS_BUSY, STATUS_BUSY, "accepted clear clears the cause");
+    wait (command_state == COMMAND_IDLE);
+    refused = 0;
+    do begin
+      try_command(OP_CLEAR, error, "clear after req_ready rose");
+      if (error) begin
+        refused++;
+        expect_cause(CAUSE_PENDING, 32'h0, 32'h0, $sformatf("clear %0d while busy is held after req_ready rose", refused));
+      end
+    end while (error && refused < 8);
+    if (refused == 0)
+      fail("no clear landed while busy was held after req_ready rose");
+    if (error)
+      fail("clear still refused 8 writes after req_ready rose");
+    else
+      expect_cause(CAUSE_NONE, STATUS_BUSY, STATUS_BUSY, "clear accepted once busy fell");
+    $display("refusal cause: %0d clears refused while busy was held after req_ready rose", refused);
+    finish_command("clear after req_ready rose");
+    expect_write(ADDR_IRQ_STATUS, 32'h7, 0, "clear reports");
+
+    // in the wait of a flush for its bank
+    fill_banks("refusal in the wait");
+    push_random_beats(100, INT32, 100, 0, 255, 0);
+    wait_beats_sent();
+    command(OP_FLUSH, FP32, 1, "flush waiting for a bank");
+    wait_clk(200);
+    if (command_state != COMMAND_WAITING || req_ready !== 1'b1)
+      fail("flush did not wait for a bank with the ingress open");
+    refuse(32'h0000_0011, CAUSE_PENDING, STATUS_BUSY | STATUS_READY | STATUS_BANK0 | STATUS_BANK1, 32'h1F,
+           "flush in the wait of a flush");
+    refuse(32'h0000_0000, CAUSE_OP, STATUS_BUSY | STATUS_READY | STATUS_BANK0 | STATUS_BANK1, 32'h1F,
+           "op 0 in the wait of a flush");
+    refuse(32'h0000_0002, CAUSE_PENDING, STATUS_BUSY | STATUS_READY | STATUS_BANK0 | STATUS_BANK1, 32'h1F,
+           "clear in the wait of a flush");
+    expect_read(ADDR_COMMAND, 32'h0000_0011, 32'hFFFF_FFFF, "COMMAND keeps the waiting flush");
+    sink_mode = SINK_ALWAYS;
+    finish_command("flush waiting for a bank");
+    drain_results("flush waiting for a bank");
+    wait_pclk(6);
+    expect_cause(CAUSE_PENDING, STATUS_READY | STATUS_FP32, 32'h1F, "cause kept after the waiting flush");
+
+    // an APB reset clears the field, and the first access after it sees that
+    fork
+      apb_reset(5);
+    join_none
+    wait_pclk(3);
+    expect_read(ADDR_STATUS, STATUS_READY | STATUS_FP32, 32'hFFFF_FFFF, "APB reset clears the cause");
+    check_first_cycle("STATUS read across APB reset");
+
+    // refused in the first cycle that the APB side answers
+    fork
+      apb_reset(5);
+    join_none
+    wait_pclk(3);
+    write_command(32'h0000_0003, 0, "op 3 across APB reset");
+    check_first_cycle("op 3 across APB reset");
+    expect_cause(CAUSE_OP, STATUS_READY | STATUS_FP32, 32'h1F, "op 3 in the first cycle after APB reset");
+
+    apb_reset(4);
+    wait (apb_pready === 1'b1);
+    #(APB_DRIVE_DELAY);
+    apb_idle_time = $realtime;
+    expect_read(ADDR_STATUS, STATUS_READY | STATUS_FP32, 32'hFFFF_FFFF, "STATUS as apb_pready rises");
+    write_command(32'h0000_0000, 0, "op 0 after APB reset");
+    expect_cause(CAUSE_OP, STATUS_READY | STATUS_FP32, 32'h1F, "op 0 in the second transfer after APB reset");
+
+    // a flush whose setup phase is in the first cycle that apb_pready is high
+    apb_reset(4);
+    wait (apb_pready === 1'b1);
+    #(APB_DRIVE_DELAY);
+    apb_idle_time = $realtime;
+    command(OP_FLUSH, INT32, 1, "flush as apb_pready rises");
+    expect_cause(CAUSE_NONE, STATUS_BUSY, STATUS_BUSY, "flush as apb_pready rises");
+    refuse(32'h0000_0001, CAUSE_PENDING, STATUS_BUSY, STATUS_BUSY, "flush behind the flush as apb_pready rises");
+    finish_command("flush as apb_pready rises");
+    drain_results("flush as apb_pready rises");
+    expect_status(STATUS_READY, "INT32 epoch after the refusal run");
+  endtask
+
+  // CORE RESET AND REFUSAL CAUSE
+
+  localparam realtime REFUSAL_RESET_DELAY = 10.3;   // rst_n falls 1.3 ns after the next pclk edge
+  localparam realtime REFUSAL_RESET_LENGTH = 30.0;
+  localparam int REFUSAL_FIRST = 2;
+  localparam int REFUSAL_LAST = 13;
+
+  // The probe completes at the given pclk edge after the transfer that has just returned.
+  // A write is followed at once by a STATUS read, which returns the cause.
+  task automatic probe_at(realtime origin, int edges, bit write, logic [31:0] word,
+                          output logic [31:0] status, output logic error);
+    logic read_error;
+
+    if (edges > 2) begin
+      wait_pclk(edges - 2);
+      #(APB_DRIVE_DELAY);
+      apb_idle_time = $realtime;
+    end
+    if (write) begin
+      try_command(word, error, "probe write");
+      if (!error && !core_running)
+        command_state = COMMAND_IDLE;
+    end else
+      apb_read(ADDR_STATUS, status, error);
+    if (!same_edge(apb_complete_time, origin + real'(edges) * APB_PERIOD))
+      fail($sformatf("probe completed at %0.2f ns, expected %0.2f ns", apb_complete_time,
+                     origin + real'(edges) * APB_PERIOD));
+    if (write)
+      apb_read(ADDR_STATUS, status, read_error);
+  endtask
+
+  // A trial starts with a refused op 0 (idle core) or an accepted clear (pending command), so
+  // that the field holds a value that no probe below gives. rst_n then falls at the same
+  // phase of pclk in every trial, so that a read and a write at one edge see the same state.
+  task automatic reset_trial(bit pending, int edges, bit write, logic [31:0] word,
+                             output logic [31:0] status, output logic error);
+    realtime origin;
+
+    wait_status_ready("before a reset trial");
+    if (pending)
+      command(OP_CLEAR, INT32, 1, "clear cut by a core reset");
+    else
+      write_command(32'h0000_0000, 0, "op 0 before a core reset");
+    origin = apb_complete_time;
+    fork
+      begin
+        #(REFUSAL_RESET_DELAY);
+        rst_n = 1'b0;
+        #(REFUSAL_RESET_LENGTH);
+        rst_n = 1'b1;
+      end
+    join_none
+    probe_at(origin, edges, write, word, status, error);
+    wait (rst_n === 1'b1);
+    wait_core_ready("reset trial");
+    wait_status_ready("after a reset trial");
+    expect_write(ADDR_IRQ_STATUS, 32'h7, 0, "clear reports of the trial");
+  endtask
+
+  // The read trials give busy and core ready at each edge, and the write trials repeat the
+  // same edges with a flush and, with a clear pending, an op 0.
+  task automatic reset_sweep(bit pending, string what);
+    logic [31:0] seen [REFUSAL_LAST + 1];
+    logic [31:0] words [$];
+    logic [31:0] status;
+    logic error;
+    int cause;
+    bit both = 0;
+
+    for (int edges = REFUSAL_FIRST; edges <= REFUSAL_LAST; edges++) begin
+      reset_trial(pending, edges, 0, 32'h0, seen[edges], error);
+      if (seen[edges][0] && !seen[edges][1])
+        both = 1;
+    end
+    if (!seen[REFUSAL_FIRST][1] || seen[REFUSAL_LAST][1] || seen[REFUSAL_LAST][0] ||
+        seen[REFUSAL_FIRST][0] !== pending)
+      fail($sformatf("%s: the sweep does not span the fall of core ready (STATUS 0x%08h to 0x%08h)",
+                     what, seen[REFUSAL_FIRST], seen[REFUSAL_LAST]));
+    if (pending && !both)
+      fail($sformatf("%s: no edge with busy 1 and core ready 0", what));
+
+    words.push_back(32'h0000_0001);
+    if (pending)
+      words.push_back(32'h0000_0000);
+    foreach (words[index])
+      for (int edges = REFUSAL_FIRST; edges <= REFUSAL_LAST; edges++) begin
+        reset_trial(pending, edges, 1, words[index], status, error);
+        cause = expected_cause(words[index], seen[edges]);
+        $display("%s, op %0d, edge %0d: STATUS 0x%02h, pslverr %0b, cause %0d", what, words[index][1:0], edges,
+                 seen[edges][6:0], error, status[6:5]);
+        if (error !== (cause != CAUSE_NONE) || status[6:5] !== 2'(cause))
+          fail($sformatf("%s, op %0d, edge %0d: busy %0b and core ready %0b give cause %0d, the write gave pslverr %0b and cause %0d",
+                         what, words[index][1:0], edges, seen[edges][0], seen[edges][1], cause, error, status[6:5]));
+      end
+  endtask
+
+  task automatic test_refusal_reset();
+    sink_mode = SINK_ALWAYS;
+    expect_write(ADDR_IRQ_ENABLE, 32'h0, 0, "mask all");
+
+    // a core reset alone leaves the field
+    refuse(32'h0000_0003, CAUSE_OP, STATUS_READY, 32'h1F, "op 3 before a core reset");
+    fork
+      core_reset(200);
+    join_none
+    wait_pclk(6);
+    expect_cause(CAUSE_OP, 32'h0, STATUS_READY, "cause kept during the core reset");
+
+    // core ready reading 0, alone and with op 3
+    refuse(32'h0000_0001, CAUSE_READY, 32'h0, STATUS_READY | STATUS_BUSY, "flush during the core reset");
+    refuse(32'h0000_0003, CAUSE_OP, 32'h0, STATUS_READY | STATUS_BUSY, "op 3 during the core reset");
+    refuse(32'h0000_0012, CAUSE_READY, 32'h0, STATUS_READY | STATUS_BUSY, "clear during the core reset");
+    wait (rst_n === 1'b1);
+    wait_pclk(1);
+    refuse(32'h0000_0000, CAUSE_OP, 32'h0, STATUS_READY | STATUS_BUSY, "op 0 during the sweep");
+    refuse(32'h0000_0001, CAUSE_READY, 32'h0, STATUS_READY | STATUS_BUSY, "flush during the sweep");
+    wait_core_ready("refusal during the sweep");
+    wait_status_ready("refusal during the sweep");
+    expect_cause(CAUSE_READY, STATUS_READY, 32'h1F, "cause kept after the core reset");
+    command(OP_FLUSH, INT32, 1, "flush after the core reset");
+    expect_cause(CAUSE_NONE, STATUS_BUSY, STATUS_BUSY, "accepted flush clears cause 3");
+    finish_command("flush after the core reset");
+    drain_results("flush after the core reset");
+    expect_write(ADDR_IRQ_STATUS, 32'h7, 0, "clear reports");
+
+    // a pending command withdrawn by a core reset leaves cause 2
+    command(OP_CLEAR, INT32, 1, "clear before a refused flush");
+    refuse(32'h0000_0001, CAUSE_PENDING, STATUS_BUSY, STATUS_BUSY, "flush while a clear is pending");
+    core_reset(24);
+    wait_core_ready("clear cut by a core reset");
+    wait_status_ready("clear cut by a core reset");
+    expect_cause(CAUSE_PENDING, STATUS_READY, 32'h1F, "cause kept after the pending clear was dropped");
+    expect_read(ADDR_IRQ_STATUS, IRQ_DROPPED, 32'h7, "clear dropped");
+    expect_write(ADDR_IRQ_STATUS, 32'h7, 0, "clear reports");
+
+    // APB reset and core reset together: the first access sees core ready 0
+    fork
+      core_reset(200);
+    join_none
+    wait_pclk(4);
+    fork
+      apb_reset(5);
+    join_none
+    wait_pclk(3);
+    write_command(32'h0000_0001, 0, "flush across APB reset with the core in reset");
+    check_first_cycle("flush across APB reset with the core in reset");
+    expect_cause(CAUSE_READY, 32'h0, STATUS_READY | STATUS_BUSY, "flush in the first cycle after APB reset, core in reset");
+    wait (rst_n === 1'b1);
+    wait_core_ready("APB reset in a core reset");
+    wait_status_ready("APB reset in a core reset");
+
+    // every edge of the fall of core ready
+    reset_sweep(0, "core ready falling, idle");
+    reset_sweep(1, "core ready falling, clear pending");
+  endtask
+
   // RUNS
 
   // Each run sits in its own process, which keeps every generated function small enough
   // for a quick C++ build.
-  localparam int RUN_NAMES = 21;
+  localparam int RUN_NAMES = 23;
   localparam string RUN_NAME [RUN_NAMES] = '{
     "workload", "single_bin", "forward", "specials", "format", "stall",
     "core_reset", "apb_reset", "commands", "flush_traffic", "random", "long_run",
     "flush_wait", "wait_resets", "irq_back_to_back", "apb_reset_command", "reset_latency",
-    "wait_irq", "wait_stall", "wait_core_reset", "wait_apb_reset"
+    "wait_irq", "wait_stall", "wait_core_reset", "wait_apb_reset", "refusal_cause", "refusal_reset"
   };
 
   int run = -1;
@@ -3031,5 +3374,7 @@
   initial begin wait (run == 18); test_wait_stall(); end_run(); end
   initial begin wait (run == 19); test_wait_core_reset(); end_run(); end
   initial begin wait (run == 20); test_wait_apb_reset(); end_run(); end
+  initial begin wait (run == 21); test_refusal_cause(); end_run(); end
+  initial begin wait (run == 22); test_refusal_reset(); end_run(); end
 
 endmodule
