// Pivot unit: reciprocal of the pivot and the next pivot's update

module irc_pivot (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [2:0]         start_index,
  input  logic               start_next,
  output logic [2:0]         read_index,
  input  logic signed [29:0] read_data,
  input  logic               q_valid,
  input  logic [28:0]        q_value,
  output logic               shift_valid,
  output logic [4:0]         shift,
  output logic               clamp,
  output logic               y2_valid,
  output logic [28:0]        y2,
  output logic [2:0]         index,
  output logic               next_valid,
  output logic signed [29:0] next_value,
  output logic               busy
);

  // Booth digits of a signed 30-bit multiplier
  function automatic logic [44:0] booth(input logic [29:0] x);
    logic [14:0] digit_neg;
    logic [14:0] digit_one;
    logic [14:0] digit_two;
    logic low;
    for (int i = 0; i < 15; i++) begin
      low = (i == 0) ? 1'b0 : x[2 * i - 1];
      digit_one[i] = x[2 * i] ^ low;
      digit_two[i] = (x[2 * i + 1] & ~x[2 * i] & ~low) | (~x[2 * i + 1] & x[2 * i] & low);
      digit_neg[i] = x[2 * i + 1] & ~(x[2 * i] & low) & (digit_one[i] | digit_two[i]);
    end
    return {digit_two, digit_one, digit_neg};
  endfunction

  function automatic logic [123:0] csa(input logic [61:0] a, input logic [61:0] b, input logic [61:0] c);
    logic [61:0] sum;
    logic [61:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Reduce four product rows and two addends to two rows
  function automatic logic [123:0] reduce(input logic [61:0] rows [4], input logic [61:0] add0, input logic [61:0] add1);
    logic [61:0] s0;
    logic [61:0] c0;
    logic [61:0] s1;
    logic [61:0] c1;
    logic [61:0] s2;
    logic [61:0] c2;
    {c0, s0} = csa(rows[0], rows[1], rows[2]);
    {c1, s1} = csa(rows[3], add0, add1);
    {c2, s2} = csa(s0, c0, s1);
    return csa(s2, c2, c1);
  endfunction

  // Add a constant to two rows, modulo 2^38, which holds E and its rounding sums
  function automatic logic [37:0] add_constant(input logic [37:0] a, input logic [37:0] b, input logic [37:0] k);
    logic [37:0] sum;
    logic [37:0] carry;
    sum = a ^ b ^ k;
    carry = ((a & b) | (a & k) | (b & k)) << 1;
    return sum + carry;
  endfunction

  // Round half up after a half was added, then to even on a tie
  function automatic logic [61:0] round_even(input logic [61:0] value, input int shift_bits);
    logic [61:0] rounded;
    logic [61:0] mask;
    rounded = value >> shift_bits;
    mask = (62'd1 << shift_bits) - 62'd1;
    if ((value & mask) == 62'd0) begin
      rounded[0] = 1'b0;
    end
    return rounded;
  endfunction

  logic [15:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[14:0], start};
    end
  end

  logic [2:0] next_index;
  logic       has_next;

  always_ff @(posedge clk) begin
    if (start) begin
      index <= start_index;
      has_next <= start_next;
    end
  end

  assign next_index = index + 3'd1;
  assign read_index = stage[13] ? next_index : start_index;

  // Clamp and normalize by an even left shift z, 0 to 28, so n keeps every bit of the pivot
  logic [28:0] pivot;
  logic [4:0]  leading;
  logic [4:0]  even_shift;
  logic [29:0] normal;

  always_comb begin
    pivot = (read_data < 30'sd1) ? 29'd1 : read_data[28:0];
    leading = 5'd28;
    for (int i = 0; i < 29; i++) begin
      if (pivot[i]) begin
        leading = 5'(28 - i);
      end
    end
    even_shift = leading + {4'd0, leading[0]};
    normal = 30'({1'b0, pivot} << even_shift);
  end

  logic [29:0] n_1;

  always_ff @(posedge clk) begin
    n_1 <= normal;
    shift <= (stage[0]) ? even_shift : shift;
    clamp <= stage[0] & (read_data < 30'sd1);
  end

  assign shift_valid = stage[1];

  // Read the squared seed
  logic [7:0]  seed_index;
  logic [15:0] square;

  assign seed_index = n_1[29] ? {1'b1, n_1[28:22]} : {1'b0, n_1[27:21]};

  irc_rsqrt_seed u_seed (
    .index  (seed_index),
    .square (square)
  );

  logic signed [30:0] n_negated;
  logic [15:0]        s0;

  // Register -n, so that E = 2^44 + (-n) S0 takes its Booth digits straight from the S0 register. A negation of
  // S0 there would lie on the pivot unit's longest path.
  always_ff @(posedge clk) begin
    n_negated <= -31'(n_1);
    if (stage[1]) begin
      s0 <= square;
    end
  end

  // One multiplier serves the three products of a loop: E = 2^44 - n S0 from cycle 3, Y2 from cycle 9 and
  // u = rne(q Y2, 27) from cycle 12
  logic [28:0]        q;
  logic signed [25:0] series;
  logic [30:0]        multiplicand;
  logic [29:0]        multiplier;
  logic [44:0]        digits;
  logic [61:0]        rows [4];

  always_comb begin
    if (stage[8]) begin
      multiplicand = {15'd0, s0};
      multiplier = {{4{series[25]}}, series};
    end else if (stage[11]) begin
      multiplicand = {2'd0, q};
      multiplier = {1'b0, y2};
    end else begin
      multiplicand = n_negated;
      multiplier = {14'd0, s0};
    end
  end

  assign digits = booth(multiplier);

  // Every multiplier is non-negative or sign-extended by four bits, so the top digit leaves no negation bit
  irc_cmul_booth u_product (
    .multiplicand (multiplicand),
    .digit_neg    (digits[14:0]),
    .digit_one    (digits[29:15]),
    .digit_two    (digits[44:30]),
    .row0         (rows[0]),
    .row1         (rows[1]),
    .row2         (rows[2]),
    .row3         (rows[3])
  );

  // Add the rounding half, and 2^44 for E or S0 2^32 for Y2
  logic [61:0] rows_a [4];
  logic [61:0] addend_a;
  logic [61:0] half_a;
  // Products stay below 2^58, so the rows' top bits are dropped after the reduction
  /* verilator lint_off UNUSEDSIGNAL */
  logic [61:0] sum_reduced;
  logic [61:0] carry_reduced;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [57:0] sum_b;
  logic [57:0] carry_b;

  assign {carry_reduced, sum_reduced} = reduce(rows_a, addend_a, half_a);

  always_ff @(posedge clk) begin
    rows_a <= rows;
    if (stage[8]) begin
      addend_a <= {14'd0, s0, 32'd0};
      half_a <= 62'd1 << 18;
    end else if (stage[11]) begin
      addend_a <= '0;
      half_a <= 62'd1 << 26;
    end else begin
      addend_a <= 62'd1 << 44;
      half_a <= 62'd1 << 11;
    end
    sum_b <= sum_reduced[57:0];
    carry_b <= carry_reduced[57:0];
  end

  // Round E in the cycle of its reduction. The rows hold E + 2^11, so the other sums add their own half less 2^11,
  // and the negative sum takes -(E + 2^11) as the inverted rows plus two.
  logic [37:0] low_value;
  logic [37:0] high_positive;
  logic [37:0] high_negative;
  logic [37:0] top_value;
  logic [25:0] residual_full;
  logic [17:0] magnitude_full;
  logic [9:0]  top_full;

  assign low_value = sum_reduced[37:0] + carry_reduced[37:0];
  assign high_positive = add_constant(sum_reduced[37:0], carry_reduced[37:0], (38'd1 << 18) - (38'd1 << 11));
  assign high_negative = add_constant(~sum_reduced[37:0], ~carry_reduced[37:0], (38'd1 << 18) + (38'd1 << 11) + 38'd2);
  assign top_value = add_constant(sum_reduced[37:0], carry_reduced[37:0], (38'd1 << 27) - (38'd1 << 11));
  assign residual_full = 26'(round_even(62'(low_value), 12));
  assign magnitude_full = high_positive[37] ? 18'(round_even(62'(high_negative), 19))
                                            : 18'(round_even(62'(high_positive), 19));
  assign top_full = 10'(round_even(62'(top_value), 28));

  // E lies within 2^36 of zero for every pivot, so Ek = rne(E, 12) fits in 26 bits, Eh = rne(|E|, 19) in 18 and
  // Et = rne(E, 28) in 10
  logic signed [25:0] residual;
  logic [17:0]        residual_magnitude;
  logic signed [9:0]  residual_top;

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      residual <= residual_full;
      residual_magnitude <= magnitude_full;
      residual_top <= top_full;
    end
  end

  // Round Y2 and u
  logic [57:0] product;
  logic [61:0] y2_full;
  logic [30:0] u_full;
  logic [30:0] u;

  assign product = sum_b + carry_b;
  assign y2_full = round_even(62'(product), 19);
  assign u_full = 31'(round_even(62'(product), 27));

  always_ff @(posedge clk) begin
    if (stage[10]) begin
      y2 <= (|y2_full[61:29]) ? 29'd536870911 : y2_full[28:0];
    end
    if (stage[13]) begin
      u <= u_full;
    end
    if (q_valid) begin
      q <= q_value;
    end
  end

  // Square Eh, round the square, multiply it by Et, and add the terms to Ek, one step a cycle. Ec is rounded inside
  // the sum, by its round bit as a carry, so no cycle holds two carry chains in a row.
  logic [35:0]        magnitude_square;
  logic [16:0]        residual_square;
  logic signed [27:0] cube;
  logic               cube_round;

  assign cube_round = cube[15] & (cube[16] | (|cube[14:0]));

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      magnitude_square <= residual_magnitude * residual_magnitude;
    end
    if (stage[5]) begin
      residual_square <= 17'(round_even({26'd0, magnitude_square} + (62'd1 << 17), 18));
    end
    if (stage[6]) begin
      cube <= $signed({1'b0, residual_square}) * residual_top;
    end
    if (stage[7]) begin
      series <= residual + 26'(residual_square) + 26'($signed(cube[27:16])) + 26'(cube_round);
    end
  end

  assign y2_valid = stage[11];

  // Subtract from the next pivot and write it back
  logic signed [32:0] difference;

  assign difference = 33'(read_data) - 33'(u);
  assign next_valid = stage[14] & has_next;

  always_comb begin
    if (!difference[32] && (|difference[31:29])) begin
      next_value = 30'sd536870911;
    end else if (difference[32] && !(&difference[31:29])) begin
      next_value = -30'sd536870912;
    end else begin
      next_value = difference[29:0];
    end
  end

  assign busy = |stage;

  // A loop reads d_j in its start cycle and must write d_j+1 back within 18 cycles of that read,
  // after the lane's square of the sub-diagonal entry has arrived; loop_age counts from the read
  logic [4:0] loop_age;
  logic       q_fresh;
  logic       written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_age <= 5'd31;
      q_fresh <= 1'b0;
      written <= 1'b0;
    end else begin
      if (start) begin
        loop_age <= 5'd1;
      end else if (loop_age != 5'd31) begin
        loop_age <= loop_age + 5'd1;
      end
      if (start) begin
        q_fresh <= 1'b0;
      end else if (q_valid) begin
        q_fresh <= 1'b1;
      end
      if (start) begin
        written <= 1'b0;
      end else if (next_valid) begin
        written <= 1'b1;
      end
    end
  end

  // Check only after the first reset, because every register holds an arbitrary value until then
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  pivot_loop_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !next_valid || loop_age <= 5'd17);

  pivot_loop_written: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(loop_age == 5'd17 && has_next) || written || next_valid);

  pivot_lane_operand: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(stage[10] && has_next) || q_fresh || q_valid);

  pivot_loop_done: cover property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    next_valid && loop_age <= 5'd17);

endmodule
