`timescale 1ns/1ps

`ifndef DUT
`define DUT hge
`endif

module reset_tb;

  // PARAMETERS

  localparam realtime CORE_PERIOD = 1.25;
  localparam realtime APB_PERIOD = 10.0;
  localparam realtime APB_PHASE = 3.31;    // keeps pclk edges clear of clk edges
  localparam int SYNC_EDGES = 2;
  localparam int SWEEP_CYCLES = 128;
  localparam int MARGIN_CYCLES = 16;
  localparam int SETTLE_APB_CYCLES = 30;   // 240 core cycles, past the sweep

  // DESIGN

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic [11:0] apb_paddr = '0;

  wire req_ready, res_valid, res_last;
  wire apb_pready, apb_pslverr, irq;
  wire [31:0] apb_prdata;

  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #(APB_PHASE);
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  `DUT dut (
    .clk,
    .rst_n,
    .req_valid(1'b0),
    .req_ready,
    .req_bin('0),
    .req_weight('0),
    .req_op('0),
    .res_valid,
    .res_ready(1'b1),
    .res_data(),
    .res_last,
    .pclk,
    .presetn,
    .apb_psel,
    .apb_penable,
    .apb_pwrite(1'b0),
    .apb_paddr,
    .apb_pwdata('0),
    .apb_prdata,
    .apb_pready,
    .apb_pslverr,
    .irq,
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // WINDOWS
  // Each output is checked from the point where its reset has acted. req_ready and
  // res_valid wait for the clear sweep as well, and every window stays open once set.

  bit core_acted;
  bit core_cleared;
  bit apb_acted;
  int cycles_released = -1;

  task automatic core_reset(input int low_cycles);
    @(negedge clk) rst_n = 0;
    repeat (SYNC_EDGES + 1) @(posedge clk);
    core_acted = 1;
    repeat (low_cycles) @(posedge clk);

    // Released between edges, as an asynchronous pin would be
    #(0.29) rst_n = 1;
    cycles_released = 0;
  endtask

  // A process forked from this automatic task never resumed in Icarus, so the sweep is
  // counted here.
  always @(posedge clk) begin
    if (cycles_released >= 0) begin
      cycles_released++;
      if (cycles_released >= SYNC_EDGES + SWEEP_CYCLES + MARGIN_CYCLES) core_cleared = 1;
    end
  end

  task automatic apb_reset(input int low_cycles);
    @(negedge pclk) presetn = 0;
    repeat (SYNC_EDGES + 1) @(posedge pclk);
    apb_acted = 1;
    repeat (low_cycles) @(posedge pclk);
    #(1.7) presetn = 1;
  endtask

  // CHECKS

  localparam int OUTPUTS = 6;
  localparam int PHASES = 3;

  string output_name [OUTPUTS];
  string phase_name [PHASES];
  int phase;
  int samples [PHASES][OUTPUTS];
  int unknown [PHASES][OUTPUTS];
  realtime first_unknown [PHASES][OUTPUTS];

  task automatic sample(input int index, input logic value, input bit active);
    if (!active) return;
    samples[phase][index]++;
    if ($isunknown(value)) begin
      if (unknown[phase][index] == 0) first_unknown[phase][index] = $realtime;
      unknown[phase][index]++;
    end
  endtask

  always @(negedge clk) begin
    sample(0, req_ready, core_cleared);
    sample(1, res_valid, core_cleared);
    sample(2, res_last, core_acted);
  end

  always @(negedge pclk) begin
    sample(3, apb_pready, apb_acted);
    sample(4, apb_pslverr, apb_acted);
    sample(5, irq, apb_acted);
  end

  // REGISTERS
  // With +registers=N the words at 0x000 to 4 * (N - 1) are read once at the end of each
  // phase, and every bit read must be known.

  localparam int REGISTERS = 6;

  string register_name [REGISTERS];
  int registers;
  logic [31:0] register_read [PHASES][REGISTERS];

  task automatic read_registers();
    for (int index = 0; index < registers; index++) begin
      @(negedge pclk);
      apb_psel = 1;
      apb_paddr = index << 2;
      @(negedge pclk);
      apb_penable = 1;
      #(APB_PERIOD / 4) register_read[phase][index] = apb_prdata;
      @(negedge pclk);
      apb_psel = 0;
      apb_penable = 0;
    end
  endtask

  // SEQUENCE
  // Every flop and macro word starts at X. Both resets are asserted at time 0, and
  // then each is pulsed alone.

  initial begin
    int failed;
    output_name = '{"req_ready", "res_valid", "res_last", "apb_pready", "apb_pslverr", "irq"};
    phase_name = '{"both resets", "core reset alone", "APB reset alone"};
    register_name = '{"ID", "COMMAND", "STATUS", "IRQ_STATUS", "IRQ_ENABLE", "EPOCH_BEATS"};
    if (!$value$plusargs("registers=%d", registers)) registers = 0;
    if (registers > REGISTERS) begin
      $display("RESET FAIL +registers=%0d, at most %0d", registers, REGISTERS);
      $finish;
    end
    phase = 0;
    #(CORE_PERIOD);
    $display("      at %0.2f ns: req_ready %b, res_valid %b, res_last %b, apb_pready %b, apb_pslverr %b, irq %b",
             $realtime, req_ready, res_valid, res_last, apb_pready, apb_pslverr, irq);
    fork
      core_reset(32);
      apb_reset(4);
    join
    repeat (SETTLE_APB_CYCLES) @(posedge pclk);
    read_registers();

    phase = 1;
    core_reset(16);
    repeat (SETTLE_APB_CYCLES) @(posedge pclk);
    read_registers();

    phase = 2;
    apb_reset(4);
    repeat (SETTLE_APB_CYCLES) @(posedge pclk);
    read_registers();

    failed = 0;
    for (int phase_index = 0; phase_index < PHASES; phase_index++) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (samples[phase_index][index] > 0 && unknown[phase_index][index] == 0) begin
          $display("PASS  %-16s %-11s known in %0d samples", phase_name[phase_index], output_name[index],
                   samples[phase_index][index]);
        end else begin
          $display("FAIL  %-16s %-11s unknown in %0d of %0d samples, first at %0.2f ns",
                   phase_name[phase_index], output_name[index], unknown[phase_index][index],
                   samples[phase_index][index], first_unknown[phase_index][index]);
          failed++;
        end
      end
      for (int index = 0; index < registers; index++) begin
        if (!$isunknown(register_read[phase_index][index])) begin
          $display("PASS  %-16s %-11s read %h", phase_name[phase_index], register_name[index],
                   register_read[phase_index][index]);
        end else begin
          $display("FAIL  %-16s %-11s read %h, unknown bits", phase_name[phase_index], register_name[index],
                   register_read[phase_index][index]);
          failed++;
        end
      end
    end
    if (failed == 0) $display("RESET PASS");
    else $display("RESET FAIL %0d items", failed);
    $finish;
  end

endmodule
