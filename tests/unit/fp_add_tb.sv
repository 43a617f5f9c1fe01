module fp_add_tb;

  localparam int LIMIT = 1 << 21;

  logic [99:0] vectors [LIMIT];  // {fmt nibble, a, b, expected}
  logic        fmt;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;
  logic [31:0] pipelined_sum;
  logic        clk;
  logic [31:0] expected;
  string       path;
  int          count;
  int          failures;

  hge_fp_add dut (
    .clk (1'b0),
    .fmt (fmt),
    .a   (a),
    .b   (b),
    .sum (sum)
  );

  // The tree's adder, with its middle register
  hge_fp_add #(
    .PIPELINED (1'b1)
  ) pipelined_dut (
    .clk (clk),
    .fmt (fmt),
    .a   (a),
    .b   (b),
    .sum (pipelined_sum)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FP_ADD FAIL no +vectors file given");
      $fatal(1);
    end

    // An entry that the file does not reach keeps the end marker F in its format nibble
    for (int index = 0; index < LIMIT; index++)
      vectors[index] = {100{1'b1}};
    $readmemh(path, vectors);

    clk = 1'b0;
    count = 0;
    failures = 0;
    while (count < LIMIT && vectors[count][99:96] <= 4'd1) begin
      fmt = vectors[count][96];
      a = vectors[count][95:64];
      b = vectors[count][63:32];
      expected = vectors[count][31:0];
      #1;
      if (sum !== expected) begin
        failures++;
        if (failures <= 10)
          $display("mismatch fmt %0d a %08h b %08h sum %08h expected %08h", fmt, a, b, sum, expected);
      end
      clk = 1'b1;
      #1;
      clk = 1'b0;
      if (pipelined_sum !== expected) begin
        failures++;
        if (failures <= 10)
          $display("mismatch, pipelined, fmt %0d a %08h b %08h sum %08h expected %08h", fmt, a, b, pipelined_sum, expected);
      end
      count++;
    end

    if (count == 0) begin
      $display("FP_ADD FAIL no vectors read from %s", path);
      $fatal(1);
    end
    if (failures != 0) begin
      $display("FP_ADD FAIL %0d of %0d vectors", failures, count);
      $fatal(1);
    end
    $display("FP_ADD PASS %0d vectors", count);
    $finish;
  end

endmodule
