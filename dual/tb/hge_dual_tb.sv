`timescale 1ns/1ps

module hge_dual_tb;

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
  localparam realtime TIME_LIMIT = 500000.0;

  localparam int SWEEP_CYCLES = 128;
  localparam int RESULT_BANKS = 2;
  localparam int APB_READY_EDGES = 4;      // apb_pready rises at this pclk edge after presetn rises
  localparam int COMMAND_LIMIT = 1200;
  localparam int EDGE_FIRST = 4;           // E is the 4th or 5th clk edge after the pclk edge of the write
  localparam int EDGE_LAST = 5;
  localparam int STATUS_POLLS = 2000;
  localparam int ERROR_LIMIT = 10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMAND = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_EPOCH_BEATS = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4847_4430;

  localparam logic [31:0] STATUS_BUSY = 32'h01;
  localparam logic [31:0] STATUS_READY = 32'h02;
  localparam logic [31:0] STATUS_BANK0 = 32'h04;
  localparam logic [31:0] STATUS_BANK1 = 32'h08;
  localparam logic [31:0] STATUS_FP32 = 32'h10;
  localparam logic [31:0] STATUS_CAUSE = 32'h60;   // refusal cause, bits [6:5]
  localparam logic [31:0] STATUS_RESERVED = 32'hFFFF_FF80;
  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_DROPPED = 32'h2;
  localparam logic [31:0] IRQ_WAIT = 32'h4;

  localparam int OP_FLUSH = 1;
  localparam int OP_CLEAR = 2;
  localparam int CAUSE_NONE = 0;
  localparam int CAUSE_OP = 1;
  localparam int CAUSE_PENDING = 2;
  localparam int CAUSE_READY = 3;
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
  localparam int SINK_COUNT = 3;           // takes sink_budget beats, then holds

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

  hge_dual dut (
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
  int packet_head = 0;
  int packet_count = 0;                    // expected packets not yet compared in full
  int packets_checked = 0;
  int result_index = 0;

  // Every accepted beat is logged with its clk edge until the epoch that holds it is split off.
  beat_t beat_log [$];
  longint beat_edges [$];
  int log_format = INT32;                  // format of the oldest epoch in the log
  int epoch_format = INT32;                // format of the newest epoch, for the stimulus
  logic [32:0] result_log [$];             // {res_last, res_data} taken and not yet compared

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

  function automatic void apply_beat(beat_t beat, int format);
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
          values[position] = identity(format);
        for (int member = lane; member < LANES; member++)
          if (beat_ops[member] != LANE_IDLE && beat_bins[member] == beat_bins[lane])
            values[member] = addend(format, beat_ops[member], beat_weights[member]);
        sum = tree_sum(values, lane, format);
        copies[lane][beat_bins[lane]] = format_add(format, copies[lane][beat_bins[lane]], sum);
      end
    end
  endfunction

  function automatic logic [31:0] merge_bin(int bin, int format);
    logic [31:0] left;
    logic [31:0] right;

    left = copies[0][bin];
    for (int copy = 1; copy < LANES / 2; copy++)
      left = format_add(format, left, copies[copy][bin]);
    right = copies[LANES-1][bin];
    for (int copy = LANES - 2; copy >= LANES / 2; copy--)
      right = format_add(format, right, copies[copy][bin]);
    return format_add(format, left, right);
  endfunction

  // Results are compared as soon as both the taken beat and its expected packet are known,
  // because a bank can stream before its epoch is split off.
  function automatic void match_results();
    logic [32:0] taken;

    while (result_log.size() > 0 && packet_count > 0) begin
      taken = result_log.pop_front();
      if (taken[31:0] !== packets[packet_head][result_index])
        fail($sformatf("bin %0d of flush %0d: res_data 0x%08h, expected 0x%08h",
                       result_index, packets_checked, taken[31:0], packets[packet_head][result_index]));
      result_index++;
      if (result_index == BINS) begin
        result_index = 0;
        packet_head = (packet_head + 1) % PACKET_SLOTS;
        packet_count--;
        packets_checked++;
      end
    end
  endfunction

  // The ending epoch takes the first count beats of the log, in its own format.
  function automatic void split_log(longint count, int op, int next_format);
    int slot;

    clear_copies();
    for (longint index = 0; index < count && beat_log.size() > 0; index++) begin
      apply_beat(beat_log.pop_front(), log_format);
      void'(beat_edges.pop_front());
    end
    if (op == OP_FLUSH) begin
      if (packet_count == PACKET_SLOTS)
        fail("more filled banks than the design can hold");
      else begin
        slot = (packet_head + packet_count) % PACKET_SLOTS;
        for (int bin = 0; bin < BINS; bin++) begin
          packets[slot][bin] = merge_bin(bin, log_format);
          last_packet[bin] = packets[slot][bin];
        end
        packet_count++;
      end
    end
    log_format = next_format;
    match_results();
  endfunction

  // The split runs in a process of its own, so that its loops are built once.
  bit split_request = 0;
  longint split_request_count = 0;
  int split_request_op = 0;
  int split_request_format = INT32;

  always begin
    wait (split_request);
    split_log(split_request_count, split_request_op, split_request_format);
    split_request = 0;
  end

  task automatic run_split(longint count, int op, int next_format);
    split_request_count = count;
    split_request_op = op;
    split_request_format = next_format;
    split_request = 1;
    wait (!split_request);
  endtask

  // CORE MONITOR

  bit core_armed = 0;                      // the power-up reset has acted
  bit core_running = 0;                    // out of reset and sweep
  logic rst_n_last = 1'b1;
  int reset_fall_edges = 0;
  int reset_rise_edges = 0;
  longint clk_edges = 0;
  longint ready_rise_edge = 0;
  longint first_accept_edge = -1;

  // command from its accepted write until the bench sees it end
  bit command_pending = 0;
  int command_op = 0;
  int command_format = INT32;
  longint command_write_edge = 0;          // clk edges up to the pclk edge that completed the write
  realtime command_write_time = 0.0;
  bit command_report_lost = 0;             // an APB reset came after the write
  bit command_steady = 1;                  // bank free on arrival, or the stream took a beat every cycle
  bit command_bank_full = 0;               // the flush's bank was full at the write
  longint command_drain_mark = 0;
  longint command_free_edge = -1;          // bin 255 of that bank taken
  realtime command_free_time = 0.0;

  // ended command whose epoch is not yet split off
  bit split_waiting = 0;
  int split_op = 0;
  int split_format = INT32;
  longint split_write_edge = 0;
  bit split_report_lost = 0;
  bit split_bank_full = 0;
  longint split_free_edge = -1;

  // last split
  longint last_epoch_beats = 0;
  longint last_epoch_edge = -1;            // E, where the beats place it
  int last_waited = -1;                    // -1 where the beats leave it open
  logic [31:0] epoch_beats_value = '0;     // EPOCH_BEATS as software should read it

  int commands_done = 0;
  int commands_dropped = 0;
  int last_command_cycles = -1;
  longint wait_beats = 0;                  // beats accepted while a flush waits for its bank
  longint flushes_started = 0;
  longint packets_streamed = 0;
  int stream_index = 0;
  logic [31:0] streamed [BINS];            // last bank as the design streamed it

  bit window_open = 0;
  longint window_cycles = 0;
  longint window_lanes = 0;

  // long-run window, from its first accepted beat to its last
  bit long_window = 0;
  longint long_limit = 0;
  longint long_beats = 0;
  longint long_lanes = 0;
  longint long_first = -1;
  longint long_last = -1;
  longint long_gaps = 0;

  bit last_running = 0;
  logic last_res_valid = 1'b0;
  logic last_res_ready = 1'b0;
  logic last_res_last = 1'b0;
  logic [31:0] last_res_data = '0;

  function automatic bit command_waiting();
    return command_pending && command_op == OP_FLUSH && command_bank_full && command_free_edge < 0;
  endfunction

  function automatic void reset_scoreboard();
    beat_log.delete();
    beat_edges.delete();
    result_log.delete();
    log_format = INT32;
    epoch_format = INT32;
    packet_head = 0;
    packet_count = 0;
    result_index = 0;
    stream_index = 0;
    flushes_started = packets_streamed;
  endfunction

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

      // Only the core reset lowers req_ready, from the edge after it takes effect.
      if (!ready && rst_n)
        fail(command_pending ? "req_ready fell during a command" : "req_ready low with no core reset");
      else if (!ready)
        fail($sformatf("req_ready fell before the second edge after rst_n fell (edge %0d)", reset_fall_edges));

      if (command_pending && packets_streamed < command_drain_mark && !result_ready)
        command_steady = 0;

      // beats
      if (valid && ready) begin
        beat_log.push_back(beat);
        beat_edges.push_back(clk_edges);
        if (first_accept_edge < 0)
          first_accept_edge = clk_edges;
        if (command_waiting())
          wait_beats++;
        if (window_open)
          window_lanes += active_lanes(beat);
      end
      if (window_open)
        window_cycles++;
      if (long_window && long_beats < long_limit) begin
        if (valid && ready) begin
          if (long_first < 0)
            long_first = clk_edges;
          long_last = clk_edges;
          long_beats++;
          long_lanes += active_lanes(beat);
        end else if (long_first >= 0)
          long_gaps++;
      end

      // results
      if (result_valid && flushes_started == packets_streamed)
        fail("res_valid high with no flush written");
      else if (result_valid && result_ready) begin
        if (result_last !== (stream_index == BINS - 1))
          fail($sformatf("res_last %0b on bin %0d", result_last, stream_index));
        result_log.push_back({result_last, result_data});
        streamed[stream_index] = result_data;
        stream_index++;
        if (stream_index == BINS) begin
          stream_index = 0;
          packets_streamed++;
          if (command_pending && command_bank_full && command_free_edge < 0 &&
              packets_streamed == command_drain_mark) begin
            command_free_edge = clk_edges;
            command_free_time = $realtime;
          end
        end
        match_results();
      end
    end

    // The reset acts at the second edge, so this edge still counts as normal operation.
    if (!rst_n && reset_fall_edges == 2) begin
      if (command_pending)
        commands_dropped++;
      command_pending = 0;
      split_waiting = 0;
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

  // With ingress_hole set, no beat is offered at the 4th clk edge after a COMMAND write, so that
  // the epoch of every beat is known from its edge alone when EPOCH_BEATS cannot be read.
  bit ingress_hole = 0;
  longint hole_edge = -1;
  longint driver_edges = 0;

  // Placed beats go ahead of the queue, each offered for its own clk edge alone.
  beat_t placed_beats [$];
  longint placed_edges [$];

  function automatic beat_t random_beat();
    beat_t beat;
    for (int word = 0; word < (BEAT_BITS + 31) / 32; word++)
      beat[32*word +: 32] = $urandom();
    return beat;
  endfunction

  always @(posedge clk) begin
    driver_edges++;
    if (placed_edges.size() > 0 && placed_edges[0] <= driver_edges) begin
      if (placed_edges[0] < driver_edges || !(req_valid && req_ready))
        fail($sformatf("placed beat not taken at clk edge %0d", placed_edges[0]));
      void'(placed_beats.pop_front());
      void'(placed_edges.pop_front());
    end else if (req_valid && req_ready && beat_queue.size() > 0)
      void'(beat_queue.pop_front());
    if (placed_edges.size() > 0 && placed_edges[0] == driver_edges + 1) begin
      req_valid <= 1'b1;
      {req_op, req_weight, req_bin} <= placed_beats[0];
    end else if (beat_queue.size() > 0 && driver_edges + 1 != hole_edge &&
        (valid_percent >= 100 || $urandom_range(99) < valid_percent)) begin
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
  int sink_budget = 0;

  always @(posedge clk)
    case (sink_mode)
      SINK_ALWAYS: res_ready <= 1'b1;
      SINK_RANDOM: res_ready <= ($urandom_range(99) < sink_percent);
      SINK_COUNT: begin
        if (res_valid === 1'b1 && res_ready && sink_budget > 0)
          sink_budget--;
        res_ready <= (sink_budget > 0);
      end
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
    if (ingress_hole && apb_request_write && apb_request_address[11:2] == ADDR_COMMAND[11:2])
      hole_edge = clk_edges + EDGE_FIRST;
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

  // IRQ EDGES
  // irq is sampled at every falling pclk edge, and a change is placed at the rising edge
  // half a cycle before, where the registered output changes.
  logic irq_level = 1'b0;
  int irq_rises = 0;
  realtime irq_rise_time = 0.0;
  realtime irq_change_time = 0.0;

  always @(negedge pclk)
    if (irq !== irq_level) begin
      irq_change_time = $realtime - APB_PERIOD / 2.0;
      if (irq === 1'b1) begin
        irq_rises++;
        irq_rise_time = irq_change_time;
      end
      irq_level = irq;
    end

  function automatic bit same_edge(realtime first, realtime second);
    return first > second - 0.01 && first < second + 0.01;
  endfunction

  // Called as a write returns. A change of irq must fall on the edge that completed the write.
  task automatic expect_irq_after_write(logic expected, string what);
    logic previous = irq_level;

    #(APB_PERIOD / 2.0);
    if (irq_level !== expected)
      fail($sformatf("%s: irq %0b after the write, expected %0b", what, irq_level, expected));
    else if (expected !== previous && !same_edge(irq_change_time, apb_complete_time))
      fail($sformatf("%s: irq changed at %0.2f ns, the write completed at %0.2f ns",
                     what, irq_change_time, apb_complete_time));
  endtask

  task automatic irq_write(logic [11:0] address, logic [31:0] data, logic expected, string what);
    expect_write(address, data, 0, what);
    expect_irq_after_write(expected, what);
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

  // Rising clk edges lie at (k + 0.5) * period_ns.
  function automatic realtime clk_edge_after(realtime moment, int count);
    int first = int'($ceil((moment - period_ns / 2.0) / period_ns));
    return period_ns / 2.0 + real'(first + count - 1) * period_ns;
  endfunction

  function automatic realtime clk_edge_time(longint edge_number);
    return period_ns / 2.0 + real'(edge_number - 1) * period_ns;
  endfunction

  // clk edges up to a moment that lies between two of them
  function automatic longint edges_at(realtime moment);
    return longint'($floor((moment - period_ns / 2.0) / period_ns)) + 1;
  endfunction

  // COMMANDS

  // The end of a command is not visible at the core ports. The bench takes it from STATUS
  // busy reading 0, from the done interrupt, or from the next accepted write. done_edge is
  // the latest clk edge by which it can have come, or -1 where that is not known.
  function automatic void end_command(longint done_edge, string what);
    int cycles;

    commands_done++;
    command_pending = 0;
    last_command_cycles = -1;
    if (command_op == OP_FLUSH && command_bank_full && command_free_edge < 0)
      fail($sformatf("%s: the flush ended while its bank still held results", what));
    if (done_edge >= 0 && !command_report_lost) begin
      cycles = int'(done_edge - command_write_edge);
      last_command_cycles = cycles;
      if (command_op == OP_FLUSH && command_steady) begin
        if (cycles > flush_cycles_max)
          flush_cycles_max = cycles;
        if (cycles > COMMAND_LIMIT)
          fail($sformatf("%s: flush took %0d cycles from its write to done", what, cycles));
      end else if (command_op == OP_CLEAR && cycles > COMMAND_LIMIT)
        fail($sformatf("%s: clear took %0d cycles from its write to done", what, cycles));
    end

    split_waiting = 1;
    split_op = command_op;
    split_format = command_format;
    split_write_edge = command_write_edge;
    split_report_lost = command_report_lost;
    split_bank_full = command_bank_full;
    split_free_edge = command_free_edge;
  endfunction

  // EPOCH_BEATS gives the beats of the ending epoch, and E must fall on the 4th or 5th clk
  // edge after the write. Without a report the beats must place E on their own.
  task automatic split_epoch(string what);
    longint early = 0;                     // beats before the 4th edge
    longint late = 0;                      // beats before the 5th edge
    longint count;
    logic [31:0] data;
    logic error;

    if (!split_waiting)
      return;
    split_waiting = 0;
    foreach (beat_edges[index]) begin
      if (beat_edges[index] >= split_write_edge + EDGE_LAST)
        break;
      late++;
      if (beat_edges[index] < split_write_edge + EDGE_FIRST)
        early++;
    end

    last_epoch_edge = -1;
    if (split_report_lost) begin
      count = early;
      if (early != late)
        fail($sformatf("%s: a beat was taken at the 4th clk edge after a write that is not reported, so E is not known",
                       what));
    end else begin
      apb_read(ADDR_EPOCH_BEATS, data, error);
      count = longint'(data);
      if (error)
        fail($sformatf("%s: EPOCH_BEATS read completed with pslverr", what));
      else if (count != early && count != late)
        fail($sformatf("%s: EPOCH_BEATS %0d, but %0d beats came before the 4th and %0d before the 5th clk edge after the write",
                       what, count, early, late));
      if (count > longint'(beat_log.size()))
        count = late;
      else if (early != late)
        last_epoch_edge = split_write_edge + ((count == early) ? EDGE_FIRST : EDGE_LAST);
      epoch_beats_value = data;
    end
    last_epoch_beats = count;

    // A flush waits when bin 255 of its bank is taken after the take, the edge before E.
    if (split_op != OP_FLUSH || !split_bank_full || split_free_edge < split_write_edge + EDGE_FIRST)
      last_waited = 0;
    else if (split_free_edge >= split_write_edge + EDGE_LAST)
      last_waited = 1;
    else if (last_epoch_edge >= 0)
      last_waited = (last_epoch_edge == split_write_edge + EDGE_FIRST);
    else
      last_waited = -1;

    run_split(count, split_op, split_format);
  endtask

  task automatic try_command(logic [31:0] word, output logic error, input string what);
    longint write_edge;
    realtime write_time;
    longint outstanding;

    apb_write(ADDR_COMMAND, word, error);
    if (error)
      return;
    write_edge = apb_complete_edge;
    write_time = apb_complete_time;

    // An accepted write shows that the previous command has ended. The caller judges the
    // write, so its completion is kept over the EPOCH_BEATS read that may follow it.
    if (command_pending)
      end_command(-1, what);
    split_epoch(what);
    apb_complete_time = write_time;
    apb_complete_edge = write_edge;

    // A write accepted while the core reset is already in effect is dropped.
    if (!core_running)
      return;
    outstanding = flushes_started - packets_streamed;
    command_pending = 1;
    command_op = int'(word[1:0]);
    command_format = int'(word[4]);
    command_write_edge = write_edge;
    command_write_time = write_time;
    command_report_lost = 0;
    command_steady = 1;
    command_bank_full = (command_op == OP_FLUSH && outstanding >= RESULT_BANKS);
    command_drain_mark = packets_streamed + ((outstanding >= 2) ? outstanding - 1 : 0);
    command_free_edge = -1;
    if (command_op == OP_FLUSH)
      flushes_started++;
    epoch_format = command_format;
  endtask

  task automatic write_command(logic [31:0] word, bit expect_accept, string what);
    logic error;

    try_command(word, error, what);
    if (error === expect_accept)
      fail($sformatf("%s: COMMAND write 0x%08h gave pslverr %0b", what, word, error));
  endtask

  task automatic command(int op, int next_format, bit expect_accept, string what);
    write_command(32'(op) | (32'(next_format) << 4), expect_accept, what);
  endtask

  // Busy must read 1 until the command is done. The first STATUS read that shows it at 0
  // bounds the done edge by the pclk edge before it.
  logic [31:0] poll_status = '0;           // STATUS as the last poll read it

  task automatic poll_done(bit split, string what);
    logic [31:0] status;
    logic error;
    int polls = 0;
    bit busy_seen = 0;

    do begin
      apb_read(ADDR_STATUS, status, error);
      poll_status = status;
      polls++;
      if (error)
        fail($sformatf("%s: STATUS read completed with pslverr", what));
      if (status[0])
        busy_seen = 1;
      else if (command_waiting())
        fail($sformatf("%s: STATUS busy read 0 while the flush's bank still held results", what));
    end while (status[0] && polls < STATUS_POLLS);
    if (status[0])
      fail($sformatf("%s: STATUS busy did not clear", what));
    else if (command_pending)
      end_command(busy_seen ? edges_at(apb_complete_time - APB_PERIOD) : -1, what);
    if (split)
      split_epoch(what);
  endtask

  task automatic finish_command(string what);
    poll_done(1, what);
  endtask

  // For a next command written in the transfer right after busy reads 0. EPOCH_BEATS is
  // then read after that write, which leaves it unchanged until its own done.
  task automatic finish_command_lazy(string what);
    poll_done(0, what);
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
    while (flushes_started != packets_streamed && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    if (flushes_started != packets_streamed)
      fail($sformatf("%s: %0d banks not streamed out", what, flushes_started - packets_streamed));
    if (!command_pending)
      split_epoch(what);
    if (!command_pending && (packet_count != 0 || result_log.size() != 0))
      fail($sformatf("%s: %0d results taken and %0d packets expected are left unmatched",
                     what, result_log.size(), packet_count));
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

  // Software loses the report of a command under way and the count of one not yet read.
  task automatic apb_reset(int cycles);
    @(negedge pclk);
    command_report_lost = 1;
    split_report_lost = 1;
    presetn = 1'b0;
    epoch_beats_value = '0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
    presetn_rise_time = $realtime;
  endtask

  task automatic expect_epoch_beats(string what);
    expect_read(ADDR_EPOCH_BEATS, epoch_beats_value, 32'hFFFF_FFFF, what);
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
    if (command_pending)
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

  // Called as the command write returns. E comes within that APB cycle, so a STATUS read that
  // completes at the fourth pclk edge after the write lies past the second APB cycle after E.
  task automatic expect_format_switched(int format, string what);
    logic [31:0] status;
    logic error;

    apb_read(ADDR_STATUS, status, error);
    expect_read(ADDR_STATUS, STATUS_BUSY | ((format == FP32) ? STATUS_FP32 : 32'h0), STATUS_FP32 | STATUS_BUSY,
                {what, ", new format in the second APB cycle after E"});
  endtask

  task automatic test_format();
    sink_mode = SINK_ALWAYS;
    valid_percent = 100;

    // INT32 to FP32 by flush, with beats offered across the command
    push_random_beats(600, INT32, 90, 0, 255, 5);
    wait_clk(100);
    command(OP_FLUSH, FP32, 1, "flush to FP32");
    expect_format_switched(FP32, "flush to FP32");
    finish_command("flush to FP32");
    wait_beats_sent();
    drain_results("flush to FP32");
    expect_status(STATUS_READY | STATUS_FP32, "FP32 after flush");

    // FP32 to INT32 by clear
    push_random_beats(600, FP32, 90, 0, 255, 5);
    wait_clk(100);
    command(OP_CLEAR, INT32, 1, "clear to INT32");
    expect_format_switched(INT32, "clear to INT32");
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
    expect_format_switched(INT32, "flush to INT32");
    finish_command("flush to INT32");
    wait_beats_sent();
    drain_results("flush to INT32");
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
        if (!command_waiting() || req_ready !== 1'b1)
          fail("waiting flush: the ingress closed while both banks were full");
        expect_status(STATUS_BUSY | STATUS_READY | STATUS_BANK0 | STATUS_BANK1,
                      "flush waiting for bank 0, STATUS in the new epoch's format");
      end
    end
    if (!command_waiting() || flushes_started - packets_streamed != RESULT_BANKS + 1)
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
    expect_read(ADDR_IRQ_STATUS, IRQ_DROPPED | IRQ_WAIT, 32'h7, "wait and dropped after reset mid-flush");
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
    wait (stream_index >= 100);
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
    wait_clk(30);
    core_reset(4);
    wait_core_ready("short reset");
    wait_clk(800);
    if (commands_dropped != 1 || flushes_started != packets_streamed || result_log.size() != 0)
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
    ingress_hole = 1;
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
    if (!command_waiting() || req_ready !== 1'b1)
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
    expect_read(ADDR_STATUS, STATUS_BUSY | (CAUSE_PENDING << 5), STATUS_BUSY | STATUS_CAUSE,
                "busy and refusal cause right after APB reset");
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS cleared by APB reset");
    expect_epoch_beats("EPOCH_BEATS cleared by APB reset");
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
    finish_command("flush that crossed the APB reset");
    drain_results("flush that crossed the APB reset");
    expect_status(STATUS_READY | STATUS_FP32, "FP32 epoch after the waiting flush");
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'h7, "done and wait reports lost with the APB reset");
    expect_epoch_beats("EPOCH_BEATS not loaded by the command that crossed the APB reset");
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
    expect_epoch_beats("EPOCH_BEATS reset value");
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
    expect_read(ADDR_EPOCH_BEATS, 32'h0, 32'hFFFF_FFFF, "EPOCH_BEATS reset value");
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
    expect_read(12'h017, 32'h0, 32'hFFFF_FFFF, "EPOCH_BEATS with address bits 1:0 set");
    expect_read_error(12'h018, "read of 0x018");
    expect_read_error(12'h80C, "read of 0x80C");
    expect_read_error(12'hFFC, "read of 0xFFC");
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after refused writes");
    expect_read(ADDR_STATUS, STATUS_READY | (CAUSE_OP << 5), 32'hFFFF_FFFF, "STATUS after refused writes");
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
    if (last_epoch_beats != 200)
      fail($sformatf("flush of 200 beats with the ingress idle: EPOCH_BEATS %0d", last_epoch_beats));
    expect_write(ADDR_EPOCH_BEATS, 32'h0000_0000, 1, "write to EPOCH_BEATS");
    expect_write(12'h016, 32'hFFFF_FFFF, 1, "write of ones to EPOCH_BEATS");
    expect_read(ADDR_EPOCH_BEATS, 32'd200, 32'hFFFF_FFFF, "EPOCH_BEATS unchanged by writes");
    expect_read(ADDR_IRQ_STATUS, IRQ_DONE, 32'hFFFF_FFFF, "done after flush");
    expect_irq(1'b1, "irq after flush");

    // interrupt enables and write-one-to-clear
    expect_write(ADDR_IRQ_ENABLE, 32'h2, 0, "mask done");
    expect_irq(1'b0, "done masked");
    expect_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFD, 0, "enable done and wait");
    expect_read(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_WAIT, 32'hFFFF_FFFF, "IRQ_ENABLE unlisted bits");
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
    expect_read(ADDR_EPOCH_BEATS, 32'h0, 32'hFFFF_FFFF, "EPOCH_BEATS of a clear of an empty epoch");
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
    expect_read(ADDR_EPOCH_BEATS, 32'd100, 32'hFFFF_FFFF, "EPOCH_BEATS of the last done while a flush is pending");
    command(OP_CLEAR, INT32, 0, "clear while pending");
    command(OP_FLUSH, INT32, 0, "flush while pending");
    command(0, INT32, 0, "op 0 while pending");
    wait_clk(200);
    command(OP_FLUSH, INT32, 0, "flush while waiting for a bank");
    expect_read(ADDR_COMMAND, 32'h0000_0011, 32'hFFFF_FFFF, "COMMAND keeps the pending word");
    expect_read(ADDR_IRQ_STATUS, IRQ_WAIT, 32'hFFFF_FFFF, "wait the only report while pending");
    sink_mode = SINK_ALWAYS;
    finish_command("pending flush");
    drain_results("pending flush");
    expect_read(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_WAIT, 32'hFFFF_FFFF, "pending flush done");
    expect_write(ADDR_IRQ_STATUS, IRQ_DONE, 0, "clear done");
    wait_pclk(40);
    expect_read(ADDR_IRQ_STATUS, IRQ_WAIT, 32'hFFFF_FFFF, "done reported once");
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
      finish_command($sformatf("command %0d in traffic", round));
      wait_beats_sent();
    end
    valid_percent = 100;
    flush_and_check(INT32, "last flush");
  endtask

  // LONG-RUN RATE WITH PERIODIC FLUSHES
  // Full beats are offered in every cycle and a flush is written after every 2,048 accepted
  // beats, alternating the format. The window runs from its first accepted beat to its last,
  // and every cycle in it must take a beat, because no command lowers req_ready.

  localparam int LONG_PERIODS = 4;
  localparam int LONG_PERIOD_BEATS = 2048;

  task automatic test_long_run();
    real rate;
    longint cycles;
    logic error;
    int format;
    string what;

    sink_mode = SINK_ALWAYS;
    valid_percent = 100;
    push_random_beats(LONG_PERIODS * LONG_PERIOD_BEATS + 800, FP32, 100, 0, 255, 0);
    long_limit = LONG_PERIODS * LONG_PERIOD_BEATS;
    long_beats = 0;
    long_lanes = 0;
    long_first = -1;
    long_last = -1;
    long_gaps = 0;
    long_window = 1;
    for (int period = 1; period <= LONG_PERIODS; period++) begin
      wait (long_beats >= longint'(period) * LONG_PERIOD_BEATS);
      what = $sformatf("periodic flush %0d", period);
      format = (period % 2 == 1) ? FP32 : INT32;
      try_command(32'(OP_FLUSH) | (32'(format) << 4), error, what);
      if (error) begin
        fail($sformatf("%s: refused in the long-run window", what));
        break;
      end
      finish_command(what);
    end
    long_window = 0;
    cycles = long_last - long_first + 1;
    rate = real'(long_lanes) / real'(cycles);
    $display("FIGURE long_run_increments_per_cycle %0.3f", rate);
    $display("long run: %0d beats in %0d cycles with a flush after every %0d beats, flush_cycles %0d",
             long_beats, cycles, LONG_PERIOD_BEATS, flush_cycles_max);
    if (long_gaps != 0)
      fail($sformatf("long run: %0d cycles of the window took no beat", long_gaps));
    if (rate < real'(LANES))
      fail($sformatf("long run: %0.3f increments a cycle with full beats offered every cycle", rate));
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
    if (!command_waiting() || req_ready !== 1'b1)
      fail($sformatf("%s: the ingress closed while both banks were full", what));
    expect_status(STATUS_BUSY | STATUS_READY | STATUS_BANK0 | STATUS_BANK1 | format_status(next_format),
                  {what, ", waiting, STATUS in the new epoch's format"});
    if (wait_beats - beats_before < longint'(wait_cycles / 2))
      fail($sformatf("%s: %0d beats accepted in %0d cycles of the wait", what, wait_beats - beats_before,
                     wait_cycles));

    sink_mode = SINK_ALWAYS;
    finish_command(what);
    $display("%s: %0d beats accepted during the wait, EPOCH_BEATS %0d", what, wait_beats - beats_before,
             last_epoch_beats);
    if (last_waited != 1)
      fail($sformatf("%s: the flush was not seen to wait", what));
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

    ingress_hole = 1;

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
    expect_read(ADDR_STATUS, STATUS_BUSY | STATUS_READY | STATUS_BANK0 | STATUS_BANK1 | STATUS_FP32, 32'h1F,
                "busy through the wait after APB reset, in the new epoch's format");
    command(OP_CLEAR, INT32, 0, "clear to INT32 after APB reset, during the wait");
    expect_read(ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, "refused write leaves COMMAND");
    expect_epoch_beats("EPOCH_BEATS after APB reset, during the wait");
    wait_clk(200);
    if (!command_waiting() || req_ready !== 1'b1)
      fail("APB reset in the wait: the flush left its wait while the stream was stalled");

    sink_mode = SINK_ALWAYS;
    finish_command("flush that crossed the APB reset");
    expect_epoch_beats("EPOCH_BEATS not loaded by the flush that crossed the APB reset");
    wait_beats_sent();
    expect_status(STATUS_READY | STATUS_FP32, "FP32 epoch after the flush that crossed the APB reset");
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'h7, "no report for the completion after APB reset");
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
    if (!command_waiting() || req_ready !== 1'b1)
      fail("core reset in the wait: the ingress closed while both banks were full");
    dropped_before = commands_dropped;
    core_reset(20);
    wait_core_ready("core reset in the wait");
    if (commands_dropped != dropped_before + 1)
      fail("core reset in the wait: the waiting flush was not withdrawn");
    expect_status(STATUS_READY, "INT32 with empty banks after the core reset");
    expect_read(ADDR_IRQ_STATUS, IRQ_DROPPED | IRQ_WAIT, 32'h7, "wait and dropped reports for the waiting flush");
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
      if (command_pending)
        end_command(edges_at($realtime - APB_DRIVE_DELAY), $sformatf("flush %0d", round - 1));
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

    ingress_hole = 1;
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

  // FLUSH-WAIT INTERRUPT

  localparam int WAIT_REPORT_EDGES = 4;    // wait is reported by this pclk edge after the take
  localparam int HOLD_CYCLES = 120;
  localparam int SWEEP_FIRST = 14;
  localparam int SWEEP_LAST = 21;
  localparam int SWEEP_CASES = SWEEP_LAST - SWEEP_FIRST + 1;
  localparam int STALL_CYCLES = 4000;

  realtime wait_report_offset = 0.0;       // from the write to the wait report of the last flush

  // The wait starts at the take, which comes by the fourth clk edge after the write and,
  // for a flush that waited, before the edge at which bin 255 was taken.
  function automatic realtime wait_report_deadline();
    realtime start = clk_edge_after(command_write_time, EDGE_FIRST);
    if (command_free_edge >= 0 && command_free_time - period_ns < start)
      start = command_free_time - period_ns;
    return pclk_edge_after(start, WAIT_REPORT_EDGES);
  endfunction

  // Whether the pending flush waits, from bin 255 of its bank alone, or -1 where E decides it.
  function automatic int wait_seen();
    if (command_op != OP_FLUSH || !command_bank_full)
      return 0;
    if (command_free_edge >= 0 && command_free_edge < command_write_edge + EDGE_FIRST)
      return 0;
    if (command_free_edge >= command_write_edge + EDGE_LAST)
      return 1;
    if (command_free_edge < 0 && clk_edges >= command_write_edge + EDGE_LAST)
      return 1;
    return -1;
  endfunction

  // Polled at each edge, because Verilator cannot build a wait on a function call.
  task automatic wait_bank_free();
    while (command_waiting())
      @(posedge clk);
  endtask

  task automatic wait_until(realtime moment);
    if ($realtime < moment)
      #(moment - $realtime);
  endtask

  // The setup phase of the next transfer starts at once, so a write posted here completes
  // at the second pclk edge.
  task automatic post_aligned();
    @(posedge pclk);
    #(APB_DRIVE_DELAY);
    apb_idle_time = $realtime;
  endtask

  // The sink holds bin 255 of the older bank until it is given a budget. It then takes that
  // beat and streams the next bank up to its own bin 255.
  task automatic wait_held(string what);
    int cycles = 0;
    while (!(flushes_started - packets_streamed == RESULT_BANKS && stream_index == BINS - 1 && sink_budget == 0) &&
           cycles < 2000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles == 2000)
      fail($sformatf("%s: the stream did not stop at bin 255 of a full bank", what));
  endtask

  task automatic hold_banks(string what);
    fill_banks(what);
    sink_budget = BINS - 1;
    sink_mode = SINK_COUNT;
    wait_held(what);
  endtask

  // The release runs in a process of its own, because a fork that joins inside these tasks
  // breaks the C++ that Verilator splits out of them.
  bit release_pending = 0;
  int release_cycles = 0;

  always begin
    wait (release_pending);
    wait (sink_budget == 0);
    repeat (release_cycles) @(negedge clk);
    sink_budget = BINS;
    release_pending = 0;
  end

  task automatic release_after(int cycles);
    release_cycles = cycles;
    release_pending = 1;
  endtask

  task automatic held_flush(int cycles, string what);
    post_aligned();
    release_after(cycles);
    command(OP_FLUSH, INT32, 1, what);
  endtask

  // IRQ_ENABLE is 0x4 and IRQ_STATUS clear at the write. A flush that waits must raise irq
  // once, by the deadline and before done, and nothing else may raise it. Whether it waited
  // is settled once the split places E.
  task automatic check_wait_report(int rises, string what);
    realtime deadline;
    bit reported;

    wait (clk_edges >= command_write_edge + EDGE_LAST);
    deadline = wait_report_deadline();
    wait_until(deadline + APB_PERIOD);
    reported = (irq_rises != rises);
    if (reported) begin
      if (irq_rises != rises + 1)
        fail($sformatf("%s: irq rose %0d times by %0.2f ns", what, irq_rises - rises, deadline));
      if (irq_rise_time > deadline + 0.01)
        fail($sformatf("%s: wait reported at %0.2f ns, after the fourth pclk edge from the latest take (%0.2f ns)",
                       what, irq_rise_time, deadline));
      wait_report_offset = irq_rise_time - command_write_time;
      irq_write(ADDR_IRQ_STATUS, IRQ_WAIT, 1'b0, {what, ", clear wait"});
      expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ", done not yet set when wait was"});
    end
    finish_command(what);
    if (last_waited < 0)
      fail($sformatf("%s: bin 255 came at the 4th clk edge after the write and the beats do not place E", what));
    else if (last_waited != int'(reported))
      fail($sformatf("%s: the flush %s, and irq rose %0d times by the deadline", what,
                     last_waited ? "waited" : "did not wait", irq_rises - rises));
    else if (reported && last_epoch_edge >= 0 &&
             irq_rise_time > pclk_edge_after(clk_edge_time(last_epoch_edge - 1), WAIT_REPORT_EDGES) + 0.01)
      fail($sformatf("%s: wait reported at %0.2f ns, after the fourth pclk edge from the take at %0.2f ns",
                     what, irq_rise_time, clk_edge_time(last_epoch_edge - 1)));
    expect_read(ADDR_IRQ_STATUS, IRQ_DONE, 32'hFFFF_FFFF, {what, ", done and no further wait report"});
    if (irq_rises != rises + int'(reported))
      fail($sformatf("%s: irq rose %0d times for a flush that %s", what, irq_rises - rises,
                     reported ? "waited" : "did not wait"));
    expect_write(ADDR_IRQ_STATUS, IRQ_DONE, 0, {what, ", clear done"});
  endtask

  // A W1C of wait that completes edges pclk edges after the flush write.
  task automatic clear_wait_at(int edges, string what);
    if (edges < 2) begin
      fail($sformatf("%s: a W1C cannot complete %0d pclk edges after the write", what, edges));
      return;
    end
    if (edges > 2) begin
      wait_pclk(edges - 2);
      #(APB_DRIVE_DELAY);
    end
    apb_idle_time = $realtime;
    expect_write(ADDR_IRQ_STATUS, IRQ_WAIT, 0, what);
    if (!same_edge(apb_complete_time, command_write_time + edges * APB_PERIOD))
      fail($sformatf("%s: W1C completed %0.2f ns after the flush write", what, apb_complete_time - command_write_time));
  endtask

  task automatic test_wait_irq();
    int rises;
    int report_edges;
    int one_cycle = -1;
    int at_take = -1;
    longint free_edges [SWEEP_CASES];
    longint take_edges [SWEEP_CASES];
    bit waited [SWEEP_CASES];
    realtime report;
    string what;

    sink_mode = SINK_ALWAYS;

    // registers
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_read(ADDR_IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF, "IRQ_ENABLE reset value, wait masked");
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
    expect_write(ADDR_IRQ_ENABLE, IRQ_WAIT, 0, "enable wait alone");
    expect_read(ADDR_IRQ_ENABLE, IRQ_WAIT, 32'hFFFF_FFFF, "IRQ_ENABLE wait bit");
    expect_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFB, 0, "enable all but wait");
    expect_read(ADDR_IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF, "IRQ_ENABLE without wait");
    expect_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 0, "write of ones to a clear IRQ_STATUS");
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS not set by a write");
    expect_write(ADDR_IRQ_ENABLE, IRQ_WAIT, 0, "enable wait alone");
    expect_irq(1'b0, "no report after reset");

    // flush into an empty bank
    push_random_beats(100, INT32, 100, 0, 255, 0);
    wait_beats_sent();
    rises = irq_rises;
    command(OP_FLUSH, INT32, 1, "flush into an empty bank");
    check_wait_report(rises, "flush into an empty bank");
    drain_results("flush into an empty bank");

    // Sweep of the release of bin 255 across the take, one clk edge a case. Beats flow across
    // every write, so that EPOCH_BEATS places E and so the take, the edge before it.
    hold_banks("sweep");
    for (int index = 0; index < SWEEP_CASES; index++) begin
      what = $sformatf("sweep case %0d", index);
      push_random_beats(120, INT32, 100, 0, 255, 0);
      rises = irq_rises;
      held_flush(SWEEP_FIRST + index, what);
      check_wait_report(rises, what);
      free_edges[index] = split_bank_full ? split_free_edge - split_write_edge : -100;
      take_edges[index] = (last_epoch_edge < 0) ? -100 : last_epoch_edge - 1 - split_write_edge;
      waited[index] = (last_waited == 1);
      $display("%s: bin 255 at clk edge %0d after the write, take at %0d, wait %0b, report %0.2f ns after the write",
               what, free_edges[index], take_edges[index], waited[index], waited[index] ? wait_report_offset : 0.0);
      wait_held(what);
    end
    for (int index = 0; index < SWEEP_CASES; index++) begin
      if (take_edges[index] < 0)
        fail($sformatf("sweep case %0d: EPOCH_BEATS does not place E", index));
      else if (free_edges[index] == take_edges[index] + 1)
        one_cycle = index;
      else if (free_edges[index] == take_edges[index])
        at_take = index;
    end
    if (waited[0] || !waited[SWEEP_CASES - 1])
      fail("sweep: the cases do not reach from a free bank to a wait");
    if (one_cycle < 0 || at_take < 0)
      fail($sformatf("sweep: no case took bin 255 %s", (one_cycle < 0) ? "one clk edge after the take" : "at the take"));
    else
      $display("sweep: bin 255 at the take in case %0d, one-cycle wait in case %0d", at_take, one_cycle);

    // W1C against a new report
    // With the clocks in a fixed phase, every flush that waits from its take reports at the
    // same pclk edge after its write, which a long wait measures first.
    rises = irq_rises;
    held_flush(HOLD_CYCLES, "long wait");
    check_wait_report(rises, "long wait");
    report_edges = int'($floor(wait_report_offset / APB_PERIOD + 0.5));
    wait_held("long wait");

    held_flush(HOLD_CYCLES, "wait left set");
    finish_command("wait left set");
    expect_write(ADDR_IRQ_STATUS, IRQ_DONE, 0, "clear done alone");
    expect_read(ADDR_IRQ_STATUS, IRQ_WAIT, 32'hFFFF_FFFF, "wait left set");
    wait_held("wait left set");

    for (int shift = -1; shift <= 1; shift++) begin
      what = $sformatf("W1C of wait %0d pclk edges from the new report", shift);
      held_flush(HOLD_CYCLES, what);
      report = command_write_time + report_edges * APB_PERIOD;
      clear_wait_at(report_edges + shift, what);
      if (shift < 0) begin
        expect_irq_after_write(1'b0, what);
        wait_until(report + APB_PERIOD);
        if (irq_level !== 1'b1 || !same_edge(irq_rise_time, report))
          fail($sformatf("%s: irq %0b, last rise %0.2f ns after the write, not at the report edge",
                         what, irq_level, irq_rise_time - command_write_time));
      end else if (shift == 0)
        expect_irq_after_write(1'b1, what);
      else
        expect_irq_after_write(1'b0, what);
      expect_read(ADDR_IRQ_STATUS, (shift > 0) ? 32'h0 : IRQ_WAIT, 32'hFFFF_FFFF, {what, ", IRQ_STATUS"});
      if (!command_waiting())
        fail($sformatf("%s: the wait ended before the W1C was checked", what));
      rises = irq_rises;
      finish_command(what);
      expect_read(ADDR_IRQ_STATUS, IRQ_DONE | ((shift > 0) ? 32'h0 : IRQ_WAIT), 32'hFFFF_FFFF, {what, ", after done"});
      if (irq_rises != rises)
        fail($sformatf("%s: irq rose again", what));
      expect_write(ADDR_IRQ_STATUS, IRQ_DONE, 0, "clear done alone");
      wait_held(what);
    end

    // waiting flush written in the transfer after busy reads 0 for another waiting flush
    held_flush(HOLD_CYCLES, "waiting flush before a back-to-back one");
    wait_clk(60);
    irq_write(ADDR_IRQ_STATUS, IRQ_WAIT, 1'b0, "clear the first wait");
    finish_command_lazy("waiting flush before a back-to-back one");
    rises = irq_rises;
    release_after(HOLD_CYCLES);
    command(OP_FLUSH, INT32, 1, "waiting flush written as busy read 0");
    wait_bank_free();
    if (wait_seen() != 1)
      fail("back-to-back waiting flush: the second flush did not wait");
    report = wait_report_deadline();
    wait_until(report + APB_PERIOD);
    if (irq_rises != rises + 1 || irq_rise_time > report + 0.01)
      fail($sformatf("back-to-back waiting flush: %0d wait reports by %0.2f ns", irq_rises - rises, report));
    finish_command("waiting flush written as busy read 0");
    expect_read(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_WAIT, 32'hFFFF_FFFF, "reports of both back-to-back flushes");
    irq_write(ADDR_IRQ_STATUS, 32'h7, 1'b0, "clear reports");
    wait_held("back-to-back waiting flushes");

    // clear with both banks full
    rises = irq_rises;
    command(OP_CLEAR, INT32, 1, "clear with both banks full");
    check_wait_report(rises, "clear with both banks full");

    // wait masked
    irq_write(ADDR_IRQ_ENABLE, 32'h3, 1'b0, "mask wait");
    rises = irq_rises;
    held_flush(HOLD_CYCLES, "masked wait");
    wait_bank_free();
    if (wait_seen() != 1)
      fail("masked wait: the flush did not wait");
    if (irq_rises != rises)
      fail("masked wait: irq rose during the wait");
    expect_read(ADDR_IRQ_STATUS, IRQ_WAIT, 32'hFFFF_FFFF, "masked wait recorded");
    finish_command("masked wait");
    expect_read(ADDR_IRQ_STATUS, IRQ_WAIT | IRQ_DONE, 32'hFFFF_FFFF, "masked wait and done");
    if (irq_level !== 1'b1 || irq_rises != rises + 1)
      fail("masked wait: irq did not rise once for done");
    irq_write(ADDR_IRQ_STATUS, IRQ_DONE, 1'b0, "clear done, wait still masked");
    irq_write(ADDR_IRQ_ENABLE, IRQ_WAIT, 1'b1, "unmask the recorded wait");
    irq_write(ADDR_IRQ_STATUS, IRQ_WAIT, 1'b0, "clear wait");

    sink_mode = SINK_ALWAYS;
    drain_results("end of the wait interrupt run");
  endtask

  // LONG STALL IN THE WAIT

  task automatic test_wait_stall();
    int rises;
    realtime deadline;

    expect_write(ADDR_IRQ_ENABLE, IRQ_WAIT, 0, "enable wait alone");
    fill_banks("long stall");
    valid_percent = 50;
    push_random_beats(STALL_CYCLES, epoch_format, 90, 0, 255, 0);
    wait_clk(20);
    rises = irq_rises;
    command(OP_FLUSH, FP32, 1, "flush behind a long stall");
    deadline = pclk_edge_after(clk_edge_after(command_write_time, EDGE_FIRST), WAIT_REPORT_EDGES);
    wait_until(deadline + APB_PERIOD);
    if (irq_rises != rises + 1 || irq_rise_time > deadline + 0.01)
      fail($sformatf("long stall: %0d wait reports by %0.2f ns", irq_rises - rises, deadline));
    irq_write(ADDR_IRQ_STATUS, IRQ_WAIT, 1'b0, "long stall, clear wait");
    rises = irq_rises;

    wait_clk(STALL_CYCLES);
    if (!command_waiting() || req_ready !== 1'b1)
      fail("long stall: the flush left its wait while the stream was stalled");
    if (irq_rises != rises)
      fail("long stall: wait reported again during the stall");
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "long stall, no second report");

    // The bank then streams under heavy back-pressure, which ends the wait.
    sink_mode = SINK_RANDOM;
    sink_percent = 15;
    wait_bank_free();
    if (wait_seen() != 1)
      fail("long stall: the flush was not seen to wait");
    finish_command("flush behind a long stall");
    expect_read(ADDR_IRQ_STATUS, IRQ_DONE, 32'hFFFF_FFFF, "long stall, done and a single wait report");
    if (irq_rises != rises)
      fail("long stall: wait reported again after the stall");

    sink_mode = SINK_ALWAYS;
    valid_percent = 100;
    wait_beats_sent();
    drain_results("long stall");
    expect_status(STATUS_READY | STATUS_FP32, "FP32 epoch after the long stall");
    flush_and_check(INT32, "after the long stall");
  endtask

  // CORE RESET IN THE WAIT

  // The core reset acts at the first clk edge after both the latest take and the given
  // number of pclk edges after the write. Gives the report edge that raised irq, or -1.
  task automatic reset_in_wait(int edges, logic [31:0] enable, output realtime report, output logic [31:0] status);
    int rises;
    int dropped_before;
    realtime act;
    logic error;
    string what = $sformatf("core reset %0d pclk edges into the wait, irq on 0x%0h", edges, enable);

    expect_write(ADDR_IRQ_ENABLE, enable, 0, what);
    fill_banks(what);
    rises = irq_rises;
    dropped_before = commands_dropped;
    post_aligned();
    command(OP_FLUSH, FP32, 1, what);
    act = clk_edge_after(command_write_time, EDGE_FIRST) + 0.1;
    if (act < command_write_time + edges * APB_PERIOD)
      act = command_write_time + edges * APB_PERIOD;
    act = clk_edge_after(act, 1);
    wait_until(act - 1.5 * period_ns);
    rst_n = 1'b0;
    wait_clk(8);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready(what);
    wait_status_ready(what);
    if (commands_dropped != dropped_before + 1)
      fail($sformatf("%s: the flush was not withdrawn", what));
    wait_pclk(10);
    apb_read(ADDR_IRQ_STATUS, status, error);
    if (error || !(status & IRQ_DROPPED))
      fail($sformatf("%s: IRQ_STATUS 0x%08h, no dropped report", what, status));
    report = (irq_rises == rises + 1) ? irq_rise_time - command_write_time : -1.0;
    if (irq_rises > rises + 1)
      fail($sformatf("%s: irq rose %0d times", what, irq_rises - rises));
    if (edges >= 3 && !(status & IRQ_WAIT))
      fail($sformatf("%s: no wait report after %0d pclk edges of the wait", what, edges));
    if (edges >= 3 && enable == IRQ_WAIT &&
        report > pclk_edge_after(clk_edge_after(command_write_time, EDGE_FIRST), WAIT_REPORT_EDGES) - command_write_time + 0.01)
      fail($sformatf("%s: wait reported %0.2f ns after the write, after the fourth pclk edge from the take", what, report));
    expect_write(ADDR_IRQ_STATUS, 32'h7, 0, what);
    sink_mode = SINK_ALWAYS;
  endtask

  task automatic test_wait_core_reset();
    realtime wait_report;
    realtime dropped_report;
    logic [31:0] wait_status;
    logic [31:0] dropped_status;
    realtime start;
    int rises;

    // Each short case runs twice with one report on irq, and the two report edges are compared.
    for (int edges = 0; edges <= 3; edges += 3) begin
      reset_in_wait(edges, IRQ_WAIT, wait_report, wait_status);
      reset_in_wait(edges, IRQ_DROPPED, dropped_report, dropped_status);
      $display("core reset %0d pclk edges into the wait: IRQ_STATUS 0x%0h and 0x%0h, wait at %0.2f ns, dropped at %0.2f ns",
               edges, wait_status, dropped_status, wait_report, dropped_report);
      if ((wait_status & IRQ_WAIT) && (wait_report < 0.0 || dropped_report < 0.0 || wait_report > dropped_report - 0.01))
        fail($sformatf("core reset %0d pclk edges into the wait: wait at %0.2f ns is not before dropped at %0.2f ns",
                       edges, wait_report, dropped_report));
    end

    // long wait, then an access in the first APB cycle after the sweep
    expect_write(ADDR_IRQ_ENABLE, IRQ_WAIT, 0, "enable wait alone");
    fill_banks("core reset in a long wait");
    push_random_beats(400, INT32, 90, 0, 255, 0);
    rises = irq_rises;
    command(OP_FLUSH, FP32, 1, "flush in a long wait at core reset");
    wait_clk(300);
    if (!command_waiting() || irq_rises != rises + 1 ||
        irq_rise_time > pclk_edge_after(clk_edge_after(command_write_time, EDGE_FIRST), WAIT_REPORT_EDGES) + 0.01)
      fail("core reset in a long wait: wait not reported once by its deadline");
    core_reset(20);
    sink_mode = SINK_ALWAYS;
    wait_core_ready("core reset in a long wait");
    @(posedge pclk);
    #(APB_DRIVE_DELAY);
    start = $realtime;
    apb_idle_time = start;
    expect_read(ADDR_IRQ_STATUS, IRQ_WAIT, IRQ_WAIT, "read in the first APB cycle after the sweep");
    check_setup_now(start, "read in the first APB cycle after the sweep");
    irq_write(ADDR_IRQ_ENABLE, 32'h7, 1'b1, "write in the second APB cycle after the sweep");
    check_setup_now(start + 2.0 * APB_PERIOD, "write in the second APB cycle after the sweep");
    expect_read(ADDR_IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE after the core reset");
    wait_status_ready("core reset in a long wait");
    expect_read(ADDR_IRQ_STATUS, IRQ_WAIT | IRQ_DROPPED, 32'hFFFF_FFFF, "wait and dropped for the long wait");
    wait_beats_sent();
    flush_and_check(INT32, "flush after the core reset in a long wait");
    expect_read(ADDR_IRQ_STATUS, 32'h7, 32'hFFFF_FFFF, "all three reports");

    // irq against each bit, with the same steps for every bit
    irq_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "mask all");
    for (int index = 0; index < 3; index++) begin
      automatic logic [31:0] mask = 32'h1 << index;
      automatic logic [31:0] left = 32'h7 & ~((mask << 1) - 32'h1);
      irq_write(ADDR_IRQ_ENABLE, mask, 1'b1, $sformatf("enable bit %0d alone", index));
      irq_write(ADDR_IRQ_ENABLE, 32'h7 & ~mask, left != 0, $sformatf("enable all but bit %0d", index));
      irq_write(ADDR_IRQ_ENABLE, mask, 1'b1, $sformatf("enable bit %0d alone again", index));
      irq_write(ADDR_IRQ_STATUS, mask, 1'b0, $sformatf("W1C of bit %0d", index));
      expect_read(ADDR_IRQ_STATUS, left, 32'hFFFF_FFFF, $sformatf("IRQ_STATUS after the W1C of bit %0d", index));
      irq_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0, $sformatf("mask all after bit %0d", index));
    end
  endtask

  // APB RESET IN THE WAIT

  task automatic first_access_time(output realtime start);
    wait (presetn === 1'b1);
    wait (apb_pready === 1'b1);
    #(APB_DRIVE_DELAY);
    start = $realtime;
    apb_idle_time = start;
  endtask

  task automatic test_wait_apb_reset();
    realtime start;

    ingress_hole = 1;
    // reset after the wait report
    expect_write(ADDR_IRQ_ENABLE, IRQ_WAIT, 0, "enable wait alone");
    fill_banks("APB reset after the wait report");
    command(OP_FLUSH, FP32, 1, "flush to FP32 reported waiting");
    wait_clk(100);
    expect_read(ADDR_IRQ_STATUS, IRQ_WAIT, 32'hFFFF_FFFF, "wait reported before the APB reset");
    if (irq !== 1'b1)
      fail("wait report did not raise irq before the APB reset");
    apb_reset(4);
    irq_quiet = 1;
    first_access_time(start);
    expect_write(ADDR_IRQ_ENABLE, 32'h7, 0, "write in the first cycle after apb_pready rose");
    check_setup_now(start, "write in the first cycle after apb_pready rose");
    expect_read(ADDR_IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE written after the APB reset");
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS cleared by the APB reset in the wait");
    expect_read(ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND after the APB reset in the wait");
    expect_read(ADDR_STATUS, STATUS_BUSY | STATUS_READY | STATUS_BANK0 | STATUS_BANK1 | STATUS_FP32, 32'h1F,
                "busy through the wait after the APB reset, in the new epoch's format");
    expect_epoch_beats("EPOCH_BEATS after the APB reset in the wait");
    wait_clk(200);
    if (!command_waiting())
      fail("APB reset after the wait report: the flush left its wait");
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "wait not reported again after the APB reset");
    sink_mode = SINK_ALWAYS;
    finish_command("flush that crossed the APB reset after its report");
    if (!poll_status[4])
      fail("the flush that crossed the APB reset did not start an FP32 epoch");
    start = $realtime;
    command(OP_FLUSH, INT32, 1, "flush in the transfer after busy read 0");
    check_setup_now(start, "flush in the transfer after busy read 0");
    irq_quiet = 0;
    finish_command("flush in the transfer after busy read 0");
    expect_read(ADDR_IRQ_STATUS, IRQ_DONE | ((last_waited == 1) ? IRQ_WAIT : 32'h0),
                (last_waited < 0) ? ~IRQ_WAIT : 32'hFFFF_FFFF, "reports of the flush written after the APB reset");
    expect_epoch_beats("EPOCH_BEATS of the flush written after the APB reset");
    expect_write(ADDR_IRQ_STATUS, 32'h7, 0, "clear reports");
    drain_results("APB reset after the wait report");

    // reset that acts one pclk edge after the write completes, before any report
    expect_write(ADDR_IRQ_ENABLE, IRQ_WAIT, 0, "enable wait alone");
    fill_banks("APB reset across the write");
    post_aligned();
    fork
      begin
        @(posedge pclk);
        apb_reset(4);
      end
    join_none
    command(OP_FLUSH, FP32, 1, "flush written as presetn falls");
    wait (presetn === 1'b1);
    command_report_lost = 1;
    irq_quiet = 1;
    first_access_time(start);
    expect_write(ADDR_IRQ_ENABLE, 32'h7, 0, "write in the first cycle after apb_pready rose");
    check_setup_now(start, "write in the first cycle after apb_pready rose");
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after the APB reset across the write");
    expect_read(ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND after the APB reset across the write");
    wait_clk(300);
    if (!command_waiting() || req_ready !== 1'b1)
      fail("APB reset across the write: the flush did not wait");
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "no wait report after the APB reset across the write");
    sink_mode = SINK_ALWAYS;
    finish_command("flush written as presetn falls");
    drain_results("APB reset across the write");
    expect_status(STATUS_READY | STATUS_FP32, "FP32 epoch after the flush written as presetn fell");
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "no report for the flush written as presetn fell");
    irq_quiet = 0;

    // the flush ends inside a long APB reset, and a command follows in the first cycle
    fill_banks("flush ending inside an APB reset");
    command(OP_FLUSH, FP32, 1, "flush ending inside an APB reset");
    wait_clk(100);
    // The end of the flush is not visible, so the reset outlasts its bank and a long merge.
    fork
      apb_reset(200);
    join_none
    wait (presetn === 1'b0);
    sink_mode = SINK_ALWAYS;
    wait_bank_free();
    wait_clk(1000);
    if (presetn !== 1'b0)
      fail("flush ending inside an APB reset: the bank freed too late");
    first_access_time(start);
    command(OP_FLUSH, INT32, 1, "flush written as apb_pready rises after the completion");
    check_setup_now(start, "flush written as apb_pready rises after the completion");
    finish_command("flush written as apb_pready rises after the completion");
    expect_read(ADDR_IRQ_STATUS, IRQ_DONE | ((last_waited == 1) ? IRQ_WAIT : 32'h0),
                (last_waited < 0) ? ~IRQ_WAIT : 32'hFFFF_FFFF, "reports of the flush written as apb_pready rose");
    drain_results("flush ending inside an APB reset");
  endtask

  // REFUSAL CAUSE

  function automatic logic [31:0] cause_status(int cause);
    return 32'(cause) << 5;
  endfunction

  // Order of the conditions of an accepted COMMAND write, with busy and core ready as STATUS
  // reads them at the edge that completes the write.
  function automatic int expected_cause(logic [31:0] word, logic [31:0] status);
    if (word[1:0] != 2'(OP_FLUSH) && word[1:0] != 2'(OP_CLEAR))
      return CAUSE_OP;
    if (status[0])
      return CAUSE_PENDING;
    if (!status[1])
      return CAUSE_READY;
    return CAUSE_NONE;
  endfunction

  // The reserved bits are checked in every read, the bits under mask against others.
  task automatic expect_cause(int cause, logic [31:0] others, logic [31:0] mask, string what);
    logic [31:0] status;
    logic error;

    apb_read(ADDR_STATUS, status, error);
    if (error)
      fail($sformatf("%s: STATUS read completed with pslverr", what));
    else if (status[6:5] !== 2'(cause))
      fail($sformatf("%s: refusal cause %0d, expected %0d (STATUS 0x%08h)", what, status[6:5], cause, status));
    else if ((status & (mask | STATUS_RESERVED)) !== (others & mask))
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h", what, status,
                     others | cause_status(cause), mask | STATUS_CAUSE | STATUS_RESERVED));
  endtask

  task automatic refuse(logic [31:0] word, int cause, logic [31:0] others, logic [31:0] mask, string what);
    write_command(word, 0, what);
    expect_cause(cause, others, mask, what);
  endtask

  task automatic test_refusal_cause();
    logic error;
    int refused;

    sink_mode = SINK_ALWAYS;

    // after the APB reset of power-up
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID of hge_dual");
    expect_read(ADDR_STATUS, STATUS_READY, 32'hFFFF_FFFF, "no refusal cause after APB reset");

    // op field alone
    refuse(32'h0000_0000, CAUSE_OP, STATUS_READY, 32'h1F, "op 0");
    expect_cause(CAUSE_OP, STATUS_READY, 32'h1F, "second STATUS read after op 0");
    expect_cause(CAUSE_OP, STATUS_READY, 32'h1F, "third STATUS read after op 0");

    // accesses that end with pslverr leave the field
    expect_write(ADDR_ID, 32'hFFFF_FFFF, 1, "write to ID");
    expect_write(ADDR_STATUS, 32'h0000_0000, 1, "write of 0 to STATUS");
    expect_cause(CAUSE_OP, STATUS_READY, 32'h1F, "after writes to ID and STATUS");
    expect_write(ADDR_STATUS, 32'hFFFF_FF9F, 1, "write of ones to STATUS");
    expect_write(12'h014, 32'h0000_0001, 1, "write to 0x014");
    expect_write(12'hFFC, 32'hFFFF_FFFF, 1, "write to 0xFFC");
    expect_read_error(12'h018, "read of 0x018");
    expect_read_error(12'h80C, "read of 0x80C");
    expect_cause(CAUSE_OP, STATUS_READY, 32'h1F, "after accesses that end with pslverr");

    // other accesses leave it as well
    expect_read(ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND after a refused op 0");
    expect_write(ADDR_IRQ_ENABLE, 32'h7, 0, "enable every interrupt");
    expect_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 0, "clear every report");
    expect_read(ADDR_IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE read");
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID read");
    expect_cause(CAUSE_OP, STATUS_READY, 32'h1F, "after accesses that complete normally");
    refuse(32'h0000_0013, CAUSE_OP, STATUS_READY, 32'h1F, "op 3 with FP32");
    refuse(32'hFFFF_FFFC, CAUSE_OP, STATUS_READY, 32'h1F, "op 0 with every other bit set");
    expect_write(ADDR_IRQ_ENABLE, 32'h3, 0, "IRQ_ENABLE back to 0x3");

    // an accepted flush clears the field at its own edge
    push_random_beats(200, INT32, 100, 0, 255, 0);
    wait_beats_sent();
    command(OP_FLUSH, INT32, 1, "flush after op 0");
    expect_cause(CAUSE_NONE, STATUS_BUSY, STATUS_BUSY, "accepted flush clears the cause");

    // against the pending flush, with the op checked first
    refuse(32'h0000_0002, CAUSE_PENDING, STATUS_BUSY | STATUS_READY, STATUS_BUSY | STATUS_READY,
           "clear while a flush is pending");
    refuse(32'h0000_0010, CAUSE_OP, STATUS_BUSY, STATUS_BUSY, "op 0 while a flush is pending");
    refuse(32'hFFFF_FFFD, CAUSE_PENDING, STATUS_BUSY, STATUS_BUSY, "flush with every other bit set while pending");
    refuse(32'h0000_0003, CAUSE_OP, STATUS_BUSY, STATUS_BUSY, "op 3 while a flush is pending");
    refuse(32'hFFFF_FFEE, CAUSE_PENDING, STATUS_BUSY, STATUS_BUSY, "clear with other bits set while pending");
    finish_command("flush after op 0");
    drain_results("flush after op 0");
    wait_pclk(6);
    expect_cause(CAUSE_PENDING, STATUS_READY, 32'h1F, "cause kept through the end of the command");
    expect_read(ADDR_COMMAND, 32'h1, 32'hFFFF_FFFF, "COMMAND keeps the accepted flush");

    // clears written back to back behind an accepted clear, refused until it is done
    command(OP_CLEAR, FP32, 1, "clear to FP32");
    expect_cause(CAUSE_NONE, STATUS_BUSY, STATUS_BUSY, "accepted clear clears the cause");
    refused = 0;
    do begin
      try_command(OP_CLEAR, error, "clear behind a clear");
      if (error) begin
        refused++;
        expect_cause(CAUSE_PENDING, 32'h0, 32'h0, $sformatf("clear %0d during the clear before it", refused));
      end
    end while (error && refused < 60);
    if (refused == 0)
      fail("no clear was refused while the clear before it ran");
    if (error)
      fail("clear still refused 60 writes after the clear before it");
    else
      expect_cause(CAUSE_NONE, STATUS_BUSY, STATUS_BUSY, "clear accepted once busy fell");
    $display("refusal cause: %0d clears refused behind a clear", refused);
    finish_command("clear behind a clear");
    expect_write(ADDR_IRQ_STATUS, 32'h7, 0, "clear reports");

    // in the wait of a flush for its bank
    fill_banks("refusal in the wait");
    push_random_beats(100, INT32, 100, 0, 255, 0);
    wait_beats_sent();
    command(OP_FLUSH, FP32, 1, "flush waiting for a bank");
    wait_clk(200);
    if (!command_waiting() || req_ready !== 1'b1)
      fail("flush did not wait for a bank with the ingress open");
    refuse(32'h0000_0011, CAUSE_PENDING, STATUS_BUSY | STATUS_READY | STATUS_BANK0 | STATUS_BANK1 | STATUS_FP32, 32'h1F,
           "flush in the wait of a flush");
    refuse(32'h0000_0000, CAUSE_OP, STATUS_BUSY | STATUS_READY | STATUS_BANK0 | STATUS_BANK1 | STATUS_FP32, 32'h1F,
           "op 0 in the wait of a flush");
    refuse(32'h0000_0002, CAUSE_PENDING, STATUS_BUSY | STATUS_READY | STATUS_BANK0 | STATUS_BANK1 | STATUS_FP32, 32'h1F,
           "clear in the wait of a flush");
    expect_read(ADDR_COMMAND, 32'h0000_0011, 32'hFFFF_FFFF, "COMMAND keeps the waiting flush");
    sink_mode = SINK_ALWAYS;
    finish_command("flush waiting for a bank");
    drain_results("flush waiting for a bank");
    wait_pclk(6);
    expect_cause(CAUSE_PENDING, STATUS_READY | STATUS_FP32, 32'h1F, "cause kept after the waiting flush");

    // an APB reset clears the field, and the first access after it sees that
    fork
      apb_reset(5);
    join_none
    wait_pclk(3);
    expect_read(ADDR_STATUS, STATUS_READY | STATUS_FP32, 32'hFFFF_FFFF, "APB reset clears the cause");
    check_first_cycle("STATUS read across APB reset");

    // refused in the first cycle that the APB side answers
    fork
      apb_reset(5);
    join_none
    wait_pclk(3);
    write_command(32'h0000_0003, 0, "op 3 across APB reset");
    check_first_cycle("op 3 across APB reset");
    expect_cause(CAUSE_OP, STATUS_READY | STATUS_FP32, 32'h1F, "op 3 in the first cycle after APB reset");

    apb_reset(4);
    wait (apb_pready === 1'b1);
    #(APB_DRIVE_DELAY);
    apb_idle_time = $realtime;
    expect_read(ADDR_STATUS, STATUS_READY | STATUS_FP32, 32'hFFFF_FFFF, "STATUS as apb_pready rises");
    write_command(32'h0000_0000, 0, "op 0 after APB reset");
    expect_cause(CAUSE_OP, STATUS_READY | STATUS_FP32, 32'h1F, "op 0 in the second transfer after APB reset");

    // a flush whose setup phase is in the first cycle that apb_pready is high
    apb_reset(4);
    wait (apb_pready === 1'b1);
    #(APB_DRIVE_DELAY);
    apb_idle_time = $realtime;
    command(OP_FLUSH, INT32, 1, "flush as apb_pready rises");
    expect_cause(CAUSE_NONE, STATUS_BUSY, STATUS_BUSY, "flush as apb_pready rises");
    refuse(32'h0000_0001, CAUSE_PENDING, STATUS_BUSY, STATUS_BUSY, "flush behind the flush as apb_pready rises");
    finish_command("flush as apb_pready rises");
    drain_results("flush as apb_pready rises");
    expect_status(STATUS_READY, "INT32 epoch after the refusal run");
  endtask

  // CORE RESET AND REFUSAL CAUSE

  localparam realtime REFUSAL_RESET_DELAY = 10.3;   // rst_n falls 1.3 ns after the next pclk edge
  localparam realtime REFUSAL_RESET_LENGTH = 30.0;
  localparam int REFUSAL_FIRST = 2;
  localparam int REFUSAL_LAST = 13;

  // The probe completes at the given pclk edge after the transfer that has just returned.
  // A write is followed at once by a STATUS read, which returns the cause.
  task automatic probe_at(realtime origin, int edges, bit write, logic [31:0] word,
                          output logic [31:0] status, output logic error);
    logic read_error;

    if (edges > 2) begin
      wait_pclk(edges - 2);
      #(APB_DRIVE_DELAY);
      apb_idle_time = $realtime;
    end
    if (write)
      try_command(word, error, "probe write");
    else
      apb_read(ADDR_STATUS, status, error);
    if (!same_edge(apb_complete_time, origin + real'(edges) * APB_PERIOD))
      fail($sformatf("probe completed at %0.2f ns, expected %0.2f ns", apb_complete_time,
                     origin + real'(edges) * APB_PERIOD));
    if (write)
      apb_read(ADDR_STATUS, status, read_error);
  endtask

  // A trial starts with a refused op 0 (idle core) or an accepted clear (pending command), so
  // that the field holds a value that no probe below gives. rst_n then falls at the same
  // phase of pclk in every trial, so that a read and a write at one edge see the same state.
  task automatic reset_trial(bit pending, int edges, bit write, logic [31:0] word,
                             output logic [31:0] status, output logic error);
    realtime origin;

    wait_status_ready("before a reset trial");
    if (pending)
      command(OP_CLEAR, INT32, 1, "clear cut by a core reset");
    else
      write_command(32'h0000_0000, 0, "op 0 before a core reset");
    origin = apb_complete_time;
    fork
      begin
        #(REFUSAL_RESET_DELAY);
        rst_n = 1'b0;
        #(REFUSAL_RESET_LENGTH);
        rst_n = 1'b1;
      end
    join_none
    probe_at(origin, edges, write, word, status, error);
    wait (rst_n === 1'b1);
    wait_core_ready("reset trial");
    wait_status_ready("after a reset trial");
    expect_write(ADDR_IRQ_STATUS, 32'h7, 0, "clear reports of the trial");
  endtask

  // The read trials give busy and core ready at each edge, and the write trials repeat the
  // same edges with a flush and, with a clear pending, an op 0.
  task automatic reset_sweep(bit pending, string what);
    logic [31:0] seen [REFUSAL_LAST + 1];
    logic [31:0] words [$];
    logic [31:0] status;
    logic error;
    int cause;
    bit both = 0;

    for (int edges = REFUSAL_FIRST; edges <= REFUSAL_LAST; edges++) begin
      reset_trial(pending, edges, 0, 32'h0, seen[edges], error);
      if (seen[edges][0] && !seen[edges][1])
        both = 1;
    end
    if (!seen[REFUSAL_FIRST][1] || seen[REFUSAL_LAST][1] || seen[REFUSAL_LAST][0] ||
        seen[REFUSAL_FIRST][0] !== pending)
      fail($sformatf("%s: the sweep does not span the fall of core ready (STATUS 0x%08h to 0x%08h)",
                     what, seen[REFUSAL_FIRST], seen[REFUSAL_LAST]));
    if (pending && !both)
      fail($sformatf("%s: no edge with busy 1 and core ready 0", what));

    words.push_back(32'h0000_0001);
    if (pending)
      words.push_back(32'h0000_0000);
    foreach (words[index])
      for (int edges = REFUSAL_FIRST; edges <= REFUSAL_LAST; edges++) begin
        reset_trial(pending, edges, 1, words[index], status, error);
        cause = expected_cause(words[index], seen[edges]);
        $display("%s, op %0d, edge %0d: STATUS 0x%02h, pslverr %0b, cause %0d", what, words[index][1:0], edges,
                 seen[edges][6:0], error, status[6:5]);
        if (error !== (cause != CAUSE_NONE) || status[6:5] !== 2'(cause))
          fail($sformatf("%s, op %0d, edge %0d: busy %0b and core ready %0b give cause %0d, the write gave pslverr %0b and cause %0d",
                         what, words[index][1:0], edges, seen[edges][0], seen[edges][1], cause, error, status[6:5]));
      end
  endtask

  task automatic test_refusal_reset();
    sink_mode = SINK_ALWAYS;
    expect_write(ADDR_IRQ_ENABLE, 32'h0, 0, "mask all");

    // a core reset alone leaves the field
    refuse(32'h0000_0003, CAUSE_OP, STATUS_READY, 32'h1F, "op 3 before a core reset");
    fork
      core_reset(200);
    join_none
    wait_pclk(6);
    expect_cause(CAUSE_OP, 32'h0, STATUS_READY, "cause kept during the core reset");

    // core ready reading 0, alone and with op 3
    refuse(32'h0000_0001, CAUSE_READY, 32'h0, STATUS_READY | STATUS_BUSY, "flush during the core reset");
    refuse(32'h0000_0003, CAUSE_OP, 32'h0, STATUS_READY | STATUS_BUSY, "op 3 during the core reset");
    refuse(32'h0000_0012, CAUSE_READY, 32'h0, STATUS_READY | STATUS_BUSY, "clear during the core reset");
    wait (rst_n === 1'b1);
    wait_pclk(1);
    refuse(32'h0000_0000, CAUSE_OP, 32'h0, STATUS_READY | STATUS_BUSY, "op 0 during the sweep");
    refuse(32'h0000_0001, CAUSE_READY, 32'h0, STATUS_READY | STATUS_BUSY, "flush during the sweep");
    wait_core_ready("refusal during the sweep");
    wait_status_ready("refusal during the sweep");
    expect_cause(CAUSE_READY, STATUS_READY, 32'h1F, "cause kept after the core reset");
    command(OP_FLUSH, INT32, 1, "flush after the core reset");
    expect_cause(CAUSE_NONE, STATUS_BUSY, STATUS_BUSY, "accepted flush clears cause 3");
    finish_command("flush after the core reset");
    drain_results("flush after the core reset");
    expect_write(ADDR_IRQ_STATUS, 32'h7, 0, "clear reports");

    // a pending command withdrawn by a core reset leaves cause 2
    command(OP_CLEAR, INT32, 1, "clear before a refused flush");
    refuse(32'h0000_0001, CAUSE_PENDING, STATUS_BUSY, STATUS_BUSY, "flush while a clear is pending");
    core_reset(24);
    wait_core_ready("clear cut by a core reset");
    wait_status_ready("clear cut by a core reset");
    expect_cause(CAUSE_PENDING, STATUS_READY, 32'h1F, "cause kept after the pending clear was dropped");
    expect_read(ADDR_IRQ_STATUS, IRQ_DROPPED, 32'h7, "clear dropped");
    expect_write(ADDR_IRQ_STATUS, 32'h7, 0, "clear reports");

    // APB reset and core reset together: the first access sees core ready 0
    fork
      core_reset(200);
    join_none
    wait_pclk(4);
    fork
      apb_reset(5);
    join_none
    wait_pclk(3);
    write_command(32'h0000_0001, 0, "flush across APB reset with the core in reset");
    check_first_cycle("flush across APB reset with the core in reset");
    expect_cause(CAUSE_READY, 32'h0, STATUS_READY | STATUS_BUSY, "flush in the first cycle after APB reset, core in reset");
    wait (rst_n === 1'b1);
    wait_core_ready("APB reset in a core reset");
    wait_status_ready("APB reset in a core reset");

    // every edge of the fall of core ready
    reset_sweep(0, "core ready falling, idle");
    reset_sweep(1, "core ready falling, clear pending");
  endtask

  // EPOCH EDGE UNDER FULL TRAFFIC

  // Every lane names one bin in every beat, so that the bin is updated at every edge around E.
  task automatic push_single_bin(int count, int format, int bin);
    for (int number = 0; number < count; number++) begin
      for (int lane = 0; lane < LANES; lane++)
        set_lane(lane, bin, random_op(), random_weight(format, 0));
      push_lanes();
    end
  endtask

  task automatic expect_edge_placed(string what);
    if (last_epoch_edge < 0)
      fail($sformatf("%s: no beat at the 4th clk edge after the write, so E is not placed", what));
    else
      $display("%s: E at clk edge %0d after the write, %0d beats in the ending epoch", what,
               last_epoch_edge - split_write_edge, last_epoch_beats);
  endtask

  task automatic test_edge_single_bin();
    string what;

    sink_mode = SINK_ALWAYS;
    valid_percent = 100;
    for (int format = INT32; format <= FP32; format++) begin
      if (format == FP32) begin
        command(OP_CLEAR, FP32, 1, "clear to FP32");
        finish_command("clear to FP32");
      end
      what = $sformatf("flush across E with every lane on one bin, %s", (format == FP32) ? "FP32" : "INT32");
      push_single_bin(1200, format, 'h6B);
      wait_clk(300);
      command(OP_FLUSH, format, 1, what);
      finish_command(what);
      expect_edge_placed(what);
      if (beat_queue.size() == 0)
        fail($sformatf("%s: the stream ran dry before the flush ended", what));
      wait_beats_sent();
      flush_and_check(INT32, {what, ", new epoch"});
    end
  endtask

  // The same bins are updated on both sides of each E, in the old format before it and in
  // the new one from it. BF16 weights of moderate exponent read as plain INT16 values.
  task automatic test_edge_format();
    sink_mode = SINK_ALWAYS;
    valid_percent = 100;

    push_random_beats(2400, FP32, 100, 0, 15, 0);
    wait_clk(300);
    command(OP_FLUSH, FP32, 1, "INT32 to FP32 under full traffic");
    expect_format_switched(FP32, "INT32 to FP32 under full traffic");
    finish_command("INT32 to FP32 under full traffic");
    expect_edge_placed("INT32 to FP32 under full traffic");
    wait_clk(300);
    command(OP_FLUSH, INT32, 1, "FP32 to INT32 under full traffic");
    expect_format_switched(INT32, "FP32 to INT32 under full traffic");
    finish_command("FP32 to INT32 under full traffic");
    expect_edge_placed("FP32 to INT32 under full traffic");
    wait_beats_sent();
    flush_and_check(INT32, "INT32 epoch after the format changes");

    push_single_bin(1400, FP32, 'h2C);
    wait_clk(300);
    command(OP_FLUSH, FP32, 1, "INT32 to FP32 on one bin");
    finish_command("INT32 to FP32 on one bin");
    expect_edge_placed("INT32 to FP32 on one bin");
    wait_clk(300);
    command(OP_FLUSH, INT32, 1, "FP32 to INT32 on one bin");
    finish_command("FP32 to INT32 on one bin");
    expect_edge_placed("FP32 to INT32 on one bin");
    wait_beats_sent();
    flush_and_check(INT32, "INT32 epoch after the format changes on one bin");
  endtask

  // IDLE INGRESS

  // With the ingress idle and the stream taking a beat in every cycle, a flush behind two
  // full banks, a flush into a free bank and a clear must each be done within 1,200 cycles.
  task automatic idle_command(int op, int beats, bit banks_full, string what);
    if (banks_full)
      fill_banks(what);
    push_random_beats(beats, epoch_format, 100, 0, 255, 0);
    wait_beats_sent();
    post_aligned();
    sink_mode = SINK_ALWAYS;
    command(op, INT32, 1, what);
    finish_command(what);
    $display("%s: %0d cycles from the write to done, EPOCH_BEATS %0d", what, last_command_cycles, last_epoch_beats);
    if (!command_steady || last_command_cycles < 0 || last_command_cycles > COMMAND_LIMIT)
      fail($sformatf("%s: %0d cycles from the write to done, steady %0b", what, last_command_cycles, command_steady));
    if (last_epoch_beats != beats)
      fail($sformatf("%s: EPOCH_BEATS %0d, %0d beats were sent", what, last_epoch_beats, beats));
    if (banks_full && last_waited != 1)
      fail($sformatf("%s: the flush was not seen to wait", what));
    drain_results(what);
  endtask

  task automatic test_idle_flush();
    idle_command(OP_FLUSH, 300, 1, "idle flush behind two full banks");
    idle_command(OP_FLUSH, 300, 0, "idle flush into a free bank");
    idle_command(OP_CLEAR, 300, 0, "idle clear");
    idle_command(OP_FLUSH, 0, 1, "idle flush of an empty epoch behind two full banks");
  endtask

  // RESETS IN A SWITCH AND IN A SWEEP

  // Resets placed at a given time run in processes of their own, so that the command write
  // can complete beside them.
  bit timed_core_pending = 0;
  realtime timed_core_time = 0.0;

  always begin
    wait (timed_core_pending);
    wait_until(timed_core_time);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    timed_core_pending = 0;
  end

  bit timed_apb_pending = 0;
  realtime timed_apb_time = 0.0;

  always begin
    wait (timed_apb_pending);
    wait_until(timed_apb_time);
    command_report_lost = 1;
    split_report_lost = 1;
    epoch_beats_value = '0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    presetn_rise_time = $realtime;
    timed_apb_pending = 0;
  end

  // The core reset takes effect at the given clk edge after the write: 2 to 6 lie before E,
  // at it and just after it, 40 and 100 in the merge and sweep of the ending epoch.
  localparam int CORE_CASES = 8;
  localparam int CORE_EDGES [CORE_CASES] = '{2, 3, 4, 5, 6, 40, 100, 40};

  task automatic test_switch_core_reset();
    longint write_edge;
    int dropped;
    int op;
    string what;

    sink_mode = SINK_ALWAYS;
    valid_percent = 100;
    push_random_beats(200, INT32, 100, 0, 255, 0);
    wait_beats_sent();
    flush_and_check(INT32, "flush before the core resets");
    expect_write(ADDR_IRQ_STATUS, 32'h7, 0, "clear reports");

    for (int index = 0; index < CORE_CASES; index++) begin
      op = (index == CORE_CASES - 1) ? OP_CLEAR : OP_FLUSH;
      what = $sformatf("core reset at clk edge %0d after a %s write", CORE_EDGES[index], (op == OP_FLUSH) ? "flush" : "clear");
      push_random_beats(500, INT32, 100, 0, 255, 0);
      wait_clk(100);
      post_aligned();
      write_edge = edges_at(pclk_edge_after($realtime, 2));
      timed_core_time = clk_edge_time(write_edge + CORE_EDGES[index] - 2) + period_ns / 2.0;
      timed_core_pending = 1;
      dropped = commands_dropped;
      command(op, FP32, 1, what);
      if (command_write_edge != write_edge)
        fail($sformatf("%s: the write completed at clk edge %0d, not %0d", what, command_write_edge, write_edge));
      wait (!timed_core_pending);
      wait_core_ready(what);
      expect_first_beat(what);
      wait_status_ready(what);
      if (commands_dropped != dropped + 1)
        fail($sformatf("%s: the command was not withdrawn", what));
      expect_read(ADDR_IRQ_STATUS, IRQ_DROPPED, 32'h7, {what, ", dropped alone"});
      expect_status(STATUS_READY, {what, ", INT32 with both banks empty"});
      expect_epoch_beats({what, ", EPOCH_BEATS kept"});
      expect_write(ADDR_IRQ_STATUS, 32'h7, 0, {what, ", clear reports"});
      wait_beats_sent();
      flush_and_check(INT32, {what, ", first epoch after the reset"});
      $display("%s: dropped, first epoch after the reset holds %0d beats", what, last_epoch_beats);
      expect_write(ADDR_IRQ_STATUS, 32'h7, 0, {what, ", clear done"});
    end
  endtask

  // presetn falls at the given time from the pclk edge of the write: in its access phase, before
  // E, between the 4th and 5th clk edges, and in the merge and sweep. An APB reset cannot
  // take effect before E, which comes within the APB cycle of the write.
  localparam int APB_CASES = 5;
  localparam realtime APB_OFFSETS [APB_CASES] = '{-4.0, 2.0, 5.5, 25.0, 2.0};

  task automatic test_switch_apb_reset();
    realtime start;
    realtime written;
    int op;
    int format;
    string what;

    ingress_hole = 1;
    sink_mode = SINK_ALWAYS;
    valid_percent = 100;
    for (int index = 0; index < APB_CASES; index++) begin
      op = (index == APB_CASES - 1) ? OP_CLEAR : OP_FLUSH;
      format = (epoch_format == INT32) ? FP32 : INT32;
      what = $sformatf("APB reset %0.1f ns from a %s write", APB_OFFSETS[index], (op == OP_FLUSH) ? "flush" : "clear");
      push_random_beats(900, FP32, 100, 0, 255, 0);
      wait_clk(100);
      post_aligned();
      written = pclk_edge_after($realtime, 2);
      timed_apb_time = written + APB_OFFSETS[index];
      timed_apb_pending = 1;
      command(op, format, 1, what);
      if (!same_edge(command_write_time, written))
        fail($sformatf("%s: the write completed at %0.2f ns, not %0.2f ns", what, command_write_time, written));
      wait (!timed_apb_pending);
      command_report_lost = 1;
      irq_quiet = 1;

      first_access_time(start);
      expect_read(ADDR_STATUS, STATUS_BUSY | STATUS_READY | format_status(format),
                  STATUS_BUSY | STATUS_READY | STATUS_FP32 | STATUS_CAUSE, {what, ", first access after the reset"});
      check_setup_now(start, {what, ", first access after the reset"});
      write_command(32'(OP_CLEAR), 0, {what, ", clear while the core still runs the command"});
      expect_cause(CAUSE_PENDING, STATUS_BUSY, STATUS_BUSY, {what, ", clear refused while busy"});
      expect_read(ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, {what, ", COMMAND after the reset"});
      expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ", IRQ_STATUS after the reset"});
      expect_epoch_beats({what, ", EPOCH_BEATS after the reset"});

      finish_command(what);
      $display("%s: carried out without a report, %0d beats in the ending epoch", what, last_epoch_beats);
      if (poll_status[4] !== format[0])
        fail($sformatf("%s: STATUS 0x%08h after the command, not in its next format", what, poll_status));
      expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ", no report"});
      expect_epoch_beats({what, ", EPOCH_BEATS not loaded"});
      wait_pclk(20);
      irq_quiet = 0;

      flush_and_check(format, {what, ", next flush"});
      expect_read(ADDR_IRQ_STATUS, IRQ_DONE, 32'h7, {what, ", done for the next flush"});
      expect_write(ADDR_IRQ_STATUS, 32'h7, 0, {what, ", clear done"});
    end
  endtask

  // COMMANDS DURING A SWEEP

  // The writes below complete from the second pclk edge after the accepted one, past E, so
  // they fall in the merge and sweep of the ending epoch.
  task automatic refuse_behind(int op, int format, string what);
    logic error;
    int refused = 0;

    command(op, format, 1, what);
    refuse(32'h0000_0002, CAUSE_PENDING, STATUS_BUSY | STATUS_READY | format_status(format),
           STATUS_BUSY | STATUS_READY | STATUS_FP32, {what, ", clear in the sweep"});
    refuse(32'h0000_0000, CAUSE_OP, STATUS_BUSY | STATUS_READY, STATUS_BUSY | STATUS_READY, {what, ", op 0 in the sweep"});
    refuse(32'h0000_0011, CAUSE_PENDING, STATUS_BUSY | STATUS_READY, STATUS_BUSY | STATUS_READY,
           {what, ", flush in the sweep"});
    expect_read(ADDR_COMMAND, 32'(op) | (32'(format) << 4), 32'hFFFF_FFFF, {what, ", COMMAND keeps the accepted word"});
    // Busy can fall between a refused write and the STATUS read behind it, so only the cause
    // is compared there.
    do begin
      try_command(32'h0000_0001, error, {what, ", flush behind it"});
      if (error) begin
        refused++;
        expect_cause(CAUSE_PENDING, 32'h0, 32'h0, $sformatf("%s, flush %0d behind it", what, refused));
      end
    end while (error && refused < 60);
    if (error)
      fail($sformatf("%s: a flush behind it still refused after 60 writes", what));
    $display("%s: %0d more flushes refused", what, refused);
    finish_command({what, ", flush behind it"});
  endtask

  task automatic test_sweep_refusal();
    sink_mode = SINK_ALWAYS;
    valid_percent = 100;
    push_random_beats(4000, FP32, 100, 0, 255, 0);
    wait_clk(100);
    refuse_behind(OP_FLUSH, FP32, "flush under traffic");
    wait_clk(100);
    refuse_behind(OP_CLEAR, INT32, "clear under traffic");
    wait_clk(100);
    refuse_behind(OP_FLUSH, INT32, "flush within INT32 under traffic");
    wait_beats_sent();
    flush_and_check(INT32, "after the commands refused in sweeps");
  endtask

  // PIPELINE MODEL TRACES

  localparam int TRACE_BEATS = 3;

  // Beats are placed at clk edges counted from E, with every lane counting on one bin. The
  // 4th edge after the write gets an idle beat when no placed beat falls on it, so that
  // EPOCH_BEATS shows which edge E was.
  function automatic void place_trace(longint write_edge, longint epoch_edge, int bin,
                                      int offsets [TRACE_BEATS], int count);
    longint edges [$];
    longint probe_edge = write_edge + EDGE_FIRST;
    bit probe = 1;

    for (int index = 0; index < count; index++) begin
      edges.push_back(epoch_edge + offsets[index]);
      if (epoch_edge + offsets[index] == probe_edge)
        probe = 0;
    end
    if (probe)
      edges.push_back(probe_edge);
    edges.sort();

    foreach (edges[index]) begin
      idle_lanes();
      if (!probe || edges[index] != probe_edge)
        for (int lane = 0; lane < LANES; lane++)
          set_lane(lane, bin, LANE_COUNT, random_weight(INT32, 0));
      placed_beats.push_back({lane_ops, lane_weights, lane_bins});
      placed_edges.push_back(edges[index]);
    end
  endfunction

  function automatic string trace_name(int offsets [TRACE_BEATS], int count);
    string text = "";
    for (int index = 0; index < count; index++)
      text = {text, (index == 0) ? "" : (index == count - 1) ? " and " : ", ",
              (offsets[index] == 0) ? "E" : $sformatf("E%0d", offsets[index])};
    return text;
  endfunction

  // One flush across E with the beats placed for E at the given edge after the write, then
  // the next flush. The figures of the trace are checked on the streamed banks when E fell
  // there, and the scoreboard compares every bin of both banks in either case.
  task automatic run_trace(int assumed, int bin, int offsets [TRACE_BEATS], int count,
                           logic [31:0] ending_value, logic [31:0] next_value, string what,
                           output bit hit);
    longint write_edge;
    string outcome [2] = '{"missed", "met"};
    string label = $sformatf("%s, bin %0d at %s placed for E at clk edge %0d", what, bin,
                             trace_name(offsets, count), assumed);

    post_aligned();
    write_edge = edges_at(pclk_edge_after($realtime, 2));
    place_trace(write_edge, write_edge + assumed, bin, offsets, count);
    command(OP_FLUSH, INT32, 1, label);
    if (command_write_edge != write_edge)
      fail($sformatf("%s: the write completed at clk edge %0d, not %0d", label, command_write_edge, write_edge));
    finish_command(label);
    drain_results(label);
    if (placed_edges.size() != 0)
      fail($sformatf("%s: %0d placed beats not taken", label, placed_edges.size()));

    hit = (last_epoch_edge == write_edge + assumed);
    if (last_epoch_edge < 0)
      fail($sformatf("%s: EPOCH_BEATS %0d does not place E", label, last_epoch_beats));
    $display("%s: E at clk edge %0d after the write, EPOCH_BEATS %0d, trace %s", label,
             last_epoch_edge - write_edge, last_epoch_beats, outcome[hit]);
    if (hit && streamed[bin] !== ending_value)
      fail($sformatf("%s: bin %0d of the ending epoch streamed as 0x%08h, expected %0d", label, bin,
                     streamed[bin], ending_value));

    flush_and_check(INT32, {label, ", next flush"});
    if (hit && streamed[bin] !== next_value)
      fail($sformatf("%s: bin %0d of the next epoch streamed as 0x%08h, expected %0d", label, bin,
                     streamed[bin], next_value));
  endtask

  // Each trace is run for E at the 4th and at the 5th clk edge, and one of the two must meet it.
  task automatic sweep_trace(int bin, int offsets [TRACE_BEATS], int count, logic [31:0] ending_value,
                             logic [31:0] next_value, string what);
    bit hit;
    int hits = 0;

    sink_mode = SINK_ALWAYS;
    valid_percent = 100;
    for (int assumed = EDGE_FIRST; assumed <= EDGE_LAST; assumed++) begin
      run_trace(assumed, bin, offsets, count, ending_value, next_value, what, hit);
      hits += int'(hit);
    end
    if (hits != 1)
      fail($sformatf("%s, bin %0d at %s: %0d placements met E", what, bin, trace_name(offsets, count), hits));
  endtask

  // Both beats are written after E, and a port taken by the active set writes the first
  // into the new set.
  task automatic test_ports_by_set();
    sweep_trace(0, '{-10, -9, 0}, 2, 32'd16, 32'd0, "ports by set");
  endtask

  // Bin 0 is in the first word swept, so a sweep started a fixed count after E reads it as
  // the only write of the epoch lands.
  task automatic test_sweep_start();
    sweep_trace(0, '{-1, 0, 0}, 1, 32'd8, 32'd0, "sweep start");
  endtask

  // The new beat reaches T while the last write of the ending set is still held for
  // forwarding, three, two and one cycles behind it.
  task automatic test_forward_by_set();
    sweep_trace(3, '{-4, -3, 0}, 3, 32'd16, 32'd8, "forwarding by set");
    sweep_trace(3, '{-3, -2, 0}, 3, 32'd16, 32'd8, "forwarding by set");
    sweep_trace(3, '{-2, -1, 0}, 3, 32'd16, 32'd8, "forwarding by set");
  endtask

  // RUNS

  // Each run sits in its own process, which keeps every generated function small enough
  // for a quick C++ build.
  localparam int RUN_NAMES = 32;
  localparam string RUN_NAME [RUN_NAMES] = '{
    "workload", "single_bin", "forward", "specials", "format", "stall",
    "core_reset", "apb_reset", "commands", "flush_traffic", "random", "long_run",
    "flush_wait", "wait_resets", "irq_back_to_back", "apb_reset_command", "reset_latency",
    "wait_irq", "wait_stall", "wait_core_reset", "wait_apb_reset", "refusal_cause", "refusal_reset",
    "edge_single_bin", "edge_format", "idle_flush", "switch_core_reset", "switch_apb_reset", "sweep_refusal",
    "ports_by_set", "sweep_start", "forward_by_set"
  };

  int run = -1;
  bit run_done = 0;

  task automatic end_run();
    wait_clk(50);
    if (command_pending)
      fail("a command was still running at the end of the run");
    else
      split_epoch("end of the run");
    if (flushes_started != packets_streamed)
      fail("filled banks were never streamed out");
    else if (packet_count != 0 || result_log.size() != 0)
      fail($sformatf("end of the run: %0d results taken and %0d packets expected are left unmatched",
                     result_log.size(), packet_count));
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
    epoch_beats_value = '0;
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
        ingress_hole = 0;
        irq_quiet = 0;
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
  initial begin wait (run == 17); test_wait_irq(); end_run(); end
  initial begin wait (run == 18); test_wait_stall(); end_run(); end
  initial begin wait (run == 19); test_wait_core_reset(); end_run(); end
  initial begin wait (run == 20); test_wait_apb_reset(); end_run(); end
  initial begin wait (run == 21); test_refusal_cause(); end_run(); end
  initial begin wait (run == 22); test_refusal_reset(); end_run(); end
  initial begin wait (run == 23); test_edge_single_bin(); end_run(); end
  initial begin wait (run == 24); test_edge_format(); end_run(); end
  initial begin wait (run == 25); test_idle_flush(); end_run(); end
  initial begin wait (run == 26); test_switch_core_reset(); end_run(); end
  initial begin wait (run == 27); test_switch_apb_reset(); end_run(); end
  initial begin wait (run == 28); test_sweep_refusal(); end_run(); end
  initial begin wait (run == 29); test_ports_by_set(); end_run(); end
  initial begin wait (run == 30); test_sweep_start(); end_run(); end
  initial begin wait (run == 31); test_forward_by_set(); end_run(); end

endmodule
