`timescale 1ns/1ps

module hge_tb;

  // PARAMETERS

  localparam int LANES = 8;
  localparam int SCAN_CHAINS = 16;
  localparam int BINS = 256;
  localparam int TREE_WIDTH = 8;           // lane positions padded to a power of two
  localparam int BEAT_BITS = 26 * LANES;
  localparam int PACKET_SLOTS = 4;
  localparam int CASE_BEATS = 8192;

  localparam realtime APB_PERIOD = 10.0;
  localparam realtime APB_PHASE = 3.31;    // keeps pclk edges clear of clk edges
  localparam realtime TIME_LIMIT = 250000.0;

  localparam int SWEEP_CYCLES = 128;
  localparam int RESULT_BANKS = 2;
  localparam int APB_READY_EDGES = 4;      // apb_pready rises at this pclk edge after presetn rises
  localparam int COMMAND_LIMIT = 1200;
  localparam int TAKE_LIMIT = 400;
  localparam int STATUS_POLLS = 2000;
  localparam int ERROR_LIMIT = 10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMAND = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4847_4501;

  localparam logic [31:0] STATUS_BUSY = 32'h01;
  localparam logic [31:0] STATUS_READY = 32'h02;
  localparam logic [31:0] STATUS_BANK0 = 32'h04;
  localparam logic [31:0] STATUS_BANK1 = 32'h08;
  localparam logic [31:0] STATUS_FP32 = 32'h10;
  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_DROPPED = 32'h2;

  localparam int OP_FLUSH = 1;
  localparam int OP_CLEAR = 2;
  localparam int INT32 = 0;
  localparam int FP32 = 1;

  localparam logic [1:0] LANE_IDLE = 2'd0;
  localparam logic [1:0] LANE_COUNT = 2'd1;
  localparam logic [1:0] LANE_ADD = 2'd2;
  localparam logic [1:0] LANE_SUBTRACT = 2'd3;

  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STALL = 2;

  localparam int SPECIALS = 16;
  localparam logic [15:0] SPECIAL_WEIGHTS [SPECIALS] = '{
    16'h7F80, 16'hFF80, 16'h7FC0, 16'h7F81, 16'hFFC1, 16'h0001, 16'h8001, 16'h0000,
    16'h8000, 16'h7F7F, 16'hFF7F, 16'h0080, 16'h8080, 16'h0040, 16'h80C0, 16'h00C1
  };

  typedef logic [BEAT_BITS-1:0] beat_t;    // {req_op, req_weight, req_bin}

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
  int flush_cycles_max = -1;

  function automatic void finish_run();
    if (flush_cycles_max >= 0)
      $display("FIGURE flush_cycles %0d", flush_cycles_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("[%0.3f ns] check failed: %s", $realtime, message);
  endfunction

  initial begin
    wait (errors >= ERROR_LIMIT);
    $display("stopping after %0d failed checks", ERROR_LIMIT);
    finish_run();
  end

  initial begin
    #(TIME_LIMIT);
    fail("watchdog: the run did not end within its time limit");
    finish_run();
  end

  // ADDITION

  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    int exponent_a = int'(a[30:23]);
    int exponent_b = int'(b[30:23]);
    int low;
    int shift;
    int length;
    int exponent;
    logic sign;
    logic [95:0] magnitude_a;
    logic [95:0] magnitude_b;
    logic [95:0] magnitude;
    logic [95:0] remainder;
    logic [95:0] half;

    if ((exponent_a == 255 && a[22:0] != 0) || (exponent_b == 255 && b[22:0] != 0))
      return FP32_NAN;
    if (exponent_a == 255 && exponent_b == 255)
      return (a[31] == b[31]) ? a : FP32_NAN;
    if (exponent_a == 255)
      return a;
    if (exponent_b == 255)
      return b;

    if (exponent_a == 0 && exponent_b == 0)
      return {a[31] & b[31], 31'd0};
    if (exponent_a == 0)
      return b;
    if (exponent_b == 0)
      return a;

    // Beyond a gap of 40 the smaller operand is far below half a unit in the last
    // place of the larger one, so the rounded sum is the larger operand.
    if (exponent_a > exponent_b + 40)
      return a;
    if (exponent_b > exponent_a + 40)
      return b;

    low = (exponent_a < exponent_b) ? exponent_a : exponent_b;
    magnitude_a = {72'd0, 1'b1, a[22:0]} << (exponent_a - low);
    magnitude_b = {72'd0, 1'b1, b[22:0]} << (exponent_b - low);
    if (a[31] == b[31]) begin
      magnitude = magnitude_a + magnitude_b;
      sign = a[31];
    end else if (magnitude_a > magnitude_b) begin
      magnitude = magnitude_a - magnitude_b;
      sign = a[31];
    end else if (magnitude_b > magnitude_a) begin
      magnitude = magnitude_b - magnitude_a;
      sign = b[31];
    end else
      return 32'h0;

    length = 0;
    for (int position = 0; position < 96; position++)
      if (magnitude[position])
        length = position + 1;

    // round to nearest even on 24 bits
    shift = length - 24;
    if (shift > 0) begin
      remainder = magnitude & ((96'd1 << shift) - 96'd1);
      half = 96'd1 << (shift - 1);
      magnitude = magnitude >> shift;
      if (remainder > half || (remainder == half && magnitude[0]))
        magnitude = magnitude + 96'd1;
      if (magnitude[24]) begin
        magnitude = magnitude >> 1;
        shift = shift + 1;
      end
    end else
      magnitude = magnitude << (-shift);

    exponent = low + shift;
    if (exponent >= 255)
      return {sign, 8'hFF, 23'd0};
    if (exponent <= 0)
      return {sign, 31'd0};
    return {sign, exponent[7:0], magnitude[22:0]};
  endfunction

  function automatic logic [31:0] format_add(int format, logic [31:0] a, logic [31:0] b);
    return (format == FP32) ? fp32_add(a, b) : a + b;
  endfunction

  function automatic logic [31:0] identity(int format);
    return (format == FP32) ? 32'h8000_0000 : 32'h0;
  endfunction

  function automatic logic [31:0] addend(int format, logic [1:0] op, logic [15:0] weight);
    logic [31:0] extended = {{16{weight[15]}}, weight};

    if (format == FP32)
      case (op)
        LANE_COUNT: return 32'h3F80_0000;
        LANE_ADD: return {weight, 16'h0};
        LANE_SUBTRACT: return {~weight[15], weight[14:0], 16'h0};
        default: return identity(format);
      endcase
    case (op)
      LANE_COUNT: return 32'd1;
      LANE_ADD: return extended;
      LANE_SUBTRACT: return -extended;
      default: return 32'd0;
    endcase
  endfunction

  // SCOREBOARD

  logic [31:0] copies [LANES][BINS];
  logic [31:0] packets [PACKET_SLOTS][BINS];
  logic [31:0] last_packet [BINS];
  int epoch_format = INT32;
  int packet_head = 0;
  int packet_count = 0;
  int packets_drained = 0;
  int result_index = 0;

  function automatic void clear_copies();
    for (int copy = 0; copy < LANES; copy++)
      for (int bin = 0; bin < BINS; bin++)
        copies[copy][bin] = 32'h0;
  endfunction

  function automatic logic [31:0] tree_sum(logic [31:0] values [TREE_WIDTH], int leader, int format);
    logic [31:0] nodes [TREE_WIDTH];

    nodes = values;
    for (int span = 2; span <= TREE_WIDTH; span = span * 2)
      for (int low = 0; low < TREE_WIDTH; low = low + span)
        // An adder whose inputs all lie below the leader is absent and passes its upper input on.
        if (low + span / 2 <= leader)
          nodes[low] = nodes[low + span / 2];
        else
          nodes[low] = format_add(format, nodes[low], nodes[low + span / 2]);
    return nodes[0];
  endfunction

  function automatic longint active_lanes(beat_t beat);
    longint count = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (beat[24*LANES + 2*lane +: 2] != LANE_IDLE)
        count++;
    return count;
  endfunction

  function automatic void apply_beat(beat_t beat);
    logic [7:0] beat_bins [LANES];
    logic [15:0] beat_weights [LANES];
    logic [1:0] beat_ops [LANES];
    logic [31:0] values [TREE_WIDTH];
    logic [31:0] sum;
    bit leader;

    for (int lane = 0; lane < LANES; lane++) begin
      beat_bins[lane] = beat[8*lane +: 8];
      beat_weights[lane] = beat[8*LANES + 16*lane +: 16];
      beat_ops[lane] = beat[24*LANES + 2*lane +: 2];
    end

    for (int lane = 0; lane < LANES; lane++) begin
      leader = (beat_ops[lane] != LANE_IDLE);
      for (int lower = 0; lower < lane; lower++)
        if (beat_ops[lower] != LANE_IDLE && beat_bins[lower] == beat_bins[lane])
          leader = 0;
      if (leader) begin
        for (int position = 0; position < TREE_WIDTH; position++)
          values[position] = identity(epoch_format);
        for (int member = lane; member < LANES; member++)
          if (beat_ops[member] != LANE_IDLE && beat_bins[member] == beat_bins[lane])
            values[member] = addend(epoch_format, beat_ops[member], beat_weights[member]);
        sum = tree_sum(values, lane, epoch_format);
        copies[lane][beat_bins[lane]] = format_add(epoch_format, copies[lane][beat_bins[lane]], sum);
      end
    end
  endfunction

  function automatic logic [31:0] merge_bin(int bin);
    logic [31:0] left;
    logic [31:0] right;

    left = copies[0][bin];
    for (int copy = 1; copy < LANES / 2; copy++)
      left = format_add(epoch_format, left, copies[copy][bin]);
    right = copies[LANES-1][bin];
    for (int copy = LANES - 2; copy >= LANES / 2; copy--)
      right = format_add(epoch_format, right, copies[copy][bin]);
    return format_add(epoch_format, left, right);
  endfunction

  function automatic void close_epoch(int op, int next_format);
    int slot;

    if (op == OP_FLUSH) begin
      if (packet_count == PACKET_SLOTS)
        fail("more filled banks than the design can hold");
      slot = (packet_head + packet_count) % PACKET_SLOTS;
      for (int bin = 0; bin < BINS; bin++) begin
        packets[slot][bin] = merge_bin(bin);
        last_packet[bin] = packets[slot][bin];
      end
      packet_count++;
    end
    clear_copies();
    epoch_format = next_format;
  endfunction

  function automatic void reset_scoreboard();
    clear_copies();
    epoch_format = INT32;
    packet_head = 0;
    packet_count = 0;
    result_index = 0;
  endfunction

  // CORE MONITOR

  typedef enum int {COMMAND_IDLE, COMMAND_WAITING, COMMAND_CLOSED} command_state_t;

  bit core_armed = 0;                      // the power-up reset has acted
  bit core_running = 0;                    // out of reset and sweep
  logic rst_n_last = 1'b1;
  int reset_fall_edges = 0;
  int reset_rise_edges = 0;
  longint clk_edges = 0;

  command_state_t command_state = COMMAND_IDLE;
  int command_op = 0;
  int command_format = INT32;
  int command_cycles = 0;
  int command_take_cycles = 0;
  int command_drain_mark = 0;
  bit command_steady = 1;
  bit command_take_late = 0;
  int commands_done = 0;
  int commands_dropped = 0;
  int last_command_cycles = 0;
  longint wait_beats = 0;                  // beats accepted while a flush waits for its bank
  realtime command_end_time = 0.0;         // req_ready rose at the end of the last command
  bit command_completed = 0;
  bit command_report_lost = 0;             // an APB reset came after the command write

  longint ready_rise_edge = 0;
  longint first_accept_edge = -1;

  bit window_open = 0;
  longint window_cycles = 0;
  longint window_lanes = 0;

  bit last_running = 0;
  logic last_res_valid = 1'b0;
  logic last_res_ready = 1'b0;
  logic last_res_last = 1'b0;
  logic [31:0] last_res_data = '0;

  always @(posedge clk) begin
    logic ready;
    logic valid;
    logic result_valid;
    logic result_ready;
    logic result_last;
    logic [31:0] result_data;
    beat_t beat;

    ready = req_ready;
    valid = req_valid;
    beat = {req_op, req_weight, req_bin};
    result_valid = res_valid;
    result_ready = res_ready;
    result_data = res_data;
    result_last = res_last;
    clk_edges++;

    // reset edges
    if (!rst_n) begin
      if (rst_n_last)
        reset_fall_edges = 0;
      reset_fall_edges++;
      reset_rise_edges = 0;
    end else
      reset_rise_edges++;
    rst_n_last = rst_n;

    if (core_armed && $isunknown({req_ready, res_valid, res_last, res_data}))
      fail("unknown value on a core output");

    // reset and sweep
    if (core_armed && !core_running) begin
      if (result_valid)
        fail("res_valid high during core reset or the sweep after it");
      if (ready && !rst_n)
        fail("req_ready high while the core reset is in effect");
      else if (ready) begin
        if (reset_rise_edges < SWEEP_CYCLES)
          fail($sformatf("req_ready rose %0d cycles after rst_n, before a 128-cycle sweep could end",
                         reset_rise_edges));
        core_running = 1;
        ready_rise_edge = clk_edges;
        first_accept_edge = -1;
      end else if (rst_n && reset_rise_edges == COMMAND_LIMIT)
        fail("req_ready still low 1,200 cycles after the core reset ended");
    end

    if (core_running) begin
      // result hold
      if ((rst_n || reset_fall_edges <= 2) && last_running && last_res_valid && !last_res_ready &&
          (result_valid !== 1'b1 || result_data !== last_res_data || result_last !== last_res_last))
        fail("result beat changed or was withdrawn while res_ready was low");

      // commands
      if (command_state != COMMAND_IDLE) begin
        command_cycles++;
        if (packets_drained < command_drain_mark && !result_ready)
          command_steady = 0;
      end
      case (command_state)
        COMMAND_IDLE:
          if (!ready && rst_n)
            fail("req_ready low with no command or reset");
          else if (!ready)
            fail($sformatf("req_ready fell before the second edge after rst_n fell (edge %0d)",
                           reset_fall_edges));

        // A flush whose bank is still full waits with the ingress open, for as long as the
        // stream holds that bank. The take limit runs only once the bank is free.
        COMMAND_WAITING:
          if (!ready) begin
            if (rst_n && command_op == OP_FLUSH && packet_count >= RESULT_BANKS)
              fail("req_ready fell while the flush waited for a full bank");
            close_epoch(command_op, command_format);
            command_state = COMMAND_CLOSED;
          end else if (command_op == OP_FLUSH && packet_count >= RESULT_BANKS) begin
            command_take_cycles = 0;
            if (valid)
              wait_beats++;
          end else begin
            command_take_cycles++;
            if (command_take_cycles > TAKE_LIMIT && !command_take_late) begin
              fail("command not taken by the core");
              command_take_late = 1;
            end
          end
        COMMAND_CLOSED:
          if (ready) begin
            command_state = COMMAND_IDLE;
            command_end_time = $realtime - period_ns;
            command_completed = 1;
            commands_done++;
            last_command_cycles = command_cycles - 1;
            ready_rise_edge = clk_edges;
            first_accept_edge = -1;
            if (command_op == OP_FLUSH && command_steady) begin
              if (last_command_cycles > flush_cycles_max)
                flush_cycles_max = last_command_cycles;
              if (last_command_cycles > COMMAND_LIMIT)
                fail($sformatf("flush took %0d cycles", last_command_cycles));
            end else if (command_op != OP_FLUSH && last_command_cycles > COMMAND_LIMIT)
              fail($sformatf("clear took %0d cycles", last_command_cycles));
          end
        default: ;
      endcase

      // beats
      if (valid && ready) begin
        apply_beat(beat);
        if (first_accept_edge < 0)
          first_accept_edge = clk_edges;
        if (window_open)
          window_lanes += active_lanes(beat);
      end
      if (window_open)
        window_cycles++;

      // results
      if (result_valid && packet_count == 0)
        fail("res_valid high with no filled bank");
      else if (result_valid && result_ready) begin
        if (result_data !== packets[packet_head][result_index])
          fail($sformatf("bin %0d of flush %0d: res_data 0x%08h, expected 0x%08h",
                         result_index, packets_drained, result_data, packets[packet_head][result_index]));
        if (result_last !== (result_index == BINS - 1))
          fail($sformatf("res_last %0b on bin %0d", result_last, result_index));
        result_index++;
        if (result_index == BINS) begin
          result_index = 0;
          packet_head = (packet_head + 1) % PACKET_SLOTS;
          packet_count--;
          packets_drained++;
        end
      end
    end

    // The reset acts at the second edge, so this edge still counts as normal operation.
    if (!rst_n && reset_fall_edges == 2) begin
      if (command_state != COMMAND_IDLE)
        commands_dropped++;
      command_state = COMMAND_IDLE;
      reset_scoreboard();
      core_running = 0;
      core_armed = 1;
    end

    last_running = core_running;
    last_res_valid = result_valid;
    last_res_ready = result_ready;
    last_res_data = result_data;
    last_res_last = result_last;
  end

  // APB MONITOR

  bit apb_armed = 0;
  bit irq_quiet = 0;                       // no report may be raised
  logic presetn_last = 1'b1;
  int apb_fall_edges = 0;
  int apb_rise_edges = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      if (presetn_last)
        apb_fall_edges = 0;
      apb_fall_edges++;
      apb_rise_edges = 0;
    end else
      apb_rise_edges++;
    presetn_last = presetn;

    if (apb_fall_edges >= 3)
      apb_armed = 1;
    if (apb_armed) begin
      if (apb_pready && ((!presetn && apb_fall_edges >= 3) || (presetn && apb_rise_edges <= APB_READY_EDGES)))
        fail($sformatf("apb_pready high during APB reset or its settling time (edge %0d after presetn rose)",
                       apb_rise_edges));
      if (!apb_pready && presetn && apb_rise_edges > APB_READY_EDGES)
        fail("apb_pready low after the settling time of the APB reset");
      if (irq_quiet && irq !== 1'b0)
        fail("irq raised by a command that completed after an APB reset");
      if ($isunknown({apb_pready, apb_pslverr, apb_prdata, irq}))
        fail("unknown value on an APB output");
    end
  end

  // REQUEST DRIVER

  beat_t beat_queue [$];
  int valid_percent = 100;

  function automatic beat_t random_beat();
    beat_t beat;
    for (int word = 0; word < (BEAT_BITS + 31) / 32; word++)
      beat[32*word +: 32] = $urandom();
    return beat;
  endfunction

  always @(posedge clk) begin
    if (req_valid && req_ready && beat_queue.size() > 0)
      void'(beat_queue.pop_front());
    if (beat_queue.size() > 0 && (valid_percent >= 100 || $urandom_range(99) < valid_percent)) begin
      req_valid <= 1'b1;
      {req_op, req_weight, req_bin} <= beat_queue[0];
    end else begin
      req_valid <= 1'b0;
      {req_op, req_weight, req_bin} <= random_beat();
    end
  end

  // RESULT SINK

  int sink_mode = SINK_ALWAYS;
  int sink_percent = 50;

  always @(posedge clk)
    case (sink_mode)
      SINK_ALWAYS: res_ready <= 1'b1;
      SINK_RANDOM: res_ready <= ($urandom_range(99) < sink_percent);
      default: res_ready <= 1'b0;
    endcase

  // APB MASTER

  localparam realtime APB_DRIVE_DELAY = 1.0;

  realtime apb_idle_time = -1.0;
  realtime apb_complete_time = 0.0;
  longint apb_complete_edge = 0;

  bit apb_pending = 0;
  bit apb_request_write = 0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_response_data = '0;
  logic apb_response_error = 1'b0;

  // Signals change a little after the pclk edge, because a process that resumes on the edge
  // would otherwise race the design's own flops at that edge. A request posted as the
  // previous transfer ends starts its setup phase at once.
  always begin
    wait (apb_pending);
    if ($realtime != apb_idle_time) begin
      @(posedge pclk);
      #(APB_DRIVE_DELAY);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_request_write;
    apb_paddr = apb_request_address;
    apb_pwdata = apb_request_write ? apb_request_data : $urandom();
    @(posedge pclk);
    #(APB_DRIVE_DELAY);
    apb_penable = 1'b1;
    do
      @(posedge pclk);
    while (apb_pready !== 1'b1);
    apb_response_data = apb_prdata;
    apb_response_error = apb_pslverr;
    apb_complete_time = $realtime;
    apb_complete_edge = clk_edges;
    #(APB_DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_idle_time = $realtime;
    apb_pending = 0;
  end

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_pending = 1;
    wait (!apb_pending);
    read_data = apb_response_data;
    error = apb_response_error;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, output logic error);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused, error);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    apb_transfer(1'b0, address, 32'h0, data, error);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("%s: read of 0x%03h completed with pslverr", what, address));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h under mask 0x%08h",
                     what, data, address, expected, mask));
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, bit expect_error, string what);
    logic error;
    apb_write(address, data, error);
    if (error !== expect_error)
      fail($sformatf("%s: write of 0x%08h to 0x%03h gave pslverr %0b", what, data, address, error));
  endtask

  task automatic expect_read_error(logic [11:0] address, string what);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error !== 1'b1)
      fail($sformatf("%s: read of 0x%03h completed without pslverr", what, address));
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic expect_irq(logic expected, string what);
    wait_pclk(3);
    if (irq !== expected)
      fail($sformatf("%s: irq %0b, expected %0b", what, irq, expected));
  endtask

  // Status bits cross through their own synchronizers, so they are read after a settling time.
  task automatic expect_status(logic [31:0] expected, string what);
    wait_pclk(6);
    expect_read(ADDR_STATUS, expected, 32'h1F, what);
  endtask

  // Rising pclk edges lie at APB_PHASE + k * APB_PERIOD and never meet a clk edge.
  function automatic realtime pclk_edge_after(realtime moment, int count);
    int first = int'($ceil((moment - APB_PHASE) / APB_PERIOD));
    return APB_PHASE + real'(first + count - 1) * APB_PERIOD;
  endfunction

  // The done report, and busy reading 0, must come by the eighth pclk edge after req_ready
  // rises at the end of the command.
  localparam int REPORT_EDGES = 8;

  function automatic bit report_late(realtime moment);
    return command_completed && !command_report_lost &&
           moment > pclk_edge_after(command_end_time, REPORT_EDGES) + 0.01;
  endfunction

  // COMMANDS

  task automatic write_command(logic [31:0] word, bit expect_accept, string what);
    logic error;
    int drains;

    apb_write(ADDR_COMMAND, word, error);
    if (!error) begin
      if (command_state != COMMAND_IDLE)
        fail($sformatf("%s: command accepted while the previous one runs in the core", what));
      drains = (packet_count >= 2) ? packet_count - 1 : 0;
      command_op = int'(word[1:0]);
      command_format = int'(word[4]);
      command_cycles = int'(clk_edges - apb_complete_edge);
      command_take_cycles = command_cycles;
      command_completed = 0;
      command_report_lost = 0;
      command_steady = 1;
      command_take_late = 0;
      command_drain_mark = packets_drained + drains;
      command_state = COMMAND_WAITING;
    end
    if (error === expect_accept)
      fail($sformatf("%s: COMMAND write 0x%08h gave pslverr %0b", what, word, error));
  endtask

  task automatic command(int op, int next_format, bit expect_accept, string what);
    write_command(32'(op) | (32'(next_format) << 4), expect_accept, what);
  endtask

  // Busy must hold until the core has carried the command out, so every poll checks that.
  task automatic finish_command(string what);
    logic [31:0] status;
    logic error;
    int polls = 0;

    do begin
      apb_read(ADDR_STATUS, status, error);
      polls++;
      if (error)
        fail($sformatf("%s: STATUS read completed with pslverr", what));
      if (!status[0] && command_state != COMMAND_IDLE)
        fail($sformatf("%s: STATUS busy cleared before the command ended in the core", what));
      if (status[0] && report_late(apb_complete_time))
        fail($sformatf("%s: STATUS busy still 1 after the eighth pclk edge after req_ready rose", what));
    end while (status[0] && polls < STATUS_POLLS);
    if (status[0])
      fail($sformatf("%s: STATUS busy did not clear", what));
  endtask

  task automatic wait_beats_sent();
    int cycles = 0;
    while (beat_queue.size() > 0 && cycles < 100000) begin
      @(posedge clk);
      cycles++;
    end
    if (beat_queue.size() > 0)
      fail("beats not taken");
  endtask

  task automatic drain_results(string what);
    int cycles = 0;
    while (packet_count > 0 && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    if (packet_count > 0)
      fail($sformatf("%s: %0d banks not streamed out", what, packet_count));
  endtask

  task automatic wait_core_ready(string what);
    int cycles = 0;
    while (!(core_running && req_ready) && cycles < 2000) begin
      @(posedge clk);
      cycles++;
    end
    if (!core_running)
      fail($sformatf("%s: core did not come out of reset", what));
  endtask

  task automatic flush(int next_format, string what);
    command(OP_FLUSH, next_format, 1, what);
    finish_command(what);
  endtask

  task automatic flush_and_check(int next_format, string what);
    flush(next_format, what);
    drain_results(what);
  endtask

  // Core ready reaches STATUS through a synchronizer, some APB cycles after req_ready rises.
  task automatic wait_status_ready(string what);
    logic [31:0] status;
    logic error;
    int polls = 0;

    do begin
      apb_read(ADDR_STATUS, status, error);
      polls++;
      if (error)
        fail($sformatf("%s: STATUS read completed with pslverr", what));
    end while ((status[0] || !status[1]) && polls < 50);
    if (status[0] || !status[1])
      fail($sformatf("%s: STATUS shows 0x%08h long after the core came out of reset", what, status));
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  realtime presetn_rise_time = 0.0;

  task automatic apb_reset(int cycles);
    @(negedge pclk);
    command_report_lost = 1;
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
    presetn_rise_time = $realtime;
  endtask

  task automatic measure_window(int cycles);
    real rate;

    @(negedge clk);
    window_cycles = 0;
    window_lanes = 0;
    window_open = 1;
    repeat (cycles) @(negedge clk);
    window_open = 0;
    rate = real'(window_lanes) / real'(window_cycles);
    $display("FIGURE increments_per_cycle %0.3f", rate);
    if (command_state != COMMAND_IDLE)
      fail("a command fell inside the measuring window");
    if (rate < real'(LANES))
      fail($sformatf("%0.3f increments a cycle with full beats offered every cycle", rate));
  endtask

  // BEATS

  logic [8*LANES-1:0] lane_bins = '0;
  logic [16*LANES-1:0] lane_weights = '0;
  logic [2*LANES-1:0] lane_ops = '0;

  function automatic void idle_lanes();
    beat_t beat = random_beat();
    lane_ops = '0;
    lane_weights = beat[8*LANES +: 16*LANES];
    lane_bins = beat[8*LANES-1:0];
  endfunction

  function automatic void set_lane(int lane, int bin, logic [1:0] op, logic [15:0] weight);
    lane_bins[8*lane +: 8] = 8'(bin);
    lane_ops[2*lane +: 2] = op;
    lane_weights[16*lane +: 16] = weight;
  endfunction

  function automatic void push_lanes();
    beat_queue.push_back({lane_ops, lane_weights, lane_bins});
  endfunction

  int exponent_low = 120;   // BF16 exponents of random FP32 weights
  int exponent_high = 134;

  function automatic logic [15:0] random_weight(int format, int special_percent);
    if ($urandom_range(99) < special_percent)
      return SPECIAL_WEIGHTS[$urandom_range(SPECIALS - 1)];
    if (format == INT32)
      return 16'($urandom());
    return {1'($urandom()), 8'($urandom_range(exponent_high, exponent_low)), 7'($urandom())};
  endfunction

  function automatic logic [1:0] random_op();
    return 2'($urandom_range(3, 1));
  endfunction

  // GENERATORS

  // The generators run in one process of their own. Called in place, their loops would be
  // unrolled at every call site and the C++ build would take many minutes.
  typedef enum int {PATTERN_RANDOM, PATTERN_COPY, PATTERN_WORD, PATTERN_GROUP} pattern_t;

  bit pattern_pending = 0;
  pattern_t pattern_kind = PATTERN_RANDOM;
  int pattern_count = 0;
  int pattern_format = INT32;
  int pattern_lane = 0;
  int pattern_bin = 0;
  int pattern_distance = 1;
  int pattern_active = 100;
  int pattern_low = 0;
  int pattern_high = 255;
  int pattern_special = 0;

  always begin
    wait (pattern_pending);
    for (int number = 0; number < pattern_count; number++) begin
      idle_lanes();
      case (pattern_kind)
        PATTERN_RANDOM:
          for (int lane = 0; lane < LANES; lane++)
            set_lane(lane, $urandom_range(pattern_high, pattern_low),
                     ($urandom_range(99) < pattern_active) ? random_op() : LANE_IDLE,
                     random_weight(pattern_format, pattern_special));

        // Lane pattern_lane leads pattern_bin every pattern_distance beats, with other
        // words of the same copy in between. Higher lanes join it or go elsewhere.
        // Lanes from a random leader up share one bin that no lower lane uses, so that the
        // trees of every leader, not only lane 0's, add real operands.
        PATTERN_GROUP: begin
          automatic int leader = $urandom_range(LANES - 1);
          automatic int shared = $urandom_range(255);
          for (int lane = 0; lane < LANES; lane++)
            if (lane < leader)
              set_lane(lane, (shared + 1 + lane) % 256, random_op(), random_weight(pattern_format, pattern_special));
            else if (lane == leader || $urandom_range(99) < 80)
              set_lane(lane, shared, 2'($urandom_range(3, 2)), random_weight(pattern_format, pattern_special));
        end

        PATTERN_COPY: begin
          set_lane(pattern_lane, pattern_bin + 4 * (number % pattern_distance), random_op(),
                   random_weight(pattern_format, 0));
          for (int lane = 0; lane < LANES; lane++)
            if (lane > pattern_lane)
              case ($urandom_range(2))
                0: ;
                1: set_lane(lane, int'(lane_bins[8*pattern_lane +: 8]), random_op(), random_weight(pattern_format, 0));
                default: set_lane(lane, $urandom_range(255), random_op(), random_weight(pattern_format, 0));
              endcase
        end

        // Lane pattern_lane alternates between the two bins of word pattern_bin.
        default:
          if (number % pattern_distance == 0)
            set_lane(pattern_lane, 2 * pattern_bin + (number / pattern_distance) % 2, random_op(),
                     random_weight(pattern_format, 0));
      endcase
      push_lanes();
    end
    pattern_pending = 0;
  end

  task automatic push_random_beats(int count, int format, int active_percent,
                                   int bin_low, int bin_high, int special_percent);
    pattern_kind = PATTERN_RANDOM;
    pattern_count = count;
    pattern_format = format;
    pattern_active = active_percent;
    pattern_low = bin_low;
    pattern_high = bin_high;
    pattern_special = special_percent;
    pattern_pending = 1;
    wait (!pattern_pending);
  endtask

  task automatic push_group_beats(int count, int format, int special_percent);
    pattern_kind = PATTERN_GROUP;
    pattern_count = count;
    pattern_format = format;
    pattern_special = special_percent;
    pattern_pending = 1;
    wait (!pattern_pending);
  endtask

  task automatic push_copy_pattern(int copy, int target, int distance, int length, int format);
    pattern_kind = PATTERN_COPY;
    pattern_lane = copy;
    pattern_bin = target;
    pattern_distance = distance;
    pattern_count = length;
    pattern_format = format;
    pattern_pending = 1;
    wait (!pattern_pending);
  endtask

  task automatic push_word_pattern(int copy, int word, int distance, int length, int format);
    pattern_kind = PATTERN_WORD;
    pattern_lane = copy;
    pattern_bin = word;
    pattern_distance = distance;
    pattern_count = length;
    pattern_format = format;
    pattern_pending = 1;
    wait (!pattern_pending);
  endtask

  // WORKLOAD

  task automatic test_workload();
    sink_mode = SINK_ALWAYS;
    command(OP_CLEAR, FP32, 1, "clear to FP32");
    finish_command("clear to FP32");

    push_random_beats(3000, FP32, 100, 0, 255, 0);
    wait_clk(400);
    measure_window(2000);
    wait_beats_sent();
    flush_and_check(INT32, "FP32 workload");

    push_random_beats(1000, INT32, 100, 0, 255, 0);
    wait_beats_sent();
    flush_and_check(INT32, "INT32 workload");
  endtask

  // SINGLE BIN

  task automatic test_single_bin();
    sink_mode = SINK_ALWAYS;

    // The second part adds close to 32,768 a lane, so the INT32 sum passes 2^31 and wraps.
    for (int number = 0; number < 9400; number++) begin
      for (int lane = 0; lane < LANES; lane++)
        if (number < 1000)
          set_lane(lane, 'hA7, random_op(), random_weight(INT32, 0));
        else if ($urandom_range(1) == 1)
          set_lane(lane, 'hA7, LANE_SUBTRACT, 16'h8000);
        else
          set_lane(lane, 'hA7, LANE_ADD, 16'h7FFF);
      push_lanes();
    end
    wait_clk(1500);
    measure_window(2000);
    wait_beats_sent();
    flush_and_check(FP32, "INT32 single bin");
    if (!last_packet[8'hA7][31])
      fail("INT32 single-bin sum did not pass 2^31");

    for (int number = 0; number < 1500; number++) begin
      for (int lane = 0; lane < LANES; lane++)
        set_lane(lane, 'h5C, random_op(), random_weight(FP32, 0));
      push_lanes();
    end
    wait_beats_sent();
    flush_and_check(INT32, "FP32 single bin");
  endtask

  // FORWARDING

  task automatic test_forward();
    int copies_tried [4] = '{0, 3, 6, 7};

    sink_mode = SINK_ALWAYS;
    for (int format = INT32; format <= FP32; format++) begin
      valid_percent = 100;
      foreach (copies_tried[index])
        for (int distance = 1; distance <= 4; distance++)
          push_copy_pattern(copies_tried[index], 5 + 16 * index, distance, 16, format);
      for (int distance = 1; distance <= 4; distance++) begin
        push_word_pattern(1, 40, distance, 16, format);
        push_word_pattern(7, 41, distance, 16, format);
      end
      push_random_beats(600, format, 70, 4, 7, 0);
      wait_beats_sent();

      valid_percent = 60;
      push_random_beats(400, format, 60, 4, 11, 0);
      wait_beats_sent();
      valid_percent = 100;
      flush_and_check(format == INT32 ? FP32 : INT32, format == INT32 ? "INT32 forwarding" : "FP32 forwarding");
    end
  endtask

  // SPECIALS

  localparam logic [15:0] MERGE_WEIGHTS [LANES] = '{
    16'h4B80, 16'h3F80, 16'h3F80, 16'h3F80, 16'h4B80, 16'h3F80, 16'h3F80, 16'h3F80
  };

  // Two special weights meet in one adder of each leader's tree, one bin a beat, so that
  // no NaN hides the next case. The other members carry 1.0.
  function automatic void push_special_pairs();
    logic [15:0] first [3] = '{16'h7F80, 16'h7F80, 16'h7FC1};
    logic [15:0] second [3] = '{16'hFF80, 16'h3F80, 16'h3F80};
    int bin = 0;

    for (int kind = 0; kind < 3; kind++)
      for (int leader = 0; leader < LANES - 1; leader++)
        for (int lane_a = leader; lane_a < LANES; lane_a++)
          for (int lane_b = lane_a + 1; lane_b < LANES; lane_b++) begin
            idle_lanes();
            for (int lane = 0; lane < leader; lane++)
              set_lane(lane, (bin + 1 + lane) % 256, LANE_ADD, 16'h3F80);
            for (int lane = leader; lane < LANES; lane++)
              set_lane(lane, bin, LANE_ADD, (lane == lane_a) ? first[kind] : (lane == lane_b) ? second[kind] : 16'h3F80);
            push_lanes();
            bin = (bin + 37) % 256;
          end
  endfunction

  // Operands for paths of the FP32 adder that random weights seldom reach, placed in every
  // adder of every tree that can take them, one bin a beat. A leader that is not an operand
  // carries +0, which every adder passes on exactly.
  function automatic void push_adder_paths();
    // 1 - 0.25 loses its leading bit in the far path, 48 - 32 and 48 - 40 cancel one and
    // two leading bits in the near path
    logic [15:0] first [3] = '{16'h3F80, 16'h4240, 16'h4240};
    logic [15:0] second [3] = '{16'hBE80, 16'hC200, 16'hC220};
    int bin = 128;

    // first level
    for (int kind = 0; kind < 3; kind++)
      for (int leader = 0; leader < LANES; leader++)
        for (int lane = leader + leader % 2; lane < LANES; lane += 2) begin
          idle_lanes();
          set_lane(leader, bin, LANE_ADD, 16'h0000);
          set_lane(lane, bin, LANE_ADD, first[kind]);
          set_lane(lane + 1, bin, LANE_ADD, second[kind]);
          push_lanes();
          bin++;
        end

    // upper levels
    // 1.0 meets 2^-24 + 2^-47 from a pair of lanes further up. Only the sticky bit taken
    // from the last place of that sum lifts the result above a tie, to 1 + 2^-23.
    for (int leader = 0; leader < LANES; leader++)
      for (int larger = leader; larger < LANES; larger++)
        for (int pair = larger + 2 - larger % 2; pair < LANES; pair += 2) begin
          idle_lanes();
          set_lane(leader, bin, LANE_ADD, 16'h0000);
          set_lane(larger, bin, LANE_ADD, 16'h3F80);
          set_lane(pair, bin, LANE_ADD, 16'h3380);
          set_lane(pair + 1, bin, LANE_ADD, 16'h2800);
          push_lanes();
          bin++;
        end
  endfunction

  function automatic void push_fp32_specials();
    // partial membership
    idle_lanes();
    set_lane(0, 5, LANE_ADD, 16'h3FC0);
    set_lane(1, 5, LANE_ADD, 16'h4049);
    set_lane(2, 5, LANE_SUBTRACT, 16'h4000);
    for (int lane = 3; lane < LANES; lane++)
      set_lane(lane, 7, (lane % 2 == 1) ? LANE_COUNT : LANE_ADD, 16'h3E80 + 16'(lane));
    push_lanes();
    idle_lanes();
    for (int lane = 0; lane < LANES; lane += 2)
      set_lane(lane, 8, LANE_ADD, 16'h4000 + 16'(lane));
    for (int lane = 1; lane < LANES; lane += 2)
      set_lane(lane, 9, LANE_SUBTRACT, 16'h3F00 + 16'(lane));
    push_lanes();

    // NaN, with and without a payload
    idle_lanes();
    set_lane(0, 10, LANE_ADD, 16'h7FC1);
    set_lane(7, 11, LANE_ADD, 16'h7F81);
    set_lane(3, 12, LANE_ADD, 16'hFFA0);
    set_lane(4, 12, LANE_ADD, 16'h3F80);
    push_lanes();

    // infinities in a tree, a copy and the merge
    idle_lanes();
    set_lane(1, 13, LANE_ADD, 16'h7F80);
    set_lane(2, 14, LANE_ADD, 16'h7F80);
    set_lane(3, 14, LANE_ADD, 16'hFF80);
    set_lane(5, 15, LANE_ADD, 16'h7F80);
    set_lane(6, 15, LANE_ADD, 16'h4000);
    push_lanes();
    idle_lanes();
    set_lane(4, 16, LANE_SUBTRACT, 16'h7F80);
    push_lanes();
    idle_lanes();
    set_lane(0, 16, LANE_ADD, 16'h7F80);
    set_lane(2, 13, LANE_SUBTRACT, 16'h7F80);
    push_lanes();

    // subnormal weights and signed zeros
    idle_lanes();
    set_lane(0, 17, LANE_ADD, 16'h0001);
    set_lane(1, 17, LANE_ADD, 16'h8001);
    set_lane(2, 17, LANE_ADD, 16'h3F80);
    set_lane(3, 18, LANE_ADD, 16'h0070);
    set_lane(4, 19, LANE_ADD, 16'h8000);
    set_lane(5, 19, LANE_ADD, 16'h8000);
    set_lane(6, 20, LANE_SUBTRACT, 16'h0000);
    push_lanes();
    idle_lanes();
    set_lane(0, 29, LANE_ADD, 16'h0040);
    set_lane(1, 29, LANE_ADD, 16'h0080);
    set_lane(2, 32, LANE_ADD, 16'h0080);
    set_lane(3, 32, LANE_ADD, 16'h8040);
    set_lane(4, 33, LANE_ADD, 16'h00C0);
    set_lane(5, 33, LANE_SUBTRACT, 16'h0081);
    push_lanes();

    // overflow
    idle_lanes();
    for (int lane = 0; lane < LANES; lane++)
      set_lane(lane, 21 + lane / 4, lane < 4 ? LANE_ADD : LANE_SUBTRACT, 16'h7F7F);
    push_lanes();

    // flush to zero of either sign, exact cancellation
    idle_lanes();
    set_lane(0, 23, LANE_ADD, 16'h0081);
    set_lane(1, 23, LANE_SUBTRACT, 16'h0080);
    set_lane(2, 24, LANE_ADD, 16'h0080);
    set_lane(3, 24, LANE_ADD, 16'h8081);
    set_lane(4, 25, LANE_ADD, 16'h4123);
    set_lane(7, 25, LANE_SUBTRACT, 16'h4123);
    push_lanes();

    // ties to even against the tree order
    idle_lanes();
    set_lane(0, 26, LANE_ADD, 16'h4B80);
    push_lanes();
    repeat (2) begin
      idle_lanes();
      set_lane(0, 26, LANE_COUNT, 16'h0);
      push_lanes();
    end
    idle_lanes();
    set_lane(0, 27, LANE_ADD, 16'h4B80);
    set_lane(1, 27, LANE_COUNT, 16'h0);
    set_lane(2, 27, LANE_COUNT, 16'h0);
    set_lane(3, 27, LANE_COUNT, 16'h0);
    set_lane(4, 28, LANE_COUNT, 16'h0);
    set_lane(5, 28, LANE_ADD, 16'h3380);
    set_lane(6, 28, LANE_SUBTRACT, 16'h3F80);
    push_lanes();

    // merge order, each copy led alone
    for (int copy = 0; copy < LANES; copy++) begin
      idle_lanes();
      set_lane(copy, 30, LANE_ADD, MERGE_WEIGHTS[copy]);
      push_lanes();
    end
    idle_lanes();
    set_lane(2, 31, LANE_ADD, 16'h7F80);
    push_lanes();
    idle_lanes();
    set_lane(5, 31, LANE_ADD, 16'hFF80);
    set_lane(6, 34, LANE_ADD, 16'h7F80);
    push_lanes();
    idle_lanes();
    set_lane(1, 34, LANE_ADD, 16'h3F80);
    push_lanes();
  endfunction

  function automatic void push_int32_specials();
    // partial membership, where a wrong fill would add 2^31
    idle_lanes();
    for (int lane = 0; lane < 3; lane++)
      set_lane(lane, 5, LANE_ADD, 16'h7FFF);
    for (int lane = 3; lane < LANES; lane++)
      set_lane(lane, 7, LANE_SUBTRACT, 16'h8000);
    push_lanes();
    idle_lanes();
    set_lane(1, 6, LANE_ADD, 16'h8000);
    set_lane(4, 6, LANE_COUNT, 16'hFFFF);
    set_lane(7, 6, LANE_SUBTRACT, 16'h0001);
    push_lanes();

    // wrap through zero
    idle_lanes();
    set_lane(0, 40, LANE_SUBTRACT, 16'h0001);
    set_lane(1, 41, LANE_ADD, 16'h8000);
    set_lane(2, 42, LANE_SUBTRACT, 16'h8000);
    set_lane(3, 43, LANE_SUBTRACT, 16'hFFFF);
    push_lanes();
    repeat (4) begin
      idle_lanes();
      for (int lane = 0; lane < LANES; lane++)
        set_lane(lane, 44, LANE_ADD, 16'h8000);
      push_lanes();
    end
  endfunction

  logic [BEAT_BITS+3:0] case_beats [CASE_BEATS];
  logic [32:0] case_results [BINS];
  logic [32:0] case_count [1];

  // A missing vector file fails the run, so a case can never pass by being skipped.
  function automatic bit file_present(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("vector file %s is missing", path));
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  task automatic run_case(string name, int format);
    string beats_path = {"tests/cases/", name, "_l8_beats.hex"};
    string results_path = {"tests/cases/", name, "_l8_results.hex"};
    string count_path = {"tests/cases/", name, "_l8_count.hex"};
    int count = 0;
    int mismatches = 0;

    if (!file_present(beats_path) || !file_present(results_path) || !file_present(count_path))
      return;

    // A set top bit marks a line that the file did not fill.
    for (int index = 0; index < CASE_BEATS; index++)
      case_beats[index] = {4'b1000, {BEAT_BITS{1'b0}}};
    for (int bin = 0; bin < BINS; bin++)
      case_results[bin] = {1'b1, 32'h0};
    case_count[0] = {1'b1, 32'h0};
    $readmemh(beats_path, case_beats);
    $readmemh(results_path, case_results);
    $readmemh(count_path, case_count);

    while (count < CASE_BEATS && !case_beats[count][BEAT_BITS+3])
      count++;
    if (case_count[0][32] || int'(case_count[0][31:0]) != count || count == 0) begin
      fail($sformatf("%s: %0d beats read, count file gives 0x%09h", name, count, case_count[0]));
      return;
    end
    for (int bin = 0; bin < BINS; bin++)
      if (case_results[bin][32]) begin
        fail($sformatf("%s: results file ends before bin %0d", name, bin));
        return;
      end

    command(OP_CLEAR, format, 1, {name, " clear"});
    finish_command({name, " clear"});
    for (int index = 0; index < count; index++)
      beat_queue.push_back(case_beats[index][BEAT_BITS-1:0]);
    wait_beats_sent();
    command(OP_FLUSH, INT32, 1, name);
    finish_command(name);

    for (int bin = 0; bin < BINS; bin++)
      if (last_packet[bin] !== case_results[bin][31:0]) begin
        mismatches++;
        if (mismatches == 1)
          fail($sformatf("%s: bench scoreboard gives 0x%08h for bin %0d, vector file 0x%08h",
                         name, last_packet[bin], bin, case_results[bin][31:0]));
      end
    drain_results(name);
  endtask

  task automatic test_specials();
    sink_mode = SINK_ALWAYS;

    command(OP_CLEAR, FP32, 1, "clear to FP32");
    finish_command("clear to FP32");
    push_fp32_specials();
    push_random_beats(400, FP32, 80, 64, 127, 25);
    wait_beats_sent();
    flush_and_check(INT32, "FP32 specials");

    push_int32_specials();
    push_random_beats(400, INT32, 80, 64, 127, 25);
    wait_beats_sent();
    flush_and_check(INT32, "INT32 specials");

    // Few bins, so that every leader's tree adds real operands. A wide exponent spread
    // drives the aligner and sticky bit, a narrow one the cancellation path.
    command(OP_CLEAR, FP32, 1, "clear to FP32 for the trees");
    finish_command("clear to FP32 for the trees");
    for (int group = 0; group < 4; group++) begin
      exponent_low = (group % 2 == 0) ? 90 : 126 + group / 2;
      exponent_high = (group % 2 == 0) ? 165 : 128 - group / 2;
      push_group_beats(600, FP32, 1);
    end
    exponent_low = 120;
    exponent_high = 134;
    wait_beats_sent();
    flush_and_check(INT32, "FP32 trees");

    push_group_beats(400, INT32, 5);
    wait_beats_sent();
    flush_and_check(FP32, "INT32 trees");

    push_special_pairs();
    wait_beats_sent();
    flush_and_check(INT32, "special pairs in every tree");

    valid_percent = 70;
    run_case("specials_fp32", FP32);
    run_case("specials_int32", INT32);
    run_case("order_fp32", FP32);
    valid_percent = 100;

    command(OP_CLEAR, FP32, 1, "clear to FP32 for the adder paths");
    finish_command("clear to FP32 for the adder paths");
    push_adder_paths();
    wait_beats_sent();
    flush_and_check(INT32, "adder paths in every tree");
  endtask

  // FORMAT

  task automatic expect_first_beat(string what);
    wait_clk(4);
    if (first_accept_edge != ready_rise_edge)
      fail($sformatf("%s: beat offered as req_ready rose was taken %0d cycles later",
                     what, first_accept_edge - ready_rise_edge));
  endtask

  task automatic test_format();
    sink_mode = SINK_ALWAYS;
    valid_percent = 100;

    // INT32 to FP32 by flush, with beats offered across the command
    push_random_beats(600, INT32, 90, 0, 255, 5);
    wait_clk(100);
    command(OP_FLUSH, FP32, 1, "flush to FP32");
    wait (command_state == COMMAND_IDLE);
    expect_first_beat("flush to FP32");
    finish_command("flush to FP32");
    wait_beats_sent();
    expect_status(STATUS_READY | STATUS_FP32, "FP32 after flush");

    // FP32 to INT32 by clear
    push_random_beats(600, FP32, 90, 0, 255, 5);
    wait_clk(100);
    command(OP_CLEAR, INT32, 1, "clear to INT32");
    wait (command_state == COMMAND_IDLE);
    expect_first_beat("clear to INT32");
    finish_command("clear to INT32");
    wait_beats_sent();
    expect_status(STATUS_READY, "INT32 after clear");
    flush_and_check(INT32, "INT32 after clear");

    // INT32 to FP32 by clear, back to INT32 by flush
    push_random_beats(300, INT32, 90, 0, 255, 5);
    wait_beats_sent();
    command(OP_CLEAR, FP32, 1, "clear to FP32");
    finish_command("clear to FP32");
    expect_status(STATUS_READY | STATUS_FP32, "FP32 after clear");
    push_random_beats(400, FP32, 90, 0, 63, 5);
    wait_clk(50);
    command(OP_FLUSH, INT32, 1, "flush to INT32");
    wait (command_state == COMMAND_IDLE);
    expect_first_beat("flush to INT32");
    finish_command("flush to INT32");
    wait_beats_sent();
    expect_status(STATUS_READY, "INT32 after flush");
    flush_and_check(INT32, "INT32 after flush");

    // same format kept by clear
    push_random_beats(100, INT32, 90, 0, 255, 5);
    wait_beats_sent();
    command(OP_CLEAR, INT32, 1, "clear within INT32");
    finish_command("clear within INT32");
    push_random_beats(100, INT32, 90, 0, 255, 5);
    wait_beats_sent();
    flush_and_check(INT32, "INT32 after INT32 clear");
  endtask

  // STALLED STREAM

  task automatic test_stall();
    int stall_cycles = 0;

    sink_mode = SINK_STALL;
    push_random_beats(400, INT32, 100, 0, 255, 0);
    wait_beats_sent();
    command(OP_FLUSH, FP32, 1, "first flush");
    finish_command("first flush");
    expect_status(STATUS_READY | STATUS_BANK0 | STATUS_FP32, "bank 0 full");

    push_random_beats(400, FP32, 100, 0, 255, 0);
    wait_beats_sent();
    command(OP_FLUSH, FP32, 1, "second flush");
    finish_command("second flush");
    expect_status(STATUS_READY | STATUS_BANK0 | STATUS_BANK1 | STATUS_FP32, "both banks full");

    // The third flush waits for bank 0 behind the stalled stream, with the ingress open.
    push_random_beats(400, FP32, 100, 0, 255, 0);
    wait_beats_sent();
    command(OP_FLUSH, INT32, 1, "waiting flush");
    while (stall_cycles < 1500) begin
      @(posedge clk);
      stall_cycles++;
      if (stall_cycles == 700) begin
        if (command_state != COMMAND_WAITING || req_ready !== 1'b1)
          fail("waiting flush: the ingress closed while both banks were full");
        expect_status(STATUS_BUSY | STATUS_READY | STATUS_BANK0 | STATUS_BANK1 | STATUS_FP32,
                      "flush waiting for bank 0");
      end
    end
    if (command_state != COMMAND_WAITING || packet_count != RESULT_BANKS)
      fail("waiting flush: left its wait while the stream was stalled");
    sink_mode = SINK_ALWAYS;
    finish_command("waiting flush");
    drain_results("waiting flush");
    expect_status(STATUS_READY, "banks empty");

    // back to back under random back-pressure
    sink_mode = SINK_RANDOM;
    sink_percent = 40;
    for (int round = 0; round < 3; round++) begin
      push_random_beats(200, INT32, 100, 0, 255, 0);
      wait_beats_sent();
      flush(INT32, $sformatf("flush %0d under back-pressure", round));
    end
    sink_mode = SINK_ALWAYS;
    drain_results("random back-pressure");
  endtask

  // CORE RESET

  task automatic test_core_reset();
    logic [31:0] status;
    logic error;

    sink_mode = SINK_ALWAYS;
    expect_write(ADDR_IRQ_ENABLE, 32'h3, 0, "enable interrupts");

    // mid-traffic, with a beat held on req_valid through the reset
    push_random_beats(800, INT32, 100, 0, 255, 0);
    wait_clk(200);
    core_reset(24);
    expect_read(ADDR_STATUS, 32'h0, STATUS_READY, "core ready during the sweep");
    wait_core_ready("reset mid-traffic");
    expect_first_beat("reset mid-traffic");
    wait_status_ready("reset mid-traffic");
    wait_beats_sent();
    flush_and_check(INT32, "after reset mid-traffic");
    expect_read(ADDR_IRQ_STATUS, IRQ_DONE, 32'h3, "done after reset mid-traffic");
    expect_write(ADDR_IRQ_STATUS, 32'h3, 0, "clear interrupts");

    // mid-flush, with the flush waiting behind a stalled stream
    sink_mode = SINK_STALL;
    for (int round = 0; round < 2; round++) begin
      push_random_beats(100, INT32, 100, 0, 255, 0);
      wait_beats_sent();
      command(OP_FLUSH, INT32, 1, "fill a bank");
      finish_command("fill a bank");
    end
    push_random_beats(100, INT32, 100, 0, 255, 0);
    wait_beats_sent();
    command(OP_FLUSH, FP32, 1, "flush waiting at reset");
    wait_clk(100);
    expect_write(ADDR_IRQ_STATUS, 32'h3, 0, "clear done reports");
    expect_irq(1'b0, "no report pending");
    core_reset(20);
    wait_core_ready("reset mid-flush");
    if (commands_dropped != 1)
      fail("waiting flush was not withdrawn by the core reset");
    expect_status(STATUS_READY, "idle INT32 after reset mid-flush");
    expect_read(ADDR_IRQ_STATUS, IRQ_DROPPED, 32'h3, "dropped after reset mid-flush");
    expect_irq(1'b1, "dropped raises irq");
    sink_mode = SINK_ALWAYS;
    wait_clk(600);
    expect_write(ADDR_IRQ_STATUS, IRQ_DROPPED, 0, "clear dropped");
    expect_irq(1'b0, "dropped cleared");

    // mid-readout
    sink_mode = SINK_STALL;
    push_random_beats(200, INT32, 100, 0, 255, 0);
    wait_beats_sent();
    flush(INT32, "flush before readout reset");
    sink_mode = SINK_ALWAYS;
    wait (result_index >= 100);
    core_reset(16);
    wait_core_ready("reset mid-readout");
    wait_status_ready("reset mid-readout");
    push_random_beats(200, INT32, 100, 0, 255, 0);
    wait_beats_sent();
    flush_and_check(INT32, "whole packet after readout reset");
    expect_write(ADDR_IRQ_STATUS, 32'h3, 0, "clear interrupts");

    // four-cycle pulse while the core runs a flush
    push_random_beats(100, INT32, 100, 0, 255, 0);
    wait_beats_sent();
    commands_dropped = 0;
    command(OP_FLUSH, INT32, 1, "flush cut by a short reset");
    wait (command_state == COMMAND_CLOSED);
    wait_clk(3);
    core_reset(4);
    wait_core_ready("short reset");
    wait_clk(800);
    if (commands_dropped != 1 || packet_count != 0)
      fail("short reset: flush not withdrawn");
    expect_read(ADDR_IRQ_STATUS, IRQ_DROPPED, 32'h3, "short reset reported once as dropped");
    expect_write(ADDR_IRQ_STATUS, IRQ_DROPPED, 0, "clear dropped");
    wait_pclk(40);
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'h3, "no second report");
    expect_status(STATUS_READY, "idle after short reset");

    // the next flush fills bank 0
    sink_mode = SINK_STALL;
    push_random_beats(100, INT32, 100, 0, 255, 0);
    wait_beats_sent();
    command(OP_FLUSH, INT32, 1, "first flush after reset");
    finish_command("first flush after reset");
    expect_status(STATUS_READY | STATUS_BANK0, "bank 0 filled first");
    sink_mode = SINK_ALWAYS;
    drain_results("first flush after reset");
    expect_write(ADDR_IRQ_STATUS, 32'h3, 0, "clear interrupts");

    // commands and registers during the reset and its sweep
    fork
      core_reset(80);
    join_none
    wait_pclk(4);
    expect_read(ADDR_STATUS, 32'h0, STATUS_READY | STATUS_BUSY, "core ready during reset");
    command(OP_FLUSH, INT32, 0, "command during core reset");
    expect_read(ADDR_IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF, "registers kept through core reset");
    wait (rst_n);
    idle_lanes();
    for (int lane = 0; lane < LANES; lane++)
      set_lane(lane, 'h33, LANE_COUNT, 16'h0);
    push_lanes();
    wait_pclk(3);
    command(OP_FLUSH, INT32, 0, "command during the sweep");
    apb_read(ADDR_STATUS, status, error);
    if (error || status[1])
      fail("STATUS core ready read 1 during the sweep");
    wait_core_ready("command during the sweep");
    expect_first_beat("beat offered at the end of the sweep");
    wait_status_ready("command during the sweep");
    wait_beats_sent();
    flush_and_check(INT32, "beat taken as req_ready rose");
    if (last_packet[8'h33] !== 32'(LANES))
      fail("beat offered as req_ready rose was not counted");
    if (commands_dropped != 1)
      fail("refused commands changed the command count");
  endtask

  // APB RESET

  // presetn rises at a falling pclk edge and apb_pready at the fourth rising edge after it, so
  // an access that waits through the reset completes at the fifth.
  task automatic check_first_cycle(string what);
    if (apb_complete_time - presetn_rise_time > (APB_READY_EDGES + 0.5) * APB_PERIOD + 0.1)
      fail($sformatf("%s: completed %0.1f ns after presetn rose", what, apb_complete_time - presetn_rise_time));
  endtask

  task automatic test_apb_reset();
    sink_mode = SINK_STALL;
    for (int round = 0; round < 2; round++) begin
      push_random_beats(150, INT32, 100, 0, 255, 0);
      wait_beats_sent();
      command(OP_FLUSH, INT32, 1, "fill a bank");
      finish_command("fill a bank");
    end
    push_random_beats(150, INT32, 100, 0, 255, 0);
    wait_beats_sent();
    command(OP_FLUSH, FP32, 1, "flush waiting at APB reset");
    wait_clk(100);
    if (command_state != COMMAND_WAITING || req_ready !== 1'b1)
      fail("flush did not wait for a bank with the ingress open");
    expect_write(ADDR_IRQ_ENABLE, 32'h1, 0, "non-default IRQ_ENABLE");
    expect_read(ADDR_IRQ_STATUS, IRQ_DONE, 32'h3, "done before APB reset");

    // Accesses started during the reset wait and complete in the first cycle that apb_pready
    // is high. The first is a command, which is refused while the core holds the waiting flush.
    fork
      apb_reset(5);
    join_none
    wait_pclk(3);
    command(OP_CLEAR, INT32, 0, "command in the first cycle after APB reset");
    check_first_cycle("command across APB reset");
    expect_read(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY, "busy right after APB reset");
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS cleared by APB reset");
    expect_irq(1'b0, "irq after APB reset");

    fork
      apb_reset(4);
    join_none
    wait_pclk(3);
    expect_write(ADDR_IRQ_ENABLE, 32'h2, 0, "write across APB reset");
    check_first_cycle("write across APB reset");
    expect_read(ADDR_IRQ_ENABLE, 32'h2, 32'hFFFF_FFFF, "write in the first cycle after APB reset");
    expect_read(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY, "busy while the core holds the command");
    command(OP_CLEAR, INT32, 0, "command while the core still holds one");

    // Release the stream so that the waiting flush ends in its own format.
    sink_mode = SINK_ALWAYS;
    wait (command_state == COMMAND_IDLE);
    finish_command("flush that crossed the APB reset");
    drain_results("flush that crossed the APB reset");
    expect_status(STATUS_READY | STATUS_FP32, "FP32 epoch after the waiting flush");
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'h3, "done report lost with the APB reset");
    expect_write(ADDR_IRQ_ENABLE, 32'h3, 0, "enable interrupts");

    // a new command runs in full, with no stale acknowledge
    push_random_beats(300, FP32, 100, 0, 255, 0);
    wait_beats_sent();
    command(OP_FLUSH, INT32, 1, "command after APB reset");
    finish_command("command after APB reset");
    if (commands_done != 4)
      fail("command after APB reset did not run");
    drain_results("command after APB reset");
    expect_read(ADDR_IRQ_STATUS, IRQ_DONE, 32'h3, "done for the new command");
    expect_irq(1'b1, "irq for the new command");
    expect_write(ADDR_IRQ_STATUS, IRQ_DONE, 0, "clear done");

    // APB reset alone leaves traffic and the stream running
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    push_random_beats(200, INT32, 100, 0, 255, 0);
    wait_beats_sent();
    command(OP_FLUSH, INT32, 1, "flush before quiet APB reset");
    finish_command("flush before quiet APB reset");
    push_random_beats(600, INT32, 100, 0, 255, 0);
    apb_reset(4);
    wait_pclk(3);
    expect_read(ADDR_IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after APB reset");
    wait_beats_sent();
    sink_mode = SINK_ALWAYS;
    drain_results("stream across APB reset");
    flush_and_check(INT32, "traffic across APB reset");
  endtask

  // COMMANDS AND REGISTERS

  task automatic test_commands();
    sink_mode = SINK_ALWAYS;

    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_read(12'h003, ID_VALUE, 32'hFFFF_FFFF, "ID with address bits 1:0 set");
    expect_read(ADDR_IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
    expect_read(ADDR_STATUS, STATUS_READY, 32'hFFFF_FFFF, "STATUS after reset");
    expect_irq(1'b0, "irq after reset");

    // refused writes
    command(0, INT32, 0, "op 0");
    command(3, FP32, 0, "op 3");
    expect_write(ADDR_ID, 32'hFFFF_FFFF, 1, "write to ID");
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 1, "write to STATUS");
    expect_write(12'h014, 32'h0000_0000, 1, "write to 0x014");
    expect_write(12'h814, 32'h0000_0000, 1, "write to 0x814");
    expect_write(12'h804, 32'h0000_0001, 1, "write to 0x804");
    expect_write(12'hFFC, 32'hFFFF_FFFF, 1, "write to 0xFFC");
    expect_read_error(12'h014, "read of 0x014");
    expect_read_error(12'h80C, "read of 0x80C");
    expect_read_error(12'hFFC, "read of 0xFFC");
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after refused writes");
    expect_read(ADDR_STATUS, STATUS_READY, 32'hFFFF_FFFF, "STATUS after refused writes");
    expect_read(ADDR_IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF, "IRQ_ENABLE after refused writes");
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after refused writes");
    wait_clk(100);

    // flush with unlisted bits set, and busy in the very next transfer
    push_random_beats(200, INT32, 100, 0, 255, 0);
    wait_beats_sent();
    write_command(32'hA5A5_A5E1, 1, "flush with unlisted bits");
    expect_read(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY, "busy in the transfer after the flush write");
    expect_read(ADDR_COMMAND, 32'h0000_0001, 32'hFFFF_FFFF, "COMMAND reads the accepted word");
    finish_command("flush with unlisted bits");
    drain_results("flush with unlisted bits");
    expect_read(ADDR_IRQ_STATUS, IRQ_DONE, 32'hFFFF_FFFF, "done after flush");
    expect_irq(1'b1, "irq after flush");

    // interrupt enables and write-one-to-clear
    expect_write(ADDR_IRQ_ENABLE, 32'h2, 0, "mask done");
    expect_irq(1'b0, "done masked");
    expect_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFD, 0, "enable done only");
    expect_read(ADDR_IRQ_ENABLE, 32'h1, 32'hFFFF_FFFF, "IRQ_ENABLE unlisted bits");
    expect_irq(1'b1, "done enabled");
    expect_write(ADDR_IRQ_STATUS, IRQ_DROPPED, 0, "clear dropped only");
    expect_read(ADDR_IRQ_STATUS, IRQ_DONE, 32'hFFFF_FFFF, "done kept");
    expect_write(ADDR_IRQ_STATUS, 32'h0, 0, "write of zero to IRQ_STATUS");
    expect_read(ADDR_IRQ_STATUS, IRQ_DONE, 32'hFFFF_FFFF, "done kept after zero write");
    expect_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 0, "clear all");
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS cleared");
    expect_irq(1'b0, "irq cleared");

    // done recorded while masked
    expect_write(ADDR_IRQ_ENABLE, 32'h0, 0, "mask all");
    command(OP_CLEAR, FP32, 1, "clear with irq masked");
    finish_command("clear with irq masked");
    expect_read(ADDR_IRQ_STATUS, IRQ_DONE, 32'hFFFF_FFFF, "done while masked");
    expect_irq(1'b0, "masked done");
    expect_read(ADDR_COMMAND, 32'h0000_0012, 32'hFFFF_FFFF, "COMMAND after clear");
    expect_read(ADDR_STATUS, STATUS_READY | STATUS_FP32, 32'hFFFF_FFFF, "FP32 after clear");
    expect_write(ADDR_IRQ_ENABLE, 32'h3, 0, "unmask");
    expect_irq(1'b1, "done unmasked");
    expect_write(ADDR_IRQ_STATUS, IRQ_DONE, 0, "clear done");
    expect_irq(1'b0, "done cleared");

    // writes against a pending command
    sink_mode = SINK_STALL;
    for (int round = 0; round < 2; round++) begin
      push_random_beats(100, FP32, 100, 0, 255, 0);
      wait_beats_sent();
      command(OP_FLUSH, FP32, 1, "fill a bank");
      finish_command("fill a bank");
    end
    expect_write(ADDR_IRQ_STATUS, IRQ_DONE, 0, "clear done");
    push_random_beats(100, FP32, 100, 0, 255, 0);
    wait_beats_sent();
    command(OP_FLUSH, FP32, 1, "pending flush");
    expect_read(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY, "busy right after the pending flush");
    command(OP_CLEAR, INT32, 0, "clear while pending");
    command(OP_FLUSH, INT32, 0, "flush while pending");
    command(0, INT32, 0, "op 0 while pending");
    wait_clk(200);
    command(OP_FLUSH, INT32, 0, "flush while waiting for a bank");
    expect_read(ADDR_COMMAND, 32'h0000_0011, 32'hFFFF_FFFF, "COMMAND keeps the pending word");
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "no report while pending");
    sink_mode = SINK_ALWAYS;
    finish_command("pending flush");
    drain_results("pending flush");
    expect_read(ADDR_IRQ_STATUS, IRQ_DONE, 32'hFFFF_FFFF, "pending flush done");
    expect_write(ADDR_IRQ_STATUS, IRQ_DONE, 0, "clear done");
    wait_pclk(40);
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "done reported once");
    if (commands_done != 5)
      fail($sformatf("%0d commands ran, expected 5", commands_done));

    push_random_beats(100, FP32, 100, 0, 255, 0);
    wait_beats_sent();
    flush_and_check(INT32, "flush after refused writes");
  endtask

  // COMMANDS AGAINST TRAFFIC

  task automatic test_flush_traffic();
    sink_mode = SINK_ALWAYS;
    for (int round = 0; round < 16; round++) begin
      valid_percent = (round % 4 == 3) ? 50 : 100;
      push_random_beats(120, epoch_format, 90, 0, (round % 2 == 1) ? 15 : 255, 3);
      wait_clk(20 + 5 * round);
      command((round % 5 == 4) ? OP_CLEAR : OP_FLUSH, (round / 2) % 2, 1, $sformatf("command %0d in traffic", round));
      if (valid_percent == 100) begin
        wait (command_state == COMMAND_IDLE);
        if (beat_queue.size() > 0)
          expect_first_beat($sformatf("command %0d in traffic", round));
      end
      finish_command($sformatf("command %0d in traffic", round));
      wait_beats_sent();
    end
    valid_percent = 100;
    flush_and_check(INT32, "last flush");
  endtask

  // LONG-RUN RATE WITH PERIODIC FLUSHES
  // Full beats are offered in every cycle and a flush is written after every 2,048 accepted
  // beats. The rate over three such periods is printed as a figure of its own and is not
  // failed here, because the sustained rate of the requirements is taken between commands.

  task automatic test_long_run();
    real rate;
    longint accepted;

    sink_mode = SINK_ALWAYS;
    valid_percent = 100;
    push_random_beats(3 * 2048 + 1024, epoch_format, 100, 0, 255, 0);
    @(negedge clk);
    window_cycles = 0;
    window_lanes = 0;
    window_open = 1;
    for (int period = 1; period <= 3; period++) begin
      wait (window_lanes >= longint'(period) * 2048 * LANES);
      command(OP_FLUSH, epoch_format, 1, $sformatf("periodic flush %0d", period));
      finish_command($sformatf("periodic flush %0d", period));
    end
    window_open = 0;
    accepted = window_lanes / LANES;
    rate = real'(window_lanes) / real'(window_cycles);
    $display("FIGURE long_run_increments_per_cycle %0.3f", rate);
    $display("long run: %0d beats in %0d cycles with three flushes", accepted, window_cycles);
    wait_beats_sent();
    flush_and_check(INT32, "last flush");
    drain_results("long run");
  endtask

  // RANDOM MIX

  task automatic test_random();
    int seed = 1;
    int choice;
    int width;
    int low;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int round = 0; round < 14; round++) begin
      choice = $urandom_range(9);
      width = ($urandom_range(2) == 0) ? 255 : $urandom_range(7);
      low = $urandom_range(255 - width);

      sink_mode = $urandom_range(SINK_STALL);
      sink_percent = $urandom_range(90, 30);
      valid_percent = $urandom_range(100, 40);
      push_random_beats($urandom_range(300, 30), epoch_format, $urandom_range(100, 20), low, low + width,
                        $urandom_range(10));
      if ($urandom_range(1) == 1)
        wait_beats_sent();
      else
        wait_clk($urandom_range(200));

      if (choice <= 7) begin
        command(choice <= 5 ? OP_FLUSH : OP_CLEAR, $urandom_range(1), 1, $sformatf("random command %0d", round));
        if (sink_mode == SINK_STALL) begin
          wait_clk($urandom_range(600));
          sink_mode = SINK_RANDOM;
        end
        finish_command($sformatf("random command %0d", round));
      end else if (choice == 8) begin
        if (sink_mode == SINK_STALL)
          sink_mode = SINK_ALWAYS;
        wait_clk($urandom_range(300));
        core_reset($urandom_range(40, 4));
        wait_core_ready("random reset");
        wait_status_ready("random reset");
      end
    end
    sink_mode = SINK_ALWAYS;
    valid_percent = 100;
    wait_beats_sent();
    flush_and_check(INT32, "final flush");
  endtask

  // FLUSH WAIT

  function automatic logic [31:0] format_status(int format);
    return (format == FP32) ? STATUS_FP32 : 32'h0;
  endfunction

  // Fills both banks behind a stalled stream, with the epoch's format kept.
  task automatic fill_banks(string what);
    sink_mode = SINK_STALL;
    for (int bank = 0; bank < RESULT_BANKS; bank++) begin
      push_random_beats(120, epoch_format, 100, 0, 255, 0);
      wait_beats_sent();
      command(OP_FLUSH, epoch_format, 1, $sformatf("%s, filling bank %0d", what, bank));
      finish_command($sformatf("%s, filling bank %0d", what, bank));
    end
    expect_status(STATUS_READY | STATUS_BANK0 | STATUS_BANK1 | format_status(epoch_format),
                  {what, ", both banks full"});
    expect_write(ADDR_IRQ_STATUS, 32'h3, 0, {what, ", clear reports"});
  endtask

  // Beats are pushed with BF16 weights of moderate exponent, which read as plain INT16
  // values in an INT32 epoch, so that one stream can cross a format change.
  task automatic flush_wait_round(int next_format, int wait_cycles, string what);
    longint beats_before;

    fill_banks(what);
    valid_percent = 100;
    push_random_beats(wait_cycles + 1500, FP32, 90, 0, 255, 0);
    wait_clk(20);
    beats_before = wait_beats;
    command(OP_FLUSH, next_format, 1, what);
    wait_clk(wait_cycles);
    if (command_state != COMMAND_WAITING || req_ready !== 1'b1)
      fail($sformatf("%s: the ingress closed while both banks were full", what));
    expect_status(STATUS_BUSY | STATUS_READY | STATUS_BANK0 | STATUS_BANK1 | format_status(epoch_format),
                  {what, ", waiting"});
    if (wait_beats - beats_before < longint'(wait_cycles / 2))
      fail($sformatf("%s: %0d beats accepted in %0d cycles of the wait", what, wait_beats - beats_before,
                     wait_cycles));

    sink_mode = SINK_ALWAYS;
    wait (command_state == COMMAND_IDLE);
    expect_first_beat(what);
    $display("%s: %0d beats accepted during the wait", what, wait_beats - beats_before);
    finish_command(what);
    wait_beats_sent();
    expect_status(STATUS_READY | format_status(next_format), {what, ", new epoch"});
    flush_and_check(next_format, {what, ", new epoch"});
  endtask

  task automatic test_flush_wait();
    flush_wait_round(INT32, 500, "flush waiting with beats");
    flush_wait_round(FP32, 500, "flush to FP32 waiting with beats");
    flush_wait_round(INT32, 300, "flush back to INT32 waiting with beats");

    // The stream takes a beat in every cycle from the write on, so this wait counts for the bound.
    fill_banks("flush behind a streaming bank");
    push_random_beats(1200, FP32, 90, 0, 255, 0);
    sink_mode = SINK_ALWAYS;
    command(OP_FLUSH, INT32, 1, "flush behind a streaming bank");
    finish_command("flush behind a streaming bank");
    if (!command_steady || last_command_cycles <= BINS)
      fail($sformatf("flush behind a streaming bank: %0d cycles, steady %0b", last_command_cycles, command_steady));
    wait_beats_sent();
    flush_and_check(INT32, "after the flush behind a streaming bank");
  endtask

  // RESETS DURING THE WAIT

  task automatic test_wait_resets();
    int dropped_before;

    // APB reset alone, while a flush to FP32 waits and beats stream in
    fill_banks("APB reset in the wait");
    push_random_beats(3000, FP32, 90, 0, 255, 0);
    wait_clk(20);
    command(OP_FLUSH, FP32, 1, "flush to FP32 waiting at APB reset");
    irq_quiet = 1;
    wait_clk(150);
    command(OP_FLUSH, INT32, 0, "flush to INT32 during the wait");
    expect_read(ADDR_COMMAND, 32'h0000_0011, 32'hFFFF_FFFF, "COMMAND keeps the accepted word during the wait");
    apb_reset(4);
    expect_read(ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND after APB reset");
    expect_read(ADDR_STATUS, STATUS_BUSY | STATUS_READY | STATUS_BANK0 | STATUS_BANK1, 32'h1F,
                "busy through the wait after APB reset");
    command(OP_CLEAR, INT32, 0, "clear to INT32 after APB reset, during the wait");
    expect_read(ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, "refused write leaves COMMAND");
    wait_clk(200);
    if (command_state != COMMAND_WAITING || req_ready !== 1'b1)
      fail("APB reset in the wait: the flush left its wait while the stream was stalled");

    sink_mode = SINK_ALWAYS;
    wait (command_state == COMMAND_IDLE);
    expect_first_beat("flush that crossed the APB reset");
    finish_command("flush that crossed the APB reset");
    wait_beats_sent();
    expect_status(STATUS_READY | STATUS_FP32, "FP32 epoch after the flush that crossed the APB reset");
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'h3, "no report for the completion after APB reset");
    wait_pclk(20);
    irq_quiet = 0;
    flush_and_check(INT32, "FP32 epoch after the APB reset");
    expect_read(ADDR_IRQ_STATUS, IRQ_DONE, 32'h3, "done for the next flush");
    expect_write(ADDR_IRQ_STATUS, 32'h3, 0, "clear done");

    // core reset alone, while a flush to FP32 waits and beats stream in
    fill_banks("core reset in the wait");
    push_random_beats(1500, INT32, 90, 0, 255, 0);
    wait_clk(20);
    command(OP_FLUSH, FP32, 1, "flush to FP32 waiting at core reset");
    wait_clk(200);
    if (command_state != COMMAND_WAITING || req_ready !== 1'b1)
      fail("core reset in the wait: the ingress closed while both banks were full");
    dropped_before = commands_dropped;
    core_reset(20);
    wait_core_ready("core reset in the wait");
    if (commands_dropped != dropped_before + 1)
      fail("core reset in the wait: the waiting flush was not withdrawn");
    expect_status(STATUS_READY, "INT32 with empty banks after the core reset");
    expect_read(ADDR_IRQ_STATUS, IRQ_DROPPED, 32'h3, "dropped report for the waiting flush");
    expect_irq(1'b1, "dropped raises irq");
    expect_write(ADDR_IRQ_STATUS, 32'h3, 0, "clear dropped");
    sink_mode = SINK_ALWAYS;
    wait_clk(400);
    wait_beats_sent();

    // the next flush fills bank 0
    sink_mode = SINK_STALL;
    command(OP_FLUSH, INT32, 1, "first flush after the core reset");
    finish_command("first flush after the core reset");
    expect_status(STATUS_READY | STATUS_BANK0, "bank 0 filled after the core reset");
    sink_mode = SINK_ALWAYS;
    drain_results("first flush after the core reset");
  endtask

  // INTERRUPT AND NEXT COMMAND

  localparam int IRQ_POLLS = 400;

  // irq is sampled a drive delay after each pclk edge, so the first sample that reads it high
  // lies in the first APB cycle after it rose.
  task automatic wait_irq_rise(string what, output bit seen);
    int cycles = 0;

    if (irq !== 1'b0)
      fail($sformatf("%s: irq high before the command ended", what));
    do begin
      @(posedge pclk);
      #(APB_DRIVE_DELAY);
      cycles++;
    end while (irq !== 1'b1 && cycles < IRQ_POLLS);
    seen = (irq === 1'b1);
    if (!seen)
      fail($sformatf("%s: no done interrupt", what));
  endtask

  // The setup phase is driven at once, in the current APB cycle.
  task automatic check_setup_now(realtime start, string what);
    if (apb_complete_time - start > 2.0 * APB_PERIOD)
      fail($sformatf("%s: completed %0.1f ns after the transfer was posted", what, apb_complete_time - start));
  endtask

  task automatic test_irq_back_to_back();
    localparam int ROUNDS = 6;
    bit seen;
    realtime start;

    sink_mode = SINK_ALWAYS;
    valid_percent = 100;
    expect_write(ADDR_IRQ_STATUS, 32'h3, 0, "clear reports");
    push_random_beats(4000, FP32, 90, 0, 255, 0);
    wait_clk(50);
    command(OP_FLUSH, FP32, 1, "flush 0");
    for (int round = 1; round <= ROUNDS; round++) begin
      wait_irq_rise($sformatf("flush %0d", round - 1), seen);
      if (!seen)
        break;
      if (report_late($realtime - APB_DRIVE_DELAY))
        fail($sformatf("flush %0d: irq rose %0.2f ns after req_ready, later than the eighth pclk edge",
                       round - 1, $realtime - APB_DRIVE_DELAY - command_end_time));
      start = $realtime;
      apb_idle_time = start;
      if (round < ROUNDS) begin
        command(OP_FLUSH, (round % 2 == 0) ? FP32 : INT32, 1, $sformatf("flush %0d in the first cycle after irq", round));
        check_setup_now(start, $sformatf("flush %0d", round));
      end else begin
        expect_read(ADDR_STATUS, STATUS_READY, STATUS_BUSY | STATUS_READY, "STATUS in the first cycle after irq");
        check_setup_now(start, "STATUS read");
      end
      expect_read(ADDR_IRQ_STATUS, IRQ_DONE, 32'h3, $sformatf("done of flush %0d", round - 1));
      expect_write(ADDR_IRQ_STATUS, IRQ_DONE, 0, "clear done");
      expect_irq(1'b0, "done cleared");
    end
    wait_beats_sent();
    flush_and_check(INT32, "after back-to-back flushes");
    if (commands_done != ROUNDS + 1)
      fail($sformatf("%0d commands ran, expected %0d", commands_done, ROUNDS + 1));
  endtask

  // COMMAND AFTER APB RESET

  task automatic test_apb_reset_command();
    realtime start;

    sink_mode = SINK_ALWAYS;
    valid_percent = 100;
    push_random_beats(3000, FP32, 90, 0, 255, 0);

    // written while presetn is low, completed in the first cycle that apb_pready is high
    fork
      apb_reset(4);
    join_none
    wait_pclk(2);
    command(OP_FLUSH, INT32, 1, "flush written during APB reset");
    check_first_cycle("flush written during APB reset");
    finish_command("flush written during APB reset");
    expect_read(ADDR_IRQ_STATUS, IRQ_DONE, 32'h3, "done for the flush written during APB reset");
    expect_write(ADDR_IRQ_STATUS, IRQ_DONE, 0, "clear done");

    // setup phase in the first cycle after the reset ends
    apb_reset(4);
    wait_pclk(2);
    #(APB_DRIVE_DELAY);
    apb_idle_time = $realtime;
    command(OP_FLUSH, FP32, 1, "flush written as the APB reset ends");
    check_first_cycle("flush written as the APB reset ends");
    finish_command("flush written as the APB reset ends");
    expect_read(ADDR_IRQ_STATUS, IRQ_DONE, 32'h3, "done for the flush written as the APB reset ends");
    expect_write(ADDR_IRQ_STATUS, IRQ_DONE, 0, "clear done");

    // setup phase in the first cycle that apb_pready is high
    apb_reset(4);
    wait (apb_pready === 1'b1);
    #(APB_DRIVE_DELAY);
    start = $realtime;
    apb_idle_time = start;
    command(OP_FLUSH, INT32, 1, "flush written as apb_pready rises");
    check_setup_now(start, "flush written as apb_pready rises");
    finish_command("flush written as apb_pready rises");
    expect_read(ADDR_IRQ_STATUS, IRQ_DONE, 32'h3, "done for the flush written as apb_pready rises");

    wait_beats_sent();
    flush_and_check(INT32, "after commands across APB resets");
    if (commands_done != 4)
      fail($sformatf("%0d commands ran, expected 4", commands_done));
  endtask

  // CORE RESET LATENCY

  task automatic reset_after_edge(realtime offset, int cycles);
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Beats and a held result are offered through the reset. The beats taken at the first two
  // edges are discarded with the epoch, which the next flush shows.
  task automatic test_reset_latency();
    realtime offsets [3];
    logic ready;
    logic result_valid;
    logic offered;

    offsets = '{0.1, period_ns / 2.0, period_ns - 0.1};
    valid_percent = 100;
    foreach (offsets[index]) begin
      sink_mode = SINK_STALL;
      push_random_beats(100, INT32, 100, 0, 255, 0);
      wait_beats_sent();
      flush(INT32, "flush before the reset");
      push_random_beats(800, INT32, 100, 0, 255, 0);
      wait_clk(100);

      fork
        reset_after_edge(offsets[index], 8);
      join_none
      wait (!rst_n);
      for (int edge_number = 1; edge_number <= 4; edge_number++) begin
        @(posedge clk);
        ready = req_ready;
        result_valid = res_valid;
        offered = req_valid;
        if (edge_number <= 2 && !(ready === 1'b1 && offered === 1'b1 && result_valid === 1'b1))
          fail($sformatf("reset %0.2f ns after an edge: edge %0d after rst_n fell has req_ready %0b, req_valid %0b, res_valid %0b",
                         offsets[index], edge_number, ready, offered, result_valid));
        if (edge_number > 2 && (ready !== 1'b0 || result_valid !== 1'b0))
          fail($sformatf("reset %0.2f ns after an edge: edge %0d after rst_n fell has req_ready %0b, res_valid %0b",
                         offsets[index], edge_number, ready, result_valid));
      end
      wait (rst_n);
      wait_core_ready("reset in traffic");
      wait_status_ready("reset in traffic");
      sink_mode = SINK_ALWAYS;
      wait_beats_sent();
      flush_and_check(INT32, "flush after the reset in traffic");
      expect_write(ADDR_IRQ_STATUS, 32'h3, 0, "clear reports");
    end
  endtask

  // RUNS

  // Each run sits in its own process, which keeps every generated function small enough
  // for a quick C++ build.
  localparam int RUN_NAMES = 17;
  localparam string RUN_NAME [RUN_NAMES] = '{
    "workload", "single_bin", "forward", "specials", "format", "stall",
    "core_reset", "apb_reset", "commands", "flush_traffic", "random", "long_run",
    "flush_wait", "wait_resets", "irq_back_to_back", "apb_reset_command", "reset_latency"
  };

  int run = -1;
  bit run_done = 0;

  task automatic end_run();
    wait_clk(50);
    if (command_state != COMMAND_IDLE)
      fail("a command was still running at the end of the run");
    if (packet_count != 0)
      fail("filled banks were never streamed out");
    if (beat_queue.size() != 0)
      fail("beats were never taken");
    run_done = 1;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (40) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    wait_core_ready("power-up");
    wait_status_ready("power-up");
  endtask

  // Runs named together (+test=stall,commands) share one simulation. Both resets are applied
  // again before each later run, and the counters that runs check are cleared, so every run
  // starts from the state it finds after power-up.
  initial begin
    automatic string list = "workload";
    string names [$];
    int start = 0;
    int found;

    void'($value$plusargs("test=%s", list));
    for (int position = 0; position <= list.len(); position++)
      if (position == list.len() || list[position] == ",") begin
        names.push_back(list.substr(start, position - 1));
        start = position + 1;
      end

    power_up();
    foreach (names[part]) begin
      found = -1;
      for (int index = 0; index < RUN_NAMES; index++)
        if (names[part] == RUN_NAME[index])
          found = index;
      for (int earlier = 0; earlier < part; earlier++)
        if (names[earlier] == names[part])
          found = -1;
      if (found < 0) begin
        fail($sformatf("unknown or repeated test %s", names[part]));
        break;
      end
      if (part > 0) begin
        sink_mode = SINK_ALWAYS;
        valid_percent = 100;
        power_up();
        commands_done = 0;
        commands_dropped = 0;
      end
      $display("run %s", names[part]);
      run_done = 0;
      run = found;
      wait (run_done);
      run = -1;
    end
    finish_run();
  end

  initial begin wait (run == 0); test_workload(); end_run(); end
  initial begin wait (run == 1); test_single_bin(); end_run(); end
  initial begin wait (run == 2); test_forward(); end_run(); end
  initial begin wait (run == 3); test_specials(); end_run(); end
  initial begin wait (run == 4); test_format(); end_run(); end
  initial begin wait (run == 5); test_stall(); end_run(); end
  initial begin wait (run == 6); test_core_reset(); end_run(); end
  initial begin wait (run == 7); test_apb_reset(); end_run(); end
  initial begin wait (run == 8); test_commands(); end_run(); end
  initial begin wait (run == 9); test_flush_traffic(); end_run(); end
  initial begin wait (run == 10); test_random(); end_run(); end
  initial begin wait (run == 11); test_long_run(); end_run(); end
  initial begin wait (run == 12); test_flush_wait(); end_run(); end
  initial begin wait (run == 13); test_wait_resets(); end_run(); end
  initial begin wait (run == 14); test_irq_back_to_back(); end_run(); end
  initial begin wait (run == 15); test_apb_reset_command(); end_run(); end
  initial begin wait (run == 16); test_reset_latency(); end_run(); end

endmodule
