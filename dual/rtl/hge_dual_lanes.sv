// Lane array of the dual-copy derivative, with two copy sets used alternately by epoch.
module hge_dual_lanes #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  req_valid,
  input  logic                  req_ready,
  input  logic [8*LANES-1:0]    req_bin,
  input  logic [16*LANES-1:0]   req_weight,
  input  logic [2*LANES-1:0]    req_op,
  input  logic                  active_set,
  input  logic                  active_format,
  input  logic                  sweep_set,         // ending set, steady from the epoch edge to the sweep's end
  input  logic                  sweep_format,
  input  logic                  sweep_start,
  input  logic                  sweep_merge,
  input  logic                  sweep_both,        // the clear after a core reset takes both sets
  output logic [1:0]            drained,           // no beat of set 0, set 1 in flight
  output logic                  sweep_busy,
  output logic                  merge_valid,
  output logic [7:0]            merge_bin,
  output logic [31:0]           merge_data
);

  function automatic int levels_for(int lanes);
    int levels;
    levels = 0;
    while ((1 << levels) < lanes)
      levels++;
    return levels;
  endfunction

  function automatic int pair_index(int lower, int upper);
    return lower * (LANES - 1) - lower * (lower - 1) / 2 + upper - lower - 1;
  endfunction

  localparam int HALF = LANES / 2;
  localparam int PAIRS = LANES * (LANES - 1) / 2;
  localparam int WRITE_LATENCY = 2 * levels_for(LANES) + 5;  // accept edge to copy write edge
  localparam int LATENCY_LIMIT = 14;

  // ELABORATION CHECKS
  if (LANES % 2 != 0 || LANES < 6 || LANES > 10) begin : lanes_range
    $error("hge_dual_lanes: LANES must be even and 6 to 10");
  end

  if (WRITE_LATENCY > LATENCY_LIMIT) begin : latency_limit
    $error("hge_dual_lanes: write latency exceeds 14 cycles");
  end

  // INGRESS
  logic                accept;
  logic                a_valid;
  logic [8*LANES-1:0]  a_bin;
  logic [16*LANES-1:0] a_weight;
  logic [2*LANES-1:0]  a_op;

  assign accept = req_valid & req_ready;

  hge_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .accept     (accept),
    .req_bin    (req_bin),
    .req_weight (req_weight),
    .req_op     (req_op),
    .valid      (a_valid),
    .bin        (a_bin),
    .weight     (a_weight),
    .op         (a_op)
  );

  // SET AND FORMAT OF EACH BEAT
  // A beat takes the set and format that are active at the edge that accepts it, and
  // carries both to its copy write.
  logic a_set;
  logic a_format;
  logic p1_valid;
  logic p1_set;
  logic p1_format;
  logic p2_set;
  logic p2_format;

  always_ff @(posedge clk) begin
    if (accept) begin
      a_set <= active_set;
      a_format <= active_format;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      p1_valid <= 1'b0;
    else
      p1_valid <= a_valid;
  end

  always_ff @(posedge clk) begin
    p1_set <= a_set;
    p1_format <= a_format;
    p2_set <= p1_set;
    p2_format <= p1_format;
  end

  // CONFLICT DETECTION
  logic [LANES-1:0]    p2_leader;
  logic [8*LANES-1:0]  p2_bin;
  logic [32*LANES-1:0] p2_addend;
  logic [PAIRS-1:0]    p2_member;

  hge_conflict #(
    .LANES (LANES)
  ) u_conflict (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .fmt       (a_format),
    .in_valid  (a_valid),
    .in_bin    (a_bin),
    .in_weight (a_weight),
    .in_op     (a_op),
    .leader    (p2_leader),
    .bin       (p2_bin),
    .addend    (p2_addend),
    .member    (p2_member)
  );

  // MERGE READ STREAM
  // Row position p reads bin b one cycle after position p-1 when p-1 starts the row and
  // two cycles after it otherwise, the time its partial sum takes to arrive.
  logic [HALF-1:0] stream_valid;
  logic [7:0]      stream_bin [HALF];

  for (genvar position = 0; position < HALF; position++) begin : stream
    logic       valid_q;
    logic [7:0] bin_q;

    if (position == 0) begin : counter
      always_ff @(posedge clk) begin
        if (rst)
          valid_q <= 1'b0;
        else if (sweep_start & sweep_merge)
          valid_q <= 1'b1;
        else if (bin_q == 8'd255)
          valid_q <= 1'b0;
      end

      always_ff @(posedge clk) begin
        if (sweep_start)
          bin_q <= 8'd0;
        else if (valid_q)
          bin_q <= bin_q + 8'd1;
      end
    end else if (position == 1) begin : follow
      always_ff @(posedge clk) begin
        if (rst)
          valid_q <= 1'b0;
        else
          valid_q <= stream_valid[0];
      end

      always_ff @(posedge clk)
        bin_q <= stream_bin[0];
    end else begin : follow_late
      logic       hold_valid;
      logic [7:0] hold_bin;

      always_ff @(posedge clk) begin
        if (rst) begin
          hold_valid <= 1'b0;
          valid_q <= 1'b0;
        end else begin
          hold_valid <= stream_valid[position-1];
          valid_q <= hold_valid;
        end
      end

      always_ff @(posedge clk) begin
        hold_bin <= stream_bin[position-1];
        bin_q <= hold_bin;
      end
    end

    assign stream_valid[position] = valid_q;
    assign stream_bin[position] = bin_q;
  end

  // CLEAR SWEEP
  logic       clear_write;
  logic [1:0] clear_sets;
  logic [6:0] clear_word;
  logic       clear_done;

  assign clear_done = clear_write & (clear_word == 7'd127);

  always_ff @(posedge clk) begin
    if (rst)
      clear_write <= 1'b0;
    else if (sweep_start & ~sweep_merge)
      clear_write <= 1'b1;
    else if (clear_done)
      clear_write <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      clear_word <= 7'd0;
      clear_sets <= sweep_both ? 2'b11 : 2'(1) << sweep_set;
    end else if (clear_write) begin
      clear_word <= clear_word + 7'd1;
    end
  end

  // TREES AND COPIES
  logic [LANES-1:0] partial_valid;
  logic [7:0]       partial_bin [LANES];
  logic [31:0]      partial [LANES];
  logic [LANES-1:0] update_write;
  logic [7:0]       update_bin [LANES];
  logic [1:0]       tree_holds [LANES];
  logic [1:0]       copy_holds [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_slice
    localparam int POSITION = lane < HALF ? lane : LANES - 1 - lane;
    localparam bit FIRST = POSITION == 0;
    localparam int PREVIOUS = lane < HALF ? lane - 1 : lane + 1;

    logic [LANES-lane-1:0] member;
    logic                  read_valid;
    logic [7:0]            read_bin;
    logic                  read_set;
    logic                  read_format;
    logic [31:0]           leader_sum;
    logic [31:0]           partial_in;

    if (lane < LANES - 1) begin : pairs
      assign member = {p2_member[pair_index(lane, LANES-1) : pair_index(lane, lane+1)], 1'b1};
    end else begin : alone
      assign member = 1'b1;
    end

    hge_dual_tree #(
      .LANES  (LANES),
      .LEADER (lane)
    ) u_tree (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .in_valid    (p2_leader[lane]),
      .in_bin      (p2_bin[8*lane +: 8]),
      .in_set      (p2_set),
      .in_format   (p2_format),
      .addend      (p2_addend[32*LANES-1 : 32*lane]),
      .member      (member),
      .read_valid  (read_valid),
      .read_bin    (read_bin),
      .read_set    (read_set),
      .read_format (read_format),
      .holds       (tree_holds[lane]),
      .sum         (leader_sum)
    );

    if (FIRST) begin : row_start
      assign partial_in = 32'd0;
    end else begin : row_link
      assign partial_in = partial[PREVIOUS];

      // The previous copy's partial sum must reach T with this copy's own read of the bin.
      merge_aligned : assert property (@(posedge clk) disable iff (rst) !$past(stream_valid[POSITION]) || (partial_valid[PREVIOUS] && partial_bin[PREVIOUS] == $past(stream_bin[POSITION])));
    end

    hge_dual_copy #(
      .FIRST (FIRST)
    ) u_copy (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .read_valid    (read_valid),
      .read_bin      (read_bin),
      .read_set      (read_set),
      .read_format   (read_format),
      .leader_sum    (leader_sum),
      .merge_read    (stream_valid[POSITION]),
      .merge_bin     (stream_bin[POSITION]),
      .merge_set     (sweep_set),
      .merge_format  (sweep_format),
      .partial_in    (partial_in),
      .partial_valid (partial_valid[lane]),
      .partial_bin   (partial_bin[lane]),
      .partial       (partial[lane]),
      .clear_write   (clear_write),
      .clear_sets    (clear_sets),
      .clear_word    (clear_word),
      .holds         (copy_holds[lane]),
      .update_write  (update_write[lane]),
      .update_bin    (update_bin[lane])
    );
  end

  // JOIN
  // Row ends sit at opposite edges of the east column, so both sums are registered
  // beside the join adder before the add.
  logic        join_clk;
  logic        join_valid;
  logic [7:0]  join_bin;
  logic [31:0] join_a;
  logic [31:0] join_b;
  logic [31:0] join_sum;
  logic        output_clk;

  hge_clock_gate u_join_gate (
    .clk         (clk),
    .enable      (partial_valid[HALF-1]),
    .test_enable (scan_en),
    .gated_clk   (join_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      join_valid <= 1'b0;
    else
      join_valid <= partial_valid[HALF-1];
  end

  always_ff @(posedge join_clk) begin
    join_bin <= partial_bin[HALF-1];
    join_a <= partial[HALF-1];
    join_b <= partial[HALF];
  end

  hge_fp_add u_join (
    .clk (1'b0),
    .fmt (sweep_format),
    .a   (join_a),
    .b   (join_b),
    .sum (join_sum)
  );

  hge_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (join_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      merge_valid <= 1'b0;
    else
      merge_valid <= join_valid;
  end

  always_ff @(posedge output_clk) begin
    merge_bin <= join_bin;
    merge_data <= join_sum;
  end

  // SWEEP STATUS
  logic merge_done;

  assign merge_done = merge_valid & (merge_bin == 8'd255);

  always_ff @(posedge clk) begin
    if (rst)
      sweep_busy <= 1'b0;
    else if (sweep_start)
      sweep_busy <= 1'b1;
    else if (clear_done | merge_done)
      sweep_busy <= 1'b0;
  end

  // SETS IN FLIGHT
  // Taken from the valid and set bits of every stage from the ingress register to W, so a
  // wire stage added later is counted without a change here. The sweep starts only after
  // the ending set is drained, one register later.
  logic [1:0] holds;

  always_comb begin
    holds = 2'b00;
    if (a_valid)
      holds[a_set] = 1'b1;
    if (p1_valid)
      holds[p1_set] = 1'b1;
    if (p2_leader != '0)
      holds[p2_set] = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      holds = holds | tree_holds[lane] | copy_holds[lane];
  end

  always_ff @(posedge clk) begin
    if (rst)
      drained <= 2'b11;
    else
      drained <= ~holds;
  end

  // LATENCY CHECK
  logic [WRITE_LATENCY-1:0] beat_stage;

  always_ff @(posedge clk) begin
    if (rst)
      beat_stage <= '0;
    else
      beat_stage <= {beat_stage[WRITE_LATENCY-2:0], accept};
  end

  // CHECKS
  function automatic logic leads(int lane, logic [8*LANES-1:0] bin_bus, logic [2*LANES-1:0] op_bus);
    logic result;
    result = op_bus[2*lane +: 2] != 2'd0;
    for (int lower = 0; lower < lane; lower++) begin
      if (op_bus[2*lower +: 2] != 2'd0 && bin_bus[8*lower +: 8] == bin_bus[8*lane +: 8])
        result = 1'b0;
    end
    return result;
  endfunction

  // The top bit of beat_stage marks a beat in W that no reset has cut short.
  for (genvar lane = 0; lane < LANES; lane++) begin : latency_check
    written : assert property (@(posedge clk) disable iff (rst) update_write[lane] == (beat_stage[WRITE_LATENCY-1] && $past(leads(lane, req_bin, req_op), WRITE_LATENCY)));
    written_bin : assert property (@(posedge clk) disable iff (rst) !update_write[lane] || update_bin[lane] == $past(req_bin[8*lane +: 8], WRITE_LATENCY));
  end

  rows_aligned : assert property (@(posedge clk) disable iff (rst) partial_valid[HALF-1] == partial_valid[HALF] && (!partial_valid[HALF-1] || partial_bin[HALF-1] == partial_bin[HALF]));
  sweep_drained : assert property (@(posedge clk) disable iff (rst) !sweep_start || (drained[sweep_set] && !sweep_busy && (!sweep_both || drained == 2'b11)));
  merge_inside : assert property (@(posedge clk) disable iff (rst) !merge_valid || sweep_busy);

endmodule
