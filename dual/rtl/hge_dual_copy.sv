// Two private histogram copies of one lane, with the update unit and the merge adder.
module hge_dual_copy #(
  parameter bit FIRST = 1'b0  // first copy of a merge row, hands on its own value unchanged
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        read_valid,       // update read, one cycle before the read edge
  input  logic [7:0]  read_bin,
  input  logic        read_set,
  input  logic        read_format,
  input  logic [31:0] leader_sum,       // at the read edge
  input  logic        merge_read,       // merge read, one cycle before the read edge
  input  logic [7:0]  merge_bin,
  input  logic        merge_set,        // set being swept, steady through the sweep
  input  logic        merge_format,
  input  logic [31:0] partial_in,       // partial sum of the previous copy of the row
  output logic        partial_valid,
  output logic [7:0]  partial_bin,
  output logic [31:0] partial,
  input  logic        clear_write,
  input  logic [1:0]  clear_sets,
  input  logic [6:0]  clear_word,
  output logic [1:0]  holds,            // an update of set 0, set 1 in T, X or W
  output logic        update_write,     // W stage, for the latency check
  output logic [7:0]  update_bin
);

  logic        fetch_update;
  logic [7:0]  fetch_bin;
  logic        fetch_set;
  logic        fetch_format;
  logic        t_update;
  logic [7:0]  t_bin;
  logic        t_set;
  logic        t_format;
  logic [31:0] t_operand;
  logic [31:0] t_sum;
  logic        t_newest;
  logic        x_update;
  logic [7:0]  x_bin;
  logic        x_set;
  logic [31:0] x_result;
  logic        last_valid;
  logic [7:0]  last_bin;
  logic        last_set;
  logic [31:0] last_value;

  logic        merge_fetch;
  logic [7:0]  merge_fetch_bin;
  logic        merge_t;
  logic [7:0]  merge_t_bin;
  logic [31:0] merge_operand;
  logic [31:0] merge_partial;
  logic        merge_x;
  logic [7:0]  merge_x_bin;

  // MEMORIES
  // Each port serves the beat that uses it: the read port follows the set of the beat in
  // C3b and the write port the set of the beat in W. The sweep gets the ports of its set
  // only once no beat of that set is left, so the two never meet on one macro.
  logic [63:0] read_word [2];

  for (genvar set = 0; set < 2; set++) begin : memory
    logic        update_read;
    logic        sweep_read;
    logic        update_store;
    logic        sweep_clear;
    logic        clear_store;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_mask;

    assign update_read = read_valid & (read_set == 1'(set));
    assign sweep_read = merge_read & (merge_set == 1'(set));
    assign update_store = x_update & (x_set == 1'(set));
    assign clear_store = clear_write & clear_sets[set];
    assign sweep_clear = (merge_x & merge_x_bin[0] & (merge_set == 1'(set))) | clear_store;

    assign write_enable = update_store | sweep_clear;
    assign write_address = clear_store ? clear_word : update_store ? x_bin[7:1] : merge_x_bin[7:1];

    always_comb begin
      if (!update_store)
        write_mask = {64{1'b1}};
      else if (x_bin[0])
        write_mask = {{32{1'b1}}, 32'd0};
      else
        write_mask = {32'd0, {32{1'b1}}};
    end

    hge_regfile u_regfile (
      .clk           (clk),
      .read_enable   (update_read | sweep_read),
      .read_address  (sweep_read ? merge_bin[7:1] : read_bin[7:1]),
      .read_data     (read_word[set]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (update_store ? {x_result, x_result} : 64'd0),
      .write_mask    (write_mask)
    );

    port_alone : assert property (@(posedge clk) disable iff (rst) !(update_read && sweep_read) && !(update_store && sweep_clear));
  end

  // UPDATE READ EDGE
  logic fetch_clk;

  hge_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      fetch_update <= 1'b0;
    else
      fetch_update <= read_valid;
  end

  always_ff @(posedge fetch_clk) begin
    fetch_bin <= read_bin;
    fetch_set <= read_set;
    fetch_format <= read_format;
  end

  // UPDATE T STAGE
  // The read misses the three updates of this copy still in flight. The one two beats
  // back sits in the adder output register and the one three back, written on the read
  // edge itself, in the last-written register. The newest is taken in X. A match needs
  // the set as well, so no value crosses from one epoch into the next.
  logic [63:0] word;
  logic [31:0] stored;
  logic        from_x;
  logic        from_last;
  logic        t_clk;

  assign word = fetch_set ? read_word[1] : read_word[0];
  assign stored = fetch_bin[0] ? word[63:32] : word[31:0];
  assign from_x = x_update & (x_bin == fetch_bin) & (x_set == fetch_set);
  assign from_last = last_valid & (last_bin == fetch_bin) & (last_set == fetch_set);

  hge_clock_gate u_t_gate (
    .clk         (clk),
    .enable      (fetch_update),
    .test_enable (scan_en),
    .gated_clk   (t_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      t_update <= 1'b0;
    else
      t_update <= fetch_update;
  end

  always_ff @(posedge t_clk) begin
    t_bin <= fetch_bin;
    t_set <= fetch_set;
    t_format <= fetch_format;
    t_newest <= t_update & (t_bin == fetch_bin) & (t_set == fetch_set);
    t_sum <= leader_sum;
    if (from_x)
      t_operand <= x_result;
    else if (from_last)
      t_operand <= last_value;
    else
      t_operand <= stored;
  end

  // UPDATE X STAGE
  logic [31:0] left;
  logic [31:0] result;
  logic        x_clk;

  assign left = t_newest ? x_result : t_operand;

  hge_fp_add u_add (
    .clk (1'b0),
    .fmt (t_format),
    .a   (left),
    .b   (t_sum),
    .sum (result)
  );

  hge_clock_gate u_x_gate (
    .clk         (clk),
    .enable      (t_update),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      x_update <= 1'b0;
    else
      x_update <= t_update;
  end

  always_ff @(posedge x_clk) begin
    x_bin <= t_bin;
    x_set <= t_set;
    x_result <= result;
  end

  assign update_write = x_update;
  assign update_bin = x_bin;

  // LAST WRITTEN
  logic last_clk;

  hge_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (x_update),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      last_valid <= 1'b0;
    else
      last_valid <= x_update;
  end

  always_ff @(posedge last_clk) begin
    last_bin <= x_bin;
    last_set <= x_set;
    last_value <= x_result;
  end

  // SETS IN FLIGHT
  always_comb begin
    holds = 2'b00;
    if (fetch_update)
      holds[fetch_set] = 1'b1;
    if (t_update)
      holds[t_set] = 1'b1;
    if (x_update)
      holds[x_set] = 1'b1;
  end

  // MERGE READ EDGE
  logic merge_fetch_clk;

  hge_clock_gate u_merge_fetch_gate (
    .clk         (clk),
    .enable      (merge_read),
    .test_enable (scan_en),
    .gated_clk   (merge_fetch_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      merge_fetch <= 1'b0;
    else
      merge_fetch <= merge_read;
  end

  always_ff @(posedge merge_fetch_clk)
    merge_fetch_bin <= merge_bin;

  // MERGE T STAGE
  logic [63:0] merge_word;
  logic        merge_t_clk;

  assign merge_word = merge_set ? read_word[1] : read_word[0];

  hge_clock_gate u_merge_t_gate (
    .clk         (clk),
    .enable      (merge_fetch),
    .test_enable (scan_en),
    .gated_clk   (merge_t_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      merge_t <= 1'b0;
    else
      merge_t <= merge_fetch;
  end

  always_ff @(posedge merge_t_clk) begin
    merge_t_bin <= merge_fetch_bin;
    merge_operand <= merge_fetch_bin[0] ? merge_word[63:32] : merge_word[31:0];
    merge_partial <= partial_in;
  end

  // MERGE X STAGE
  // A word is cleared with the read of its odd bin, after both halves are read.
  always_ff @(posedge clk) begin
    if (rst)
      merge_x <= 1'b0;
    else
      merge_x <= merge_t;
  end

  logic merge_x_clk;

  hge_clock_gate u_merge_x_gate (
    .clk         (clk),
    .enable      (merge_t),
    .test_enable (scan_en),
    .gated_clk   (merge_x_clk)
  );

  always_ff @(posedge merge_x_clk)
    merge_x_bin <= merge_t_bin;

  if (FIRST) begin : row_start
    assign partial_valid = merge_t;
    assign partial_bin = merge_t_bin;
    assign partial = merge_operand;
  end else begin : row_link
    logic [31:0] merge_result;
    logic [31:0] merge_x_result;

    hge_fp_add u_merge_add (
      .clk (1'b0),
      .fmt (merge_format),
      .a   (merge_operand),
      .b   (merge_partial),
      .sum (merge_result)
    );

    always_ff @(posedge merge_x_clk)
      merge_x_result <= merge_result;

    assign partial_valid = merge_x;
    assign partial_bin = merge_x_bin;
    assign partial = merge_x_result;
  end

  // CHECKS
  sweep_alone : assert property (@(posedge clk) disable iff (rst) !(merge_read && clear_write));

endmodule
