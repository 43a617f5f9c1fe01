// Command sequencer in the core clock domain.
module hge_command (
  input  logic       clk,
  input  logic       reset,

  input  logic       command_request,  // pclk domain
  input  logic [1:0] command_op,       // pclk domain, held while requested
  input  logic       command_format,   // pclk domain, held while requested

  input  logic       pipe_empty,
  input  logic       sweep_busy,
  input  logic       fill_bank_empty,

  output logic       req_ready,
  output logic       sweep_start,
  output logic       sweep_merge,
  output logic       core_ready,
  output logic       busy,
  output logic       acknowledge,
  output logic       active_format
);

  localparam logic [1:0] OP_FLUSH = 2'd1;

  typedef enum logic [2:0] {
    STATE_RESET,
    STATE_IDLE,
    STATE_WAIT,
    STATE_CLOSE,
    STATE_DRAIN,
    STATE_LAUNCH,
    STATE_SWEEP_BEGIN,
    STATE_SWEEP
  } state_t;

  // REQUEST SYNCHRONIZER
  logic request_sync;

  hge_sync #(.RESET_VALUE(1'b0)) u_sync_request (
    .clk,
    .reset,
    .d(command_request),
    .q(request_sync)
  );

  // COMMAND TAKE
  state_t state;
  logic armed;
  logic take;
  logic [1:0] op;
  logic next_format;
  logic flush;
  logic close;
  logic ready;

  assign take = (state == STATE_IDLE) & request_sync & armed & ~busy;
  assign flush = (op == OP_FLUSH);

  // A request that is already high when the core leaves reset is not taken,
  // so that a command interrupted by a core reset never runs twice.
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (~request_sync) begin
      armed <= 1'b1;
    end
  end

  // The APB side holds the word stable while the request is high, so it is
  // copied once here. Only the copy is used afterwards, because an APB reset
  // during the command may drop the request and the word.
  always_ff @(posedge clk) begin
    if (reset) begin
      op <= 2'd0;
      next_format <= 1'b0;
    end else if (take) begin
      op <= command_op;
      next_format <= command_format;
    end
  end

  // SEQUENCE
  // The op copy is cleared by reset, so the sweep launched from STATE_RESET
  // is a clear.
  logic sweep_end;

  // A flush keeps the ingress open until its bank is empty. The bank can only
  // be refilled by this sequencer, so once empty it stays empty.
  assign close = (state == STATE_WAIT) & (~flush | fill_bank_empty);
  assign sweep_end = (state == STATE_SWEEP) & ~sweep_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_RESET;
    end else begin
      case (state)
        STATE_RESET: begin
          if (pipe_empty) begin
            state <= STATE_LAUNCH;
          end
        end
        STATE_IDLE: begin
          if (take) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (close) begin
            state <= STATE_CLOSE;
          end
        end
        // One cycle of margin before pipe_empty is trusted, in case it lags
        // a beat accepted at the edge that closed the ingress.
        STATE_CLOSE: begin
          state <= STATE_DRAIN;
        end
        STATE_DRAIN: begin
          if (pipe_empty) begin
            state <= STATE_LAUNCH;
          end
        end
        STATE_LAUNCH: begin
          state <= STATE_SWEEP_BEGIN;
        end
        // sweep_busy is first looked at one cycle after the start pulse, which
        // allows it one register of latency.
        STATE_SWEEP_BEGIN: begin
          state <= STATE_SWEEP;
        end
        STATE_SWEEP: begin
          if (~sweep_busy) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign sweep_start = (state == STATE_LAUNCH);
  assign sweep_merge = flush;

  // INGRESS, READY AND FORMAT
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      core_ready <= 1'b0;
      active_format <= 1'b0;
    end else begin
      if (close) begin
        ready <= 1'b0;
      end else if (sweep_end) begin
        ready <= 1'b1;
      end
      if (sweep_end) begin
        core_ready <= 1'b1;
        active_format <= next_format;
      end
    end
  end

  // The synchronized reset gates the port directly, so that req_ready is low
  // from the edge that asserts it rather than one edge later.
  assign req_ready = ready & ~reset;

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (take) begin
        busy <= 1'b1;
      end else if (acknowledge & ~request_sync) begin
        busy <= 1'b0;
      end
      if (sweep_end & core_ready) begin
        acknowledge <= 1'b1;
      end else if (acknowledge & ~request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // ASSERTIONS
  sweep_start_idle: assert property (@(posedge clk) reset | ~sweep_start | (pipe_empty & ~sweep_busy));
  ready_only_open: assert property (@(posedge clk) reset | ~ready | (state == STATE_IDLE) | (state == STATE_WAIT));
  merge_bank_empty: assert property (@(posedge clk) reset | ~sweep_start | ~flush | fill_bank_empty);

endmodule
