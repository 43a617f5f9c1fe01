module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  // WRITE PORT
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int word = 0; word < 128; word++) begin
        mem[word] <= 'x;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // Both ports run on one clock in the design. A read of the word that the
  // write port writes at the same edge returns X where the mask writes.
  always @(posedge rclk) begin
    if ($isunknown(ren_in)) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
          rdata_out[bit_index] <= (wmask_in[bit_index] === 1'b0) ? mem[raddr_in][bit_index] : 1'bx;
        end
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
