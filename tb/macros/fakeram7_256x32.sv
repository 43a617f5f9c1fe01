module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] mem [256];

  // A write replaces the word. The kit's own model ORs the new data into the
  // old word, which no real SRAM does.
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      for (int word = 0; word < 256; word++) begin
        mem[word] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
