// Private histogram copy with its read-modify-write update unit.
module hge_copy #(
  parameter bit FIRST = 1'b0  // first copy of a merge row, hands on its own value unchanged
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        fmt,
  input  logic        read_valid,       // update read, one cycle before the read edge
  input  logic [7:0]  read_bin,
  input  logic [31:0] leader_sum,       // at the read edge
  input  logic        merge_read,       // merge read, one cycle before the read edge
  input  logic [7:0]  merge_bin,
  input  logic [31:0] partial_in,       // partial sum of the previous copy of the row
  output logic        partial_valid,
  output logic [7:0]  partial_bin,
  output logic [31:0] partial,
  input  logic        clear_write,
  input  logic [6:0]  clear_word,
  output logic        update_write,     // W stage, for the latency check
  output logic [7:0]  update_bin
);

  logic        fetch_update;
  logic        fetch_merge;
  logic [7:0]  fetch_bin;
  logic        t_update;
  logic        t_merge;
  logic [7:0]  t_bin;
  logic [31:0] t_operand;
  logic [31:0] t_sum;
  logic        t_newest;
  logic        x_update;
  logic        x_merge;
  logic [7:0]  x_bin;
  logic [31:0] x_result;
  logic        last_valid;
  logic [7:0]  last_bin;
  logic [31:0] last_value;

  // MEMORY
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] read_word;

  hge_regfile u_regfile (
    .clk           (clk),
    .read_enable   (read_valid | merge_read),
    .read_address  (merge_read ? merge_bin[7:1] : read_bin[7:1]),
    .read_data     (read_word),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // READ EDGE
  logic fetch_clk;

  hge_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (read_valid | merge_read),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_update <= 1'b0;
      fetch_merge <= 1'b0;
    end else begin
      fetch_update <= read_valid;
      fetch_merge <= merge_read;
    end
  end

  always_ff @(posedge fetch_clk)
    fetch_bin <= merge_read ? merge_bin : read_bin;

  // T STAGE
  // The read misses the three updates of this copy still in flight. The one two beats
  // back sits in the adder output register and the one three back, written on the read
  // edge itself, in the last-written register. The newest is taken in X.
  logic [31:0] stored;
  logic        from_x;
  logic        from_last;
  logic        t_clk;

  assign stored = fetch_bin[0] ? read_word[63:32] : read_word[31:0];
  assign from_x = fetch_update & x_update & (x_bin == fetch_bin);
  assign from_last = fetch_update & last_valid & (last_bin == fetch_bin);

  hge_clock_gate u_t_gate (
    .clk         (clk),
    .enable      (fetch_update | fetch_merge),
    .test_enable (scan_en),
    .gated_clk   (t_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      t_update <= 1'b0;
      t_merge <= 1'b0;
    end else begin
      t_update <= fetch_update;
      t_merge <= fetch_merge;
    end
  end

  always_ff @(posedge t_clk) begin
    t_bin <= fetch_bin;
    t_newest <= fetch_update & t_update & (t_bin == fetch_bin);
    t_sum <= fetch_merge ? partial_in : leader_sum;
    if (from_x)
      t_operand <= x_result;
    else if (from_last)
      t_operand <= last_value;
    else
      t_operand <= stored;
  end

  // X STAGE
  logic [31:0] left;
  logic [31:0] result;
  logic        x_clk;

  assign left = t_newest ? x_result : t_operand;

  hge_fp_add u_add (
    .clk (1'b0),
    .fmt (fmt),
    .a   (left),
    .b   (t_sum),
    .sum (result)
  );

  hge_clock_gate u_x_gate (
    .clk         (clk),
    .enable      (t_update | t_merge),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      x_update <= 1'b0;
      x_merge <= 1'b0;
    end else begin
      x_update <= t_update;
      x_merge <= t_merge;
    end
  end

  always_ff @(posedge x_clk) begin
    x_bin <= t_bin;
    x_result <= result;
  end

  // W STAGE
  // A merge clears a word with the read of its odd bin, after both halves are read.
  assign write_enable = x_update | (x_merge & x_bin[0]) | clear_write;
  assign write_address = clear_write ? clear_word : x_bin[7:1];
  assign write_data = x_update ? {x_result, x_result} : 64'd0;

  always_comb begin
    if (!x_update)
      write_mask = {64{1'b1}};
    else if (x_bin[0])
      write_mask = {{32{1'b1}}, 32'd0};
    else
      write_mask = {32'd0, {32{1'b1}}};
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
    last_value <= x_result;
  end

  // MERGE ROW
  if (FIRST) begin : row_start
    assign partial_valid = t_merge;
    assign partial_bin = t_bin;
    assign partial = t_operand;
  end else begin : row_link
    assign partial_valid = x_merge;
    assign partial_bin = x_bin;
    assign partial = x_result;
  end

  // CHECKS
  sweep_alone : assert property (@(posedge clk) disable iff (rst) !(read_valid && (merge_read || clear_write)));

endmodule
