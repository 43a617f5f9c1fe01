// APB registers of the dual-copy derivative and the APB half of the command handshake.
module hge_dual_apb (
  input  logic        pclk,
  input  logic        reset,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,    // bits 1:0 ignored
  input  logic [31:0] apb_pwdata,   // fields only
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  output logic        command_request,
  output logic [1:0]  command_op,
  output logic        command_format,

  input  logic        core_ready,       // core_clk domain
  input  logic        core_busy,        // core_clk domain
  input  logic        core_acknowledge, // core_clk domain
  input  logic        core_waited,      // core_clk domain
  input  logic [1:0]  bank_full,        // core_clk domain
  input  logic        active_format,    // core_clk domain
  input  logic [31:0] ended_beats       // core_clk domain, steady while the command ends
);

  localparam logic [31:0] ID_VALUE = 32'h4847_4430;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_COMMAND = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] WORD_EPOCH_BEATS = 10'h005;

  localparam logic [1:0] OP_FLUSH = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;

  localparam logic [1:0] CAUSE_NONE = 2'd0;
  localparam logic [1:0] CAUSE_OP = 2'd1;
  localparam logic [1:0] CAUSE_PENDING = 2'd2;
  localparam logic [1:0] CAUSE_NOT_READY = 2'd3;

  // SYNCHRONIZERS
  logic core_ready_sync;
  logic core_busy_sync;
  logic core_acknowledge_sync;
  logic core_waited_sync;
  logic [1:0] bank_full_sync;
  logic active_format_sync;

  hge_sync #(.RESET_VALUE(1'b0)) u_sync_core_ready (
    .clk(pclk),
    .reset,
    .d(core_ready),
    .q(core_ready_sync)
  );

  // Busy and acknowledge reset to 1, so that after an APB reset alone no
  // command is taken until the core is seen idle. apb_pready is held low
  // until they have carried the core's own values.
  hge_sync #(.RESET_VALUE(1'b1)) u_sync_core_busy (
    .clk(pclk),
    .reset,
    .d(core_busy),
    .q(core_busy_sync)
  );

  hge_sync #(.RESET_VALUE(1'b1)) u_sync_core_acknowledge (
    .clk(pclk),
    .reset,
    .d(core_acknowledge),
    .q(core_acknowledge_sync)
  );

  hge_sync #(.RESET_VALUE(1'b0)) u_sync_core_waited (
    .clk(pclk),
    .reset,
    .d(core_waited),
    .q(core_waited_sync)
  );

  hge_sync #(.RESET_VALUE(1'b0)) u_sync_bank_full_0 (
    .clk(pclk),
    .reset,
    .d(bank_full[0]),
    .q(bank_full_sync[0])
  );

  hge_sync #(.RESET_VALUE(1'b0)) u_sync_bank_full_1 (
    .clk(pclk),
    .reset,
    .d(bank_full[1]),
    .q(bank_full_sync[1])
  );

  hge_sync #(.RESET_VALUE(1'b0)) u_sync_active_format (
    .clk(pclk),
    .reset,
    .d(active_format),
    .q(active_format_sync)
  );

  // SETTLING AFTER RESET
  // Two edges after the reset ends every synchronizer holds a value sampled
  // outside reset. The reset gates apb_pready directly, so that it falls at
  // the edge that asserts the reset.
  logic [1:0] settle;

  always_ff @(posedge pclk) begin
    if (reset) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign apb_pready = settle[1] & ~reset;

  // ACCESS DECODE
  logic [9:0] word;
  logic access;
  logic write;
  logic busy;
  logic command_finishing;        // end seen, waiting for the core to release
  logic op_valid;
  logic command_allowed;
  logic command_write;
  logic command_accept;

  assign word = apb_paddr[11:2];
  assign access = apb_psel & apb_penable & apb_pready;
  assign write = access & apb_pwrite;

  assign busy = command_request | command_finishing | core_busy_sync | core_acknowledge_sync;
  assign op_valid = (apb_pwdata[1:0] == OP_FLUSH) | (apb_pwdata[1:0] == OP_CLEAR);
  assign command_allowed = op_valid & ~busy & core_ready_sync;
  assign command_write = write & (word == WORD_COMMAND);
  assign command_accept = command_write & command_allowed;

  // REFUSAL CAUSE
  // The first failing condition of the accept test gives the cause. An accepted write
  // finds none, so every command write loads the field.
  logic [1:0] refusal;
  logic [1:0] refusal_cause;

  always_comb begin
    if (~op_valid) begin
      refusal = CAUSE_OP;
    end else if (busy) begin
      refusal = CAUSE_PENDING;
    end else if (~core_ready_sync) begin
      refusal = CAUSE_NOT_READY;
    end else begin
      refusal = CAUSE_NONE;
    end
  end

  // READ DATA AND ERRORS
  logic [31:0] read_data;
  logic error;
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic command_written;
  logic [31:0] epoch_beats;

  always_comb begin
    read_data = '0;
    error = 1'b0;
    case (word)
      WORD_ID: begin
        read_data = ID_VALUE;
        error = apb_pwrite;
      end
      WORD_COMMAND: begin
        read_data[1:0] = command_op & {2{command_written}};
        read_data[4] = command_format & command_written;
        error = apb_pwrite & ~command_allowed;
      end
      WORD_STATUS: begin
        read_data[0] = busy;
        read_data[1] = core_ready_sync;
        read_data[3:2] = bank_full_sync;
        read_data[4] = active_format_sync;
        read_data[6:5] = refusal_cause;
        error = apb_pwrite;
      end
      WORD_IRQ_STATUS: begin
        read_data[2:0] = irq_status;
      end
      WORD_IRQ_ENABLE: begin
        read_data[2:0] = irq_enable;
      end
      WORD_EPOCH_BEATS: begin
        read_data = epoch_beats;
        error = apb_pwrite;
      end
      default: begin
        error = 1'b1;
      end
    endcase
  end

  assign apb_prdata = read_data;
  assign apb_pslverr = access & error;

  // INTERRUPTS
  // The acknowledge only counts while this side has its own request pending,
  // so a command completed after an APB reset raises nothing. Done is held
  // back until the core has released the command, so that busy already reads
  // 0 when the interrupt is seen.
  logic command_ending;
  logic command_done;
  logic command_dropped;
  logic waited_previous;
  logic command_waited;
  logic [2:0] irq_clear;
  logic [2:0] irq_status_next;
  logic [2:0] irq_enable_next;

  assign command_ending = command_request & core_acknowledge_sync;
  assign command_done = command_finishing & ~core_busy_sync & ~core_acknowledge_sync;
  assign command_dropped = command_request & ~core_acknowledge_sync & ~core_ready_sync;

  // The core holds its wait flag until the command is released, so a rise seen while
  // this side's request is pending belongs to that request and comes once. A rise seen
  // together with core ready low comes from a wait cut by a core reset, and is dropped so
  // that wait is never reported at the same edge as dropped.
  assign command_waited = command_request & core_ready_sync & core_waited_sync & ~waited_previous;

  assign irq_clear = (write & (word == WORD_IRQ_STATUS)) ? apb_pwdata[2:0] : 3'b000;
  assign irq_status_next = (irq_status & ~irq_clear) | {command_waited, command_dropped, command_done};
  assign irq_enable_next = (write & (word == WORD_IRQ_ENABLE)) ? apb_pwdata[2:0] : irq_enable;

  // REGISTERS
  // The command word has no reset, because an APB reset can drop the request
  // while the core still sees it high and copies the word. COMMAND reads 0
  // until the next accepted write.
  always_ff @(posedge pclk) begin
    if (command_accept) begin
      command_op <= apb_pwdata[1:0];
      command_format <= apb_pwdata[4];
    end
  end

  always_ff @(posedge pclk) begin
    if (reset) begin
      command_request <= 1'b0;
      command_finishing <= 1'b0;
      command_written <= 1'b0;
      irq_status <= 3'b000;
      irq_enable <= 3'b011;
      irq <= 1'b0;
      waited_previous <= 1'b0;
      refusal_cause <= CAUSE_NONE;
    end else begin
      if (command_accept) begin
        command_request <= 1'b1;
        command_written <= 1'b1;
      end else if (command_ending | command_dropped) begin
        command_request <= 1'b0;
      end
      if (command_ending) begin
        command_finishing <= 1'b1;
      end else if (command_done) begin
        command_finishing <= 1'b0;
      end
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
      waited_previous <= core_waited_sync;
      if (command_write) begin
        refusal_cause <= refusal;
      end
    end
  end

  // EPOCH BEATS
  // Loaded from the core's kept count when the command is seen done. The core changes
  // that count only at the epoch edge of a command taken after this edge.
  always_ff @(posedge pclk) begin
    if (reset) begin
      epoch_beats <= 32'd0;
    end else if (command_done) begin
      epoch_beats <= ended_beats;
    end
  end

  // ASSERTIONS
  done_frees_busy: assert property (@(posedge pclk) reset | ~$past(command_done) | ~busy);
  single_phase: assert property (@(posedge pclk) reset | ~(command_request & command_finishing));

endmodule
