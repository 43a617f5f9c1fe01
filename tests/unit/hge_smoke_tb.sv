`timescale 1ns/1ps

module hge_smoke_tb;

  localparam int LANES = 8;
  localparam int SCAN_CHAINS = 16;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMAND = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;

  localparam logic [31:0] COMMAND_FLUSH = 32'h01;
  localparam logic [31:0] COMMAND_CLEAR = 32'h02;
  localparam logic [31:0] FORMAT_FP32 = 32'h10;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.625 clk = ~clk;
  always #5 pclk = ~pclk;

  // DUT
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [8*LANES-1:0] req_bin = '0;
  logic [16*LANES-1:0] req_weight = '0;
  logic [2*LANES-1:0] req_op = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [31:0] res_data;
  logic res_last;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic [SCAN_CHAINS-1:0] scan_out;

  hge #(.LANES(LANES), .SCAN_CHAINS(SCAN_CHAINS)) dut (
    .clk,
    .rst_n,
    .req_valid,
    .req_ready,
    .req_bin,
    .req_weight,
    .req_op,
    .res_valid,
    .res_ready,
    .res_data,
    .res_last,
    .pclk,
    .presetn,
    .apb_psel,
    .apb_penable,
    .apb_pwrite,
    .apb_paddr,
    .apb_pwdata,
    .apb_prdata,
    .apb_pready,
    .apb_pslverr,
    .irq,
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out
  );

  // CHECKING
  int errors = 0;
  longint core_cycle = 0;

  always @(posedge clk) core_cycle <= core_cycle + 1;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("SMOKE FAIL at %0t: %s", $time, what);
    end
  endtask

  // RESULT STREAM
  logic [31:0] expected[256];
  logic [31:0] closed[256];
  // The bench drives res_ready and samples the stream at the falling edge, so
  // what it sees there is what the next rising edge takes.
  int ready_percent = 100;
  logic [31:0] beats[$];
  logic beat_last[$];
  logic offered = 1'b0;
  int packet_beats = 0;
  longint packet_start;
  logic [31:0] offered_data;
  logic offered_last;

  always @(negedge clk) begin
    if (offered) begin
      check(res_valid && res_data == offered_data && res_last == offered_last, "stalled beat changed");
    end
    res_ready = ($urandom_range(99) < ready_percent);
    offered = res_valid && !res_ready && rst_n;
    offered_data = res_data;
    offered_last = res_last;
    if (res_valid && res_ready) begin
      beats.push_back(res_data);
      beat_last.push_back(res_last);
      if (packet_beats == 0) begin
        packet_start = core_cycle;
      end
      packet_beats++;
      if (res_last) begin
        $display("SMOKE packet of %0d beats over %0d cycles at %0d%% ready", packet_beats, core_cycle - packet_start + 1, ready_percent);
        packet_beats = 0;
      end
    end
    if (!rst_n) begin
      packet_beats = 0;
    end
  end

  task automatic take_bank(input string name);
    int mismatches = 0;
    while (beats.size() < 256) @(negedge clk);
    for (int bin = 0; bin < 256; bin++) begin
      logic [31:0] value = beats.pop_front();
      logic last = beat_last.pop_front();
      logic [31:0] want = closed[bin];
      if (value !== want || last !== (bin == 255)) begin
        if (mismatches < 5) begin
          $display("SMOKE FAIL %s bin %0d: got %h last %b, expected %h", name, bin, value, last, want);
        end
        mismatches++;
      end
    end
    errors += mismatches;
    $display("SMOKE %s: 256 beats, %0d mismatches", name, mismatches);
  endtask

  // APB
  // The access phase is held until apb_pready, and the response is sampled
  // at the falling edge before the completing rising edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1;
    while (!apb_pready) begin
      @(negedge pclk);
      #1;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
  endtask

  task automatic apb_idle();
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    check(error == expect_error, $sformatf("write %h to %h: pslverr %b", data, address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    check(!error, $sformatf("read of %h: pslverr", address));
  endtask

  task automatic wait_status(input int bit_index, input logic value);
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end while (status[bit_index] !== value && polls < 2000);
    apb_idle();
    check(status[bit_index] === value, $sformatf("STATUS bit %0d never read %b", bit_index, value));
  endtask

  // REQUESTS
  // A beat counts in the epoch that is open when req_ready is seen high for
  // it. Every fall of req_ready closes the epoch, and a flush is checked
  // against the epoch closed last.

  task automatic add_beat();
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] bin = req_bin[8*lane +: 8];
      logic [15:0] weight = req_weight[16*lane +: 16];
      logic [31:0] extended = {{16{weight[15]}}, weight};
      case (req_op[2*lane +: 2])
        2'd1: expected[bin] += 32'd1;
        2'd2: expected[bin] += extended;
        2'd3: expected[bin] -= extended;
        default: ;
      endcase
    end
  endtask

  // Bins are drawn from a few neighbours of the seed and bin 255, so lanes
  // of one beat often share a bin.
  task automatic send_beats(input int count, input int seed);
    for (int beat = 0; beat < count; beat++) begin
      @(negedge clk);
      req_valid = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        req_bin[8*lane +: 8] = ($urandom_range(7) == 0) ? 8'd255 : 8'((seed + $urandom_range(5)) % 256);
        req_weight[16*lane +: 16] = 16'($urandom);
        req_op[2*lane +: 2] = 2'($urandom_range(3));
      end
      while (!req_ready) @(negedge clk);
      add_beat();
    end
    @(negedge clk);
    req_valid = 1'b0;
    req_op = '0;
  endtask

  // COMMANDS
  longint write_end;
  longint ready_rise;

  task automatic command(input logic [31:0] word);
    logic [31:0] status;
    apb_write(ADDR_COMMAND, word, 1'b0);
    write_end = core_cycle;
    apb_read(ADDR_STATUS, status);
    apb_idle();
    check(status[0] === 1'b1, "STATUS busy not set in the transfer after the command");
  endtask

  task automatic wait_done(input logic [1:0] expected_status);
    logic [31:0] status;
    int waited = 0;
    while (!irq && waited < 20000) begin
      @(negedge pclk);
      waited++;
    end
    apb_read(ADDR_IRQ_STATUS, status);
    check(status[1:0] == expected_status, $sformatf("IRQ_STATUS %h, expected %h", status[1:0], expected_status));
    apb_write(ADDR_IRQ_STATUS, 32'h3, 1'b0);
    apb_idle();
    @(negedge pclk);
    check(!irq, "irq still high after W1C");
    wait_status(0, 1'b0);
  endtask

  logic ready_before = 1'b0;

  always @(negedge clk) begin
    if (req_ready && !ready_before) begin
      ready_rise = core_cycle;
    end
    if (!req_ready && ready_before) begin
      for (int bin = 0; bin < 256; bin++) begin
        closed[bin] = expected[bin];
        expected[bin] = 32'h0;
      end
    end
    ready_before = req_ready;
  end

  // EDGE TIMING
  longint release_cycle;

  // Pulls a reset pin low just after a falling edge and returns the number of
  // rising edges after which the watched output was seen low.
  task automatic core_reset_edges(input int cycles, output int req_edges, output int res_edges);
    req_edges = -1;
    res_edges = -1;
    @(negedge clk);
    rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      if (req_edges < 0 && !req_ready) req_edges = edge_count;
      if (res_edges < 0 && !res_valid) res_edges = edge_count;
    end
    rst_n = 1'b1;
    release_cycle = core_cycle;
  endtask

  task automatic wait_ready_after_reset(output longint cycles);
    while (!req_ready) @(negedge clk);
    cycles = core_cycle - release_cycle;
  endtask

  // SEQUENCE
  logic [31:0] value;
  logic error;
  int req_edges;
  int res_edges;
  longint cycles;

  initial begin
    for (int bin = 0; bin < 256; bin++) begin
      expected[bin] = 32'h0;
    end

    // Power-up reset of both domains
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = core_cycle;
    wait_ready_after_reset(cycles);
    $display("SMOKE first req_ready %0d core cycles after rst_n rose", cycles);
    apb_read(ADDR_ID, value);
    check(value == 32'h4847_4501, $sformatf("ID reads %h", value));
    apb_read(ADDR_IRQ_ENABLE, value);
    check(value == 32'h3, $sformatf("IRQ_ENABLE reads %h", value));
    apb_idle();
    wait_status(1, 1'b1);

    // Flush into bank 0
    send_beats(20, 3);
    command(COMMAND_FLUSH);
    wait_done(2'b01);
    $display("SMOKE flush took %0d core cycles from the end of the write", ready_rise - write_end);
    take_bank("flush bank 0");

    // Refused accesses
    apb_write(ADDR_COMMAND, 32'h3, 1'b1);
    apb_write(ADDR_COMMAND, 32'h0, 1'b1);
    apb_write(ADDR_ID, 32'h1, 1'b1);
    apb_write(ADDR_STATUS, 32'h1, 1'b1);
    apb_access(1'b0, 12'h014, 32'h0, value, error);
    check(error == 1'b1, "read of 0x014 without pslverr");
    apb_read(ADDR_COMMAND, value);
    check(value == COMMAND_FLUSH, $sformatf("COMMAND reads %h", value));
    apb_idle();

    // Flush into bank 1 against a steady stream of beats
    fork
      send_beats(600, 30);
      begin
        repeat (100) @(negedge clk);
        command(COMMAND_FLUSH);
        wait_done(2'b01);
        $display("SMOKE flush under traffic took %0d core cycles from the end of the write", ready_rise - write_end);
        take_bank("flush bank 1 under traffic");
      end
    join

    // Clear to FP32 drops the epoch, then a flush into bank 0 returns zeros
    command(COMMAND_CLEAR | FORMAT_FP32);
    wait_done(2'b01);
    $display("SMOKE clear took %0d core cycles from the end of the write", ready_rise - write_end);
    wait_status(4, 1'b1);
    command(COMMAND_FLUSH);
    wait_done(2'b01);
    wait_status(4, 1'b0);
    take_bank("flush bank 0 after clear");

    // Bank 1, with a second command refused while busy
    send_beats(7, 101);
    apb_write(ADDR_COMMAND, COMMAND_FLUSH, 1'b0);
    write_end = core_cycle;
    apb_write(ADDR_COMMAND, COMMAND_CLEAR, 1'b1);
    apb_idle();
    wait_done(2'b01);
    take_bank("flush bank 1 again");

    // Core reset during a stalled readout, and a command in the clear sweep
    ready_percent = 0;
    send_beats(3, 50);
    command(COMMAND_FLUSH);
    wait_done(2'b01);
    while (!res_valid) @(negedge clk);
    core_reset_edges(4, req_edges, res_edges);
    $display("SMOKE core reset: req_ready low after %0d edges, res_valid low after %0d edges", req_edges, res_edges);
    check(req_edges == 2 && res_edges == 2, "core reset does not act at the second edge");
    beats.delete();
    beat_last.delete();
    wait_status(1, 1'b0);
    apb_write(ADDR_COMMAND, COMMAND_FLUSH, 1'b1);
    apb_idle();
    check(!res_valid && !req_ready, "req_ready or res_valid high in the clear sweep");
    wait_ready_after_reset(cycles);
    $display("SMOKE req_ready rose %0d core cycles after rst_n rose", cycles);
    check(beats.size() == 0, "beats offered in the clear sweep");
    wait_status(1, 1'b1);
    ready_percent = 100;
    send_beats(4, 77);
    command(COMMAND_FLUSH);
    wait_done(2'b01);
    take_bank("flush bank 0 after core reset");

    // A flush that waits for a bank is dropped by a core reset
    ready_percent = 0;
    command(COMMAND_FLUSH);
    wait_done(2'b01);
    command(COMMAND_FLUSH);
    wait_done(2'b01);
    command(COMMAND_FLUSH);
    repeat (600) @(negedge clk);
    check(!req_ready, "flush did not wait for a bank");
    core_reset_edges(4, req_edges, res_edges);
    wait_done(2'b10);
    wait_ready_after_reset(cycles);
    beats.delete();
    beat_last.delete();

    // APB reset alone while a flush waits for a bank, with an access waiting
    // through the reset
    command(COMMAND_FLUSH);
    wait_done(2'b01);
    command(COMMAND_FLUSH);
    wait_done(2'b01);
    apb_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0);
    apb_write(ADDR_COMMAND, COMMAND_FLUSH, 1'b0);
    apb_idle();
    repeat (600) @(negedge clk);
    @(negedge pclk);
    presetn = 1'b0;
    @(negedge pclk);
    check(apb_pready, "apb_pready low after one edge");
    @(negedge pclk);
    check(!apb_pready, "apb_pready high after two edges");
    fork
      begin
        apb_read(ADDR_IRQ_ENABLE, value);
        apb_idle();
      end
      begin
        repeat (5) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    check(value == 32'h3, $sformatf("IRQ_ENABLE after an APB reset reads %h", value));
    repeat (4) @(negedge pclk);
    apb_read(ADDR_STATUS, value);
    check(value[0] == 1'b1, "STATUS busy low while the core holds a flush");
    apb_write(ADDR_COMMAND, COMMAND_CLEAR, 1'b1);
    apb_idle();
    ready_percent = 70;
    take_bank("first bank after APB reset");
    take_bank("second bank after APB reset");
    wait_status(0, 1'b0);
    check(!irq, "irq for a command whose report an APB reset cleared");
    take_bank("bank of the flush carried through the APB reset");
    send_beats(6, 200);
    command(COMMAND_FLUSH);
    wait_done(2'b01);
    take_bank("flush after APB reset");

    $display("SMOKE %0d errors", errors);
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("SMOKE FAIL watchdog");
    $finish;
  end

endmodule
