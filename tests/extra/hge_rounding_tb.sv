`timescale 1ns/1ps

module hge_rounding_tb;

  // SETTINGS

  localparam int LANES = 8;
  localparam int SCAN_CHAINS = 16;
  localparam int BINS = 256;

  localparam realtime APB_PERIOD = 10.0;
  localparam realtime APB_PHASE = 3.31;    // keeps pclk edges clear of clk edges
  localparam realtime APB_DRIVE_DELAY = 1.0;
  localparam realtime TIME_LIMIT = 40000.0;

  localparam int STATUS_POLLS = 200;
  localparam int STREAM_CYCLES = 2000;

  localparam logic [11:0] ADDR_COMMAND = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;

  localparam logic [31:0] STATUS_READY = 32'h02;
  localparam logic [31:0] STATUS_FP32 = 32'h10;
  localparam logic [31:0] STATUS_FIELDS = 32'h1F;
  localparam logic [31:0] IRQ_DONE = 32'h1;

  localparam logic [31:0] CLEAR_TO_FP32 = 32'h12;
  localparam logic [31:0] FLUSH_TO_INT32 = 32'h01;

  localparam logic [1:0] LANE_ADD = 2'd2;
  localparam int LEADER = 4;
  localparam int MEMBER = 6;

  // ROUNDING CASES
  // Lanes 4 and 6 share a bin, so leader 4's second-level adder (heap node 3) subtracts
  // operands 24 exponents apart with guard, round and sticky all set. The sum must keep
  // its leading bit and round down. The expected words were computed with
  // model/hge_model.py (Engine: clear to FP32, both beats, flush).
  localparam int CASES = 2;
  localparam logic [7:0] CASE_BIN [CASES] = '{8'h2C, 8'hD3};
  localparam logic [15:0] LEADER_WEIGHT [CASES] = '{16'h3FC0, 16'hBFC0};
  localparam logic [15:0] MEMBER_WEIGHT [CASES] = '{16'hB3FF, 16'h33FF};
  localparam logic [31:0] CASE_SUM [CASES] = '{32'h3FBF_FFFF, 32'hBFBF_FFFF};

  // SIGNALS

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [8*LANES-1:0] req_bin = '0;
  logic [16*LANES-1:0] req_weight = '0;
  logic [2*LANES-1:0] req_op = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [31:0] res_data;
  logic res_last;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  hge dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_bin     (req_bin),
    .req_weight  (req_weight),
    .req_op      (req_op),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS

  real period_ns = 1.25;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(APB_PHASE);
    forever begin
      pclk = 1'b1;
      #(APB_PERIOD / 2.0);
      pclk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // RESULT REPORTING

  int errors = 0;
  string first_failure = "";

  function automatic void fail(string message);
    if (errors == 0)
      first_failure = message;
    errors++;
    if (errors <= 10)
      $display("[%0.3f ns] check failed: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed, the first: %s", errors, first_failure);
    $finish;
  endfunction

  initial begin
    #(TIME_LIMIT);
    fail("watchdog: the run did not end within its time limit");
    finish_run();
  end

  // APB MASTER
  // Ready, read data and the error flag are sampled at the falling pclk edge before the
  // completing edge, so gate-level runs see settled values.

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #(APB_DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;

    @(posedge pclk);
    #(APB_DRIVE_DELAY);
    apb_penable = 1'b1;
    do
      @(negedge pclk);
    while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;

    @(posedge pclk);
    #(APB_DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    logic error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("%s: read of 0x%03h completed with pslverr", what, address));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h under mask 0x%08h",
                     what, data, address, expected, mask));
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, string what);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("%s: write of 0x%08h to 0x%03h gave pslverr", what, data, address));
  endtask

  // Busy must clear once the core has ended the command, and done is then reported.
  task automatic run_command(logic [31:0] word, string what);
    logic [31:0] status;
    logic error;
    int polls = 0;

    expect_write(ADDR_COMMAND, word, what);
    do begin
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, status, error);
      polls++;
    end while (status[0] !== 1'b0 && polls < STATUS_POLLS);
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: STATUS busy did not clear", what));
      finish_run();
    end

    expect_read(ADDR_IRQ_STATUS, IRQ_DONE, 32'h3, {what, ", done report"});
    expect_write(ADDR_IRQ_STATUS, IRQ_DONE, {what, ", clear done"});
  endtask

  // Each status bit has its own synchronizer, so the read waits for them to settle.
  task automatic expect_status(logic [31:0] expected, string what);
    repeat (6) @(posedge pclk);
    expect_read(ADDR_STATUS, expected, STATUS_FIELDS, what);
  endtask

  // REQUEST DRIVER
  // Beats change at the falling clk edge, and req_ready read there is the level that the
  // next rising edge sees.

  task automatic send_case(int index);
    int cycles = 0;

    @(negedge clk);
    req_bin = '0;
    req_weight = '0;
    req_op = '0;
    req_bin[8*LEADER +: 8] = CASE_BIN[index];
    req_bin[8*MEMBER +: 8] = CASE_BIN[index];
    req_weight[16*LEADER +: 16] = LEADER_WEIGHT[index];
    req_weight[16*MEMBER +: 16] = MEMBER_WEIGHT[index];
    req_op[2*LEADER +: 2] = LANE_ADD;
    req_op[2*MEMBER +: 2] = LANE_ADD;
    req_valid = 1'b1;
    while (req_ready !== 1'b1 && cycles < STREAM_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (req_ready !== 1'b1) begin
      fail($sformatf("beat for bin 0x%02h not taken", CASE_BIN[index]));
      finish_run();
    end

    @(negedge clk);
    req_valid = 1'b0;
    req_op = '0;
  endtask

  // RESULT SINK

  logic [31:0] expected [BINS];
  int result_index = 0;
  bit stream_open = 0;

  always @(negedge clk)
    if (stream_open && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (result_index >= BINS)
        fail("result beat after bin 255");
      else begin
        if (res_data !== expected[result_index])
          fail($sformatf("bin %0d: res_data 0x%08h, expected 0x%08h",
                         result_index, res_data, expected[result_index]));
        if (res_last !== (result_index == BINS - 1))
          fail($sformatf("res_last %0b on bin %0d", res_last, result_index));
      end
      result_index++;
    end

  // SEQUENCE

  initial begin
    automatic int cycles = 0;

    foreach (expected[bin])
      expected[bin] = 32'h0;
    for (int index = 0; index < CASES; index++)
      expected[CASE_BIN[index]] = CASE_SUM[index];

    // resets
    repeat (8) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;

    while (req_ready !== 1'b1 && cycles < STREAM_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (req_ready !== 1'b1) begin
      fail("req_ready did not rise after the core reset");
      finish_run();
    end
    @(negedge clk);
    res_ready = 1'b1;
    stream_open = 1;
    expect_status(STATUS_READY, "INT32 epoch after reset");

    // FP32 epoch
    run_command(CLEAR_TO_FP32, "clear to FP32");
    expect_status(STATUS_READY | STATUS_FP32, "FP32 epoch");
    for (int index = 0; index < CASES; index++)
      send_case(index);

    // flush and readout
    run_command(FLUSH_TO_INT32, "flush to INT32");
    cycles = 0;
    while (result_index < BINS && cycles < STREAM_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    repeat (20) @(negedge clk);
    if (result_index != BINS)
      fail($sformatf("%0d result beats streamed, expected %0d", result_index, BINS));
    expect_status(STATUS_READY, "INT32 epoch with empty banks");

    finish_run();
  end

endmodule
