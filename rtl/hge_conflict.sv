// Leader election and addend decode of a beat, followed by the wire stage to the trees.
module hge_conflict #(
  parameter int LANES = 8
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                fmt,
  input  logic                                in_valid,
  input  logic [8*LANES-1:0]                  in_bin,
  input  logic [16*LANES-1:0]                 in_weight,
  input  logic [2*LANES-1:0]                  in_op,
  output logic [LANES-1:0]                    leader,   // P2 stage
  output logic [8*LANES-1:0]                  bin,
  output logic [32*LANES-1:0]                 addend,
  output logic [LANES*(LANES-1)/2-1:0]        member    // lane pairs (i, j), i < j, in pair_index order
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;

  function automatic int pair_index(int lower, int upper);
    return lower * (LANES - 1) - lower * (lower - 1) / 2 + upper - lower - 1;
  endfunction

  // LANE DECODE
  logic [LANES-1:0]    active;
  logic [32*LANES-1:0] decoded;

  for (genvar lane = 0; lane < LANES; lane++) begin : decode
    logic [15:0] weight;
    logic [1:0]  op;
    logic [31:0] extended;
    logic [31:0] value;

    assign weight = in_weight[16*lane +: 16];
    assign op = in_op[2*lane +: 2];
    assign extended = {{16{weight[15]}}, weight};
    assign active[lane] = op != 2'd0;
    assign decoded[32*lane +: 32] = value;

    always_comb begin
      case ({fmt, op})
        3'b0_01:
          value = 32'd1;
        3'b0_10:
          value = extended;
        3'b0_11:
          value = -extended;
        3'b1_01:
          value = 32'h3F800000;
        3'b1_10:
          value = {weight, 16'h0000};
        3'b1_11:
          value = {~weight[15], weight[14:0], 16'h0000};
        default:
          value = 32'd0;
      endcase
    end
  end

  // BIN COMPARE
  logic [PAIRS-1:0] same;
  logic [PAIRS-1:0] pair_member;

  for (genvar lower = 0; lower < LANES; lower++) begin : compare_row
    for (genvar upper = lower + 1; upper < LANES; upper++) begin : compare
      assign same[pair_index(lower, upper)] = in_bin[8*lower +: 8] == in_bin[8*upper +: 8];
      assign pair_member[pair_index(lower, upper)] = active[upper] & same[pair_index(lower, upper)];
    end
  end

  // LEADERS
  logic [LANES-1:0] covered;
  logic [LANES-1:0] elected;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      covered[lane] = 1'b0;
      for (int lower = 0; lower < LANES; lower++) begin
        if (lower < lane)
          covered[lane] = covered[lane] | (active[lower] & same[pair_index(lower, lane)]);
      end
    end
  end

  assign elected = {LANES{in_valid}} & active & ~covered;

  // P1 REGISTER
  logic                p1_clk;
  logic [LANES-1:0]    p1_leader;
  logic [8*LANES-1:0]  p1_bin;
  logic [32*LANES-1:0] p1_addend;
  logic [PAIRS-1:0]    p1_member;

  hge_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      p1_leader <= '0;
    else
      p1_leader <= elected;
  end

  always_ff @(posedge p1_clk) begin
    p1_bin <= in_bin;
    p1_addend <= decoded;
    p1_member <= pair_member;
  end

  // P2 REGISTER
  // Kept free of logic so that placement can put it halfway along the band.
  logic p2_clk;

  hge_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (p1_leader != '0),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      leader <= '0;
    else
      leader <= p1_leader;
  end

  always_ff @(posedge p2_clk) begin
    bin <= p1_bin;
    addend <= p1_addend;
    member <= p1_member;
  end

endmodule
