// Reset synchronizer with both edges taken through plain flops.
module hge_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic [1:0] stage;

  // No asynchronous clear here, so both flops can be scan flops. The clock
  // must run while the pin is low.
  always_ff @(posedge clk) begin
    stage <= {stage[0], reset_n};
  end

  assign reset = ~stage[1];

endmodule
