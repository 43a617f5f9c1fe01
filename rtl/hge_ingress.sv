// Ingress register of every request lane.
module hge_ingress #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                accept,
  input  logic [8*LANES-1:0]  req_bin,
  input  logic [16*LANES-1:0] req_weight,
  input  logic [2*LANES-1:0]  req_op,
  output logic                valid,
  output logic [8*LANES-1:0]  bin,
  output logic [16*LANES-1:0] weight,
  output logic [2*LANES-1:0]  op
);

  logic data_clk;

  hge_clock_gate u_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      valid <= 1'b0;
    else
      valid <= accept;
  end

  always_ff @(posedge data_clk) begin
    bin <= req_bin;
    weight <= req_weight;
    op <= req_op;
  end

endmodule
