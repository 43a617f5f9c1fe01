// Command sequencer of the dual-copy derivative, which switches copy sets at the epoch edge.
module hge_dual_command (
  input  logic        clk,
  input  logic        reset,

  input  logic        command_request,  // pclk domain
  input  logic [1:0]  command_op,       // pclk domain, held while requested
  input  logic        command_format,   // pclk domain, held while requested

  input  logic        accept,
  input  logic [1:0]  drained,
  input  logic        sweep_busy,
  input  logic        fill_bank_empty,

  output logic        req_ready,
  output logic        active_set,
  output logic        beat_format,      // format of a beat accepted at the next edge
  output logic        active_format,    // for STATUS, one edge later
  output logic        sweep_set,
  output logic        sweep_format,
  output logic        sweep_start,
  output logic        sweep_merge,
  output logic        sweep_both,
  output logic [31:0] ended_beats,      // beats of the ending epoch, kept from the edge after the epoch edge
  output logic        core_ready,
  output logic        busy,
  output logic        acknowledge,
  output logic        waited
);

  localparam logic [1:0] OP_FLUSH = 2'd1;

  typedef enum logic [2:0] {
    STATE_RESET,
    STATE_IDLE,
    STATE_SWITCH,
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
  logic flush;
  logic [1:0] set_format;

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
    end else if (take) begin
      op <= command_op;
    end
  end

  // EPOCH EDGE
  // The set flips at the edge that takes the command, so the beat accepted at that edge
  // still goes to the ending set and the first beat of the new epoch is the one accepted
  // at the next edge. The new set's format is loaded from the held word at the same edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      active_set <= 1'b0;
      set_format <= 2'b00;
    end else if (take) begin
      active_set <= ~active_set;
      set_format[~active_set] <= command_format;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      sweep_set <= active_set;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active_format <= 1'b0;
    end else begin
      active_format <= beat_format;
    end
  end

  assign beat_format = set_format[active_set];
  assign sweep_format = set_format[sweep_set];

  // EPOCH BEATS
  // The count runs one edge behind the ingress, from registered copies of accept and take,
  // so that no path runs from the req_valid port through the 32-bit increment. At the edge
  // after the take, the held accept is the beat taken at the epoch edge itself, which still
  // belongs to the ending epoch, and the count starts again from zero for the new one.
  // The kept count has no reset, since the APB side may load it while a core reset is being
  // asserted. It changes only at the edge after an epoch edge, hundreds of cycles before the
  // command's done edge, at which the APB side loads it.
  logic [31:0] epoch_count;
  logic        accept_held;
  logic        take_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_held <= 1'b0;
      take_held <= 1'b0;
    end else begin
      accept_held <= accept;
      take_held <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch_count <= 32'd0;
    end else if (take_held) begin
      epoch_count <= 32'd0;
    end else if (accept_held) begin
      epoch_count <= epoch_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (~reset & take_held) begin
      ended_beats <= epoch_count + 32'(accept_held);
    end
  end

  // SEQUENCE
  // The op copy is cleared by reset, so the sweep launched from STATE_RESET
  // is a clear of both sets.
  logic sweep_end;
  logic launch_ready;

  // A flush also waits until its bank is empty. The bank can only be refilled by
  // this sequencer, so once empty it stays empty.
  assign launch_ready = drained[sweep_set] & (~flush | fill_bank_empty);
  assign sweep_end = (state == STATE_SWEEP) & ~sweep_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_RESET;
    end else begin
      case (state)
        STATE_RESET: begin
          if (drained == 2'b11) begin
            state <= STATE_LAUNCH;
          end
        end
        STATE_IDLE: begin
          if (take) begin
            state <= STATE_SWITCH;
          end
        end
        // One cycle before the drained flags are trusted, since they lag the beat
        // accepted at the take edge by a register.
        STATE_SWITCH: begin
          state <= STATE_DRAIN;
        end
        STATE_DRAIN: begin
          if (launch_ready) begin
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

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_both <= 1'b1;
    end else if (sweep_end) begin
      sweep_both <= 1'b0;
    end
  end

  // READY
  // Only the clear after a core reset closes the ingress.
  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready <= 1'b0;
    end else if (sweep_end) begin
      core_ready <= 1'b1;
    end
  end

  // The synchronized reset gates the port directly, so that req_ready is low
  // from the edge that asserts it rather than one edge later.
  assign req_ready = core_ready & ~reset;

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

  // WAIT REPORT
  // Set in the first cycle that a flush finds its bank full and held until the command is
  // released, so that the APB side also sees a wait of one core cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      waited <= 1'b0;
    end else if (((state == STATE_SWITCH) | (state == STATE_DRAIN)) & flush & ~fill_bank_empty) begin
      waited <= 1'b1;
    end else if (acknowledge & ~request_sync) begin
      waited <= 1'b0;
    end
  end

  // ASSERTIONS
  sweep_start_drained: assert property (@(posedge clk) reset | ~sweep_start | (drained[sweep_set] & ~sweep_busy));
  merge_bank_empty: assert property (@(posedge clk) reset | ~sweep_start | ~flush | fill_bank_empty);
  waited_busy: assert property (@(posedge clk) reset | ~waited | busy);
  take_clear_set: assert property (@(posedge clk) reset | ~take | ~sweep_busy);

endmodule
