`timescale 1ns/1ps

`ifndef DUT
`define DUT hge
`endif

module scan_shift_tb;

  // PARAMETERS

  localparam int PORTS = 16;
  localparam int EXTRA_BITS = 128;         // compared at every scan_out beyond the chain's own length
  localparam int LONGEST_RUN = 8;
  localparam int HISTORY = 4096;
  localparam realtime PERIOD = 10.0;

  // DESIGN

  logic clk = 0;
  logic pclk = 0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  `DUT dut (
    .clk,
    .rst_n(1'b1),
    .req_valid(1'b0),
    .req_ready(),
    .req_bin('0),
    .req_weight('0),
    .req_op('0),
    .res_valid(),
    .res_ready(1'b1),
    .res_data(),
    .res_last(),
    .pclk,
    .presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .irq(),
    .scan_en(1'b1),
    .scan_in,
    .scan_out
  );

  // CHAIN LIST
  // One line a chain: port index, flop count, 1 where the chain inverts, 1 on pclk.

  int chains;
  int port [PORTS];
  int length [PORTS];
  int invert [PORTS];
  int apb [PORTS];
  int longest;

  initial begin
    string path;
    int file;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no +chains file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", path);
      $finish;
    end
    chains = 0;
    longest = 0;
    while (chains < PORTS && $fscanf(file, "%d %d %d %d\n", port[chains], length[chains],
                                     invert[chains], apb[chains]) == 4) begin
      if (length[chains] > longest) longest = length[chains];
      chains++;
    end
    $fclose(file);
    if (chains == 0 || longest + EXTRA_BITS > HISTORY) begin
      $display("SCAN FAIL %0d chains read, longest %0d", chains, longest);
      $finish;
    end
  end

  // SHIFT
  // scan_in changes at the falling edge, and scan_out is sampled at the same
  // falling edge, before the new bit goes in. Bit n then appears at the falling
  // edge n + length.
  // The pattern is runs of 1 to 8 equal bits. Every edge of a run still pins the
  // chain length, and the flops toggle less than half as often as with random
  // bits, which keeps the netlist simulation near two minutes.

  bit sent [PORTS][HISTORY];
  int errors [PORTS];
  int compared [PORTS];
  int first_error [PORTS];
  int run_left [PORTS];

  initial begin
    int seed;
    seed = 13;
    void'($urandom(seed));
    @(negedge clk);
    for (int edge_index = 0; edge_index < longest + EXTRA_BITS; edge_index++) begin
      for (int chain = 0; chain < chains; chain++) begin
        logic expected;
        logic observed;
        int bit_index;
        bit_index = edge_index - length[chain];
        observed = scan_out[port[chain]];
        if (bit_index >= 0) begin
          expected = sent[chain][bit_index] ^ invert[chain][0];
          compared[chain]++;
          if (observed !== expected) begin
            if (errors[chain] == 0) first_error[chain] = bit_index;
            errors[chain]++;
          end
        end
        if (run_left[chain] == 0) begin
          run_left[chain] = $urandom_range(LONGEST_RUN, 1);
          sent[chain][edge_index] = edge_index == 0 ? $urandom_range(1, 0) : !sent[chain][edge_index - 1];
        end else begin
          sent[chain][edge_index] = sent[chain][edge_index - 1];
        end
        run_left[chain]--;
        scan_in[port[chain]] = sent[chain][edge_index];
      end
      @(negedge clk);
    end

    // RESULTS
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < chains; chain++) begin
        if (errors[chain] == 0 && compared[chain] > 0) begin
          $display("PASS  %-12s %-4s %0d flops, %0d bits", $sformatf("scan_in[%0d]", port[chain]),
                   apb[chain] ? "pclk" : "clk", length[chain], compared[chain]);
        end else begin
          $display("FAIL  %-12s %-4s %0d flops, %0d of %0d bits wrong from bit %0d",
                   $sformatf("scan_in[%0d]", port[chain]), apb[chain] ? "pclk" : "clk", length[chain],
                   errors[chain], compared[chain], first_error[chain]);
          failed++;
        end
      end
      if (failed == 0) $display("SCAN PASS %0d chains", chains);
      else $display("SCAN FAIL %0d of %0d chains", failed, chains);
    end
    $finish;
  end

endmodule
