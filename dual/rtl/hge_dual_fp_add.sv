// Bin adder of the dual-copy derivative, whose middle register also holds the format.
module hge_dual_fp_add #(
  parameter bit PIPELINED = 1'b0  // register after alignment, so the add takes two cycles
) (
  input  logic        clk,  // middle register, unused unless PIPELINED
  input  logic        fmt,  // 0 INT32, 1 FP32
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Returns {x + y + 1, x + y}, each cut to its low width bits, from one Sklansky prefix
  // tree. The tree is written out because a ripple-carry mapping would not fit the cycle.
  // At each level the top group of every lower half block is spread over the upper half,
  // which is only wiring once the masks are folded.
  function automatic logic [65:0] compound_sum(logic [31:0] x, logic [31:0] y, int width);
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    logic [31:0] half;
    logic [31:0] upper;
    logic [31:0] top;
    logic [31:0] spread_generate;
    logic [31:0] spread_propagate;
    logic [32:0] plain;
    logic [32:0] next;
    logic [32:0] keep;
    half = x ^ y;
    group_generate = x & y;
    group_propagate = half;
    for (int span = 1; span < 32; span = span * 2) begin
      upper = 32'd0;
      top = 32'd0;
      for (int position = 0; position < 32; position++) begin
        upper[position] = (position & span) != 0;
        top[position] = ((position + 1) % (2 * span)) == span;
      end
      spread_generate = (group_generate & top) << 1;
      spread_propagate = (group_propagate & top) << 1;
      for (int step = 1; step < span; step = step * 2) begin
        spread_generate = spread_generate | (spread_generate << step);
        spread_propagate = spread_propagate | (spread_propagate << step);
      end
      group_generate = group_generate | (group_propagate & spread_generate & upper);
      group_propagate = group_propagate & (spread_propagate | ~upper);
    end
    plain = {group_generate[31], half ^ {group_generate[30:0], 1'b0}};
    next = {group_generate[31] | group_propagate[31], half ^ {group_generate[30:0] | group_propagate[30:0], 1'b1}};
    keep = ~(33'h1FFFFFFFF << width);
    return ({33'd0, next & keep} << width) | {33'd0, plain & keep};
  endfunction

  // Normalizes a 24-bit value in five shift stages, returning {zeros, shifted}. A zero
  // value returns 31 zeros and a zero result.
  function automatic logic [28:0] normalize(logic [23:0] value);
    logic [4:0]  zeros;
    logic [23:0] shifted;
    shifted = value;
    for (int stage = 4; stage >= 0; stage--) begin
      zeros[stage] = (shifted >> (24 - (1 << stage))) == 24'd0;
      if (zeros[stage])
        shifted = shifted << (1 << stage);
    end
    return {zeros, shifted};
  endfunction

  // INT32 PATH
  logic [31:0] int_sum;

  assign int_sum = 32'(compound_sum(a, b, 32));

  // OPERAND CLASSES
  logic a_zero;
  logic b_zero;
  logic a_top;
  logic b_top;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_top = a[30:23] == 8'hFF;
  assign b_top = b[30:23] == 8'hFF;
  assign a_nan = a_top & (a[22:0] != 23'd0);
  assign b_nan = b_top & (b[22:0] != 23'd0);
  assign a_inf = a_top & (a[22:0] == 23'd0);
  assign b_inf = b_top & (b[22:0] == 23'd0);

  // SPECIAL RESULTS
  // An infinite operand has a zero fraction, so its sign alone gives the result.
  logic special;
  logic special_nan;
  logic special_inf;
  logic special_sign;

  assign special = a_top | b_top | (a_zero & b_zero);
  assign special_nan = a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
  assign special_inf = a_inf | b_inf;

  always_comb begin
    if (a_inf)
      special_sign = a[31];
    else if (b_inf)
      special_sign = b[31];
    else
      special_sign = a[31] & b[31];
  end

  // EXPONENT ORDER
  // a + ~b is b - a inverted, and one more is a - b.
  logic [17:0] exponent_sums;
  logic        a_first;
  logic [7:0]  distance;

  assign exponent_sums = 18'(compound_sum({24'd0, a[30:23]}, {24'd0, ~b[30:23]}, 9));
  assign a_first = exponent_sums[17];
  assign distance = exponent_sums[8] ? exponent_sums[16:9] : ~exponent_sums[7:0];

  // OPERAND SWAP
  // Subnormals read as zero, so the smaller operand loses its fraction with its hidden bit.
  logic        subtract;
  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] larger_fraction;
  logic [30:0] smaller;
  logic        smaller_normal;
  logic [23:0] smaller_significand;

  assign subtract = a[31] ^ b[31];
  assign sign = a_first ? a[31] : b[31];
  assign exponent = a_first ? a[30:23] : b[30:23];
  assign larger_fraction = a_first ? a[22:0] : b[22:0];
  assign smaller = a_first ? b[30:0] : a[30:0];
  assign smaller_normal = smaller[30:23] != 8'h00;
  assign smaller_significand = {smaller_normal, smaller[22:0] & {23{smaller_normal}}};

  // FAR PATH ALIGNMENT
  logic [4:0]  shift;
  logic [54:0] aligned;
  logic [23:0] far_larger;
  logic [24:0] far_smaller;
  logic [2:0]  low;

  assign shift = (distance[7:5] != 3'd0) ? 5'd31 : distance[4:0];
  assign aligned = {smaller_significand, 31'd0} >> shift;
  assign far_larger = {1'b1, larger_fraction};
  assign far_smaller = {1'b0, aligned[54:31]};
  assign low = {aligned[30:29], aligned[28:0] != 29'd0};

  // FAR PATH ADD
  // The larger operand has zeros below its significand, so the low guard, round and
  // sticky bits never carry into the upper sum when adding. When subtracting they carry
  // only if all three are zero, and then the sum needs no rounding, so the upper sum and
  // its successor cover every result.
  logic [24:0] far_operand;

  assign far_operand = subtract ? ~far_smaller : far_smaller;

  // NEAR PATH
  // Subtraction with equal exponents, or exponents one apart when two or more leading
  // bits cancel. Either difference is exact, so it needs no rounding.
  logic [47:0] same_sums;
  logic [22:0] same_difference;
  logic        same_sign;

  // Bit 23 of fa + ~fb is fa > fb, and that of its successor is fa >= fb.
  assign same_sums = 48'(compound_sum({9'd0, a[22:0]}, {9'd0, ~b[22:0]}, 24));
  assign same_difference = same_sums[23] ? same_sums[46:24] : ~same_sums[22:0];
  assign same_sign = same_sums[47] ? a[31] : b[31];

  // The larger significand ends in a zero bit here, so setting it stands for the carry in.
  logic [24:0] adjacent;

  assign adjacent = 25'(compound_sum({7'd0, far_larger, 1'b1}, {7'd0, ~{1'b0, smaller_significand}}, 25));

  logic        near_taken;
  logic [23:0] near;
  logic        near_sign;

  assign near_taken = subtract & (distance[7:1] == 7'd0) & (!distance[0] | (adjacent[24:23] == 2'b00));
  assign near = distance[0] ? adjacent[23:0] : {same_difference, 1'b0};
  assign near_sign = distance[0] ? sign : same_sign;

  // MIDDLE REGISTER
  logic        held_special;
  logic        held_special_nan;
  logic        held_special_inf;
  logic        held_special_sign;
  logic        held_sign;
  logic [7:0]  held_exponent;
  logic [22:0] held_fraction;
  logic [24:0] held_operand;
  logic [2:0]  held_low;
  logic        held_subtract;
  logic        held_near_taken;
  logic [23:0] held_near;
  logic        held_near_sign;
  logic [31:0] held_int_sum;
  logic        held_format;

  if (PIPELINED) begin : middle_register
    // The INT32 sum rides in the exponent and near fields, which INT32 leaves unused. Beats
    // of two epochs can sit in the two halves, so the format is held with the beat.
    always_ff @(posedge clk) begin
      held_format <= fmt;
      held_special <= special;
      held_special_nan <= special_nan;
      held_special_inf <= special_inf;
      held_special_sign <= special_sign;
      held_sign <= sign;
      held_exponent <= fmt ? exponent : int_sum[31:24];
      held_fraction <= larger_fraction;
      held_operand <= far_operand;
      held_low <= low;
      held_subtract <= subtract;
      held_near_taken <= near_taken;
      held_near <= fmt ? near : int_sum[23:0];
      held_near_sign <= near_sign;
    end

    assign held_int_sum = {held_exponent, held_near};
  end else begin : middle_wire
    assign held_special = special;
    assign held_special_nan = special_nan;
    assign held_special_inf = special_inf;
    assign held_special_sign = special_sign;
    assign held_sign = sign;
    assign held_exponent = exponent;
    assign held_fraction = larger_fraction;
    assign held_operand = far_operand;
    assign held_low = low;
    assign held_subtract = subtract;
    assign held_near_taken = near_taken;
    assign held_near = near;
    assign held_near_sign = near_sign;
    assign held_int_sum = int_sum;
    assign held_format = fmt;
  end

  // EXPONENT STEPS
  logic [7:0] exponent_up;
  logic [7:0] exponent_down;
  logic       exponent_highest;
  logic       exponent_lowest;

  assign exponent_up = 8'(compound_sum({24'd0, held_exponent}, 32'd0, 8) >> 8);
  assign exponent_down = 8'(compound_sum({24'd0, held_exponent}, {24'd0, 8'hFF}, 8));
  assign exponent_highest = held_exponent == 8'd254;
  assign exponent_lowest = held_exponent == 8'd1;

  // FAR PATH ADD
  logic [24:0] far_sum;
  logic [24:0] far_next;

  assign {far_next, far_sum} = 50'(compound_sum({7'd0, 2'b01, held_fraction}, {7'd0, held_operand}, 25));

  // FAR PATH ROUND
  logic       low_zero;
  logic [2:0] low_negated;
  logic       carry_out;
  logic       round_plain;
  logic       round_carry;
  logic       leading;
  logic       round_keep;
  logic       round_shift;
  logic       shift_bit;
  logic       use_next;

  assign low_zero = held_low == 3'd0;
  assign low_negated = 3'd0 - held_low;
  assign carry_out = far_sum[24];
  assign round_plain = held_low[2] & (held_low[1] | held_low[0] | far_sum[0]);
  assign round_carry = far_sum[0] & (!low_zero | far_sum[1]);
  assign leading = low_zero ? far_next[23] : far_sum[23];
  assign round_keep = low_zero | (low_negated[2] & (low_negated[1] | low_negated[0] | far_sum[0]));
  assign round_shift = low_negated[1] & (low_negated[0] | low_negated[2]);
  assign shift_bit = low_negated[2] ^ round_shift;

  always_comb begin
    if (!held_subtract)
      use_next = carry_out ? round_carry : round_plain;
    else if (leading)
      use_next = round_keep;
    else
      use_next = low_zero | (low_negated[2] & low_negated[1]);
  end

  logic [24:0] far_chosen;
  logic [22:0] far_fraction;
  logic        far_up;
  logic        far_down;

  assign far_chosen = use_next ? far_next : far_sum;
  assign far_up = !held_subtract & (carry_out | far_chosen[24]);
  assign far_down = held_subtract & !leading & !far_chosen[23];

  always_comb begin
    if (!held_subtract & carry_out)
      far_fraction = far_chosen[23:1];
    else if (held_subtract & !leading)
      far_fraction = {far_chosen[21:0], shift_bit};
    else
      far_fraction = far_chosen[22:0];
  end

  // NEAR PATH NORMALIZE
  logic [4:0]  near_zeros;
  logic [23:0] near_shifted;
  logic [7:0]  exponent_minus_three;
  logic [7:0]  coarse_zeros;
  logic [15:0] near_exponents_high;
  logic [15:0] near_exponents_low;
  logic [7:0]  near_exponent;
  logic [23:0] near_floor;
  logic        near_underflow;

  assign {near_zeros, near_shifted} = normalize(held_near);

  // NEAR PATH EXPONENT
  // Four exponents are prepared from the first three shift stages, so the last two
  // stages only select one of them.
  assign exponent_minus_three = 8'(compound_sum({24'd0, held_exponent}, {24'd0, 8'hFD}, 8));
  assign coarse_zeros = ~{3'b000, near_zeros[4:2], 2'b00};
  assign near_exponents_high = 16'(compound_sum({24'd0, exponent_down}, {24'd0, coarse_zeros}, 8));
  assign near_exponents_low = 16'(compound_sum({24'd0, exponent_minus_three}, {24'd0, coarse_zeros}, 8));

  always_comb begin
    case (near_zeros[1:0])
      2'd0:
        near_exponent = near_exponents_high[15:8];
      2'd1:
        near_exponent = near_exponents_high[7:0];
      2'd2:
        near_exponent = near_exponents_low[15:8];
      default:
        near_exponent = near_exponents_low[7:0];
    endcase
  end

  // A result below 2^-126 has no bit at or above position 25 - exponent. This is tested
  // beside the normalize rather than after it.
  assign near_floor = (held_exponent >= 8'd25) ? 24'hFFFFFF : 24'hFFFFFF << (5'd25 - held_exponent[4:0]);
  assign near_underflow = (held_near & near_floor) == 24'd0;

  // RESULT
  logic [31:0] fp_sum;

  always_comb begin
    if (held_special) begin
      if (held_special_nan)
        fp_sum = 32'h7FC00000;
      else if (held_special_inf)
        fp_sum = {held_special_sign, 8'hFF, 23'd0};
      else
        fp_sum = {held_special_sign, 31'd0};
    end else if (held_near_taken) begin
      if (!near_shifted[23])
        fp_sum = 32'h00000000;
      else if (near_underflow)
        fp_sum = {held_near_sign, 31'd0};
      else
        fp_sum = {held_near_sign, near_exponent, near_shifted[22:0]};
    end else if (far_up) begin
      if (exponent_highest)
        fp_sum = {held_sign, 8'hFF, 23'd0};
      else
        fp_sum = {held_sign, exponent_up, far_fraction};
    end else if (far_down) begin
      if (exponent_lowest)
        fp_sum = {held_sign, 31'd0};
      else
        fp_sum = {held_sign, exponent_down, far_fraction};
    end else
      fp_sum = {held_sign, held_exponent, far_fraction};
  end

  assign sum = held_format ? fp_sum : held_int_sum;

endmodule
