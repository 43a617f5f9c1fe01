// Combining tree of one leader lane, with the set and format carried by each beat.
module hge_dual_tree #(
  parameter int LANES = 8,
  parameter int LEADER = 0
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         in_valid,   // leader valid at P2
  input  logic [7:0]                   in_bin,
  input  logic                         in_set,
  input  logic                         in_format,
  input  logic [32*(LANES-LEADER)-1:0] addend,     // lane positions LEADER and up
  input  logic [LANES-LEADER-1:0]      member,     // bit 0 is the leader itself
  output logic                         read_valid, // drives the copy read in the last tree stage
  output logic [7:0]                   read_bin,
  output logic                         read_set,
  output logic                         read_format,
  output logic [1:0]                   holds,      // a stage after P2 holds a beat of set 0, set 1
  output logic [31:0]                  sum         // at the read edge
);

  function automatic int levels_for(int lanes);
    int levels;
    levels = 0;
    while ((1 << levels) < lanes)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = levels_for(LANES);
  localparam int STAGES = 2 * LEVELS;  // each adder is cut by a register after alignment
  localparam int WIDTH = 1 << LEVELS;

  // Nodes are numbered as a heap: node 1 is the root, node n has children 2n and 2n+1,
  // and leaf WIDTH+p holds lane position p.
  function automatic int depth_of(int node);
    int depth;
    depth = 0;
    while ((2 << depth) <= node)
      depth++;
    return depth;
  endfunction

  function automatic int first_position(int node);
    return (node - (1 << depth_of(node))) * (WIDTH >> depth_of(node));
  endfunction

  function automatic int last_position(int node);
    return first_position(node) + (WIDTH >> depth_of(node)) - 1;
  endfunction

  function automatic bit below_leader(int node);
    return last_position(node) < LEADER;
  endfunction

  function automatic bit padding(int node);
    return first_position(node) >= LANES;
  endfunction

  // STAGE VALID, BIN, SET AND FORMAT
  logic [STAGES-1:0] stage_valid;
  logic [7:0]        stage_bin [STAGES];
  logic [STAGES-1:0] stage_set;
  logic [STAGES-1:0] stage_format;
  logic [STAGES:1]   stage_clk;

  assign stage_valid[0] = in_valid;
  assign stage_bin[0] = in_bin;
  assign stage_set[0] = in_set;
  assign stage_format[0] = in_format;

  for (genvar step = 1; step <= STAGES; step++) begin : stage
    hge_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[step-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[step])
    );

    if (step < STAGES) begin : track
      logic       valid_q;
      logic [7:0] bin_q;
      logic       set_q;
      logic       format_q;

      always_ff @(posedge clk) begin
        if (rst)
          valid_q <= 1'b0;
        else
          valid_q <= stage_valid[step-1];
      end

      always_ff @(posedge stage_clk[step]) begin
        bin_q <= stage_bin[step-1];
        set_q <= stage_set[step-1];
        format_q <= stage_format[step-1];
      end

      assign stage_valid[step] = valid_q;
      assign stage_bin[step] = bin_q;
      assign stage_set[step] = set_q;
      assign stage_format[step] = format_q;
    end
  end

  assign read_valid = stage_valid[STAGES-1];
  assign read_bin = stage_bin[STAGES-1];
  assign read_set = stage_set[STAGES-1];
  assign read_format = stage_format[STAGES-1];

  always_comb begin
    holds = 2'b00;
    for (int step = 1; step < STAGES; step++) begin
      if (stage_valid[step])
        holds[stage_set[step]] = 1'b1;
    end
  end

  // IDENTITIES
  // Each stage adds in the format of the beat that it holds.
  logic [31:0] identity [STAGES];

  for (genvar step = 0; step < STAGES; step++) begin : zero
    assign identity[step] = stage_format[step] ? 32'h80000000 : 32'h00000000;
  end

  // LEAVES
  logic [31:0] operand [1:2*WIDTH-1];

  for (genvar position = 0; position < WIDTH; position++) begin : leaf
    if (position >= LEADER && position < LANES) begin : lane
      assign operand[WIDTH+position] = member[position-LEADER] ? addend[32*(position-LEADER) +: 32] : identity[0];
    end else begin : fill
      assign operand[WIDTH+position] = identity[0];
    end
  end

  // ADDER LEVELS
  for (genvar node = 1; node < WIDTH; node++) begin : level_node
    localparam int LEVEL = LEVELS - depth_of(node);

    if (below_leader(node) || padding(node)) begin : constant
      assign operand[node] = identity[2*LEVEL < STAGES ? 2*LEVEL : STAGES-1];
    end else begin : live
      logic [31:0] value;
      logic [31:0] value_q;

      if (below_leader(2*node)) begin : pass
        logic [31:0] held;

        always_ff @(posedge stage_clk[2*LEVEL-1])
          held <= operand[2*node+1];

        assign value = held;
      end else if (padding(2*node+1)) begin : quiet
        // Adding the identity -0 only flushes a subnormal and quiets a NaN, so that is
        // all this adder keeps.
        logic [31:0] kept;

        always_ff @(posedge stage_clk[2*LEVEL-1])
          kept <= operand[2*node];

        always_comb begin
          if (!stage_format[2*LEVEL-1])
            value = kept;
          else if (kept[30:23] == 8'hFF && kept[22:0] != 23'd0)
            value = 32'h7FC00000;
          else if (kept[30:23] == 8'h00)
            value = {kept[31], 31'd0};
          else
            value = kept;
        end
      end else begin : add
        hge_dual_fp_add #(
          .PIPELINED (1'b1)
        ) u_add (
          .clk (stage_clk[2*LEVEL-1]),
          .fmt (stage_format[2*LEVEL-2]),
          .a   (operand[2*node]),
          .b   (operand[2*node+1]),
          .sum (value)
        );
      end

      always_ff @(posedge stage_clk[2*LEVEL])
        value_q <= value;

      assign operand[node] = value_q;
    end
  end

  assign sum = operand[1];

endmodule
