// Pivot unit: reciprocal of the pivot and the next pivot's update

module irc_pivot (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [2:0]         start_index,
  input  logic               start_next,
  output logic [2:0]         read_index,
  input  logic signed [27:0] read_data,
  input  logic               q_valid,
  input  logic [26:0]        q_value,
  output logic               shift_valid,
  output logic [4:0]         shift,
  output logic               clamp,
  output logic               y2_valid,
  output logic [22:0]        y2,
  output logic [2:0]         index,
  output logic               next_valid,
  output logic signed [27:0] next_value,
  output logic               busy
);

  // Booth digits of a signed 24-bit multiplier
  function automatic logic [35:0] booth(input logic [23:0] x);
    logic [11:0] digit_neg;
    logic [11:0] digit_one;
    logic [11:0] digit_two;
    logic low;
    for (int i = 0; i < 12; i++) begin
      low = (i == 0) ? 1'b0 : x[2 * i - 1];
      digit_one[i] = x[2 * i] ^ low;
      digit_two[i] = (x[2 * i + 1] & ~x[2 * i] & ~low) | (~x[2 * i + 1] & x[2 * i] & low);
      digit_neg[i] = x[2 * i + 1] & ~(x[2 * i] & low) & (digit_one[i] | digit_two[i]);
    end
    return {digit_two, digit_one, digit_neg};
  endfunction

  function automatic logic [115:0] csa(input logic [57:0] a, input logic [57:0] b, input logic [57:0] c);
    logic [57:0] sum;
    logic [57:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Reduce four product rows and two addends to two rows
  function automatic logic [115:0] reduce(input logic [57:0] rows [4], input logic [57:0] add0, input logic [57:0] add1);
    logic [57:0] s0;
    logic [57:0] c0;
    logic [57:0] s1;
    logic [57:0] c1;
    logic [57:0] s2;
    logic [57:0] c2;
    {c0, s0} = csa(rows[0], rows[1], rows[2]);
    {c1, s1} = csa(rows[3], add0, add1);
    {c2, s2} = csa(s0, c0, s1);
    return csa(s2, c2, c1);
  endfunction

  // Round half up after a half was added, then to even on a tie
  function automatic logic [57:0] round_even(input logic [57:0] value, input int shift_bits);
    logic [57:0] rounded;
    logic [57:0] mask;
    rounded = value >> shift_bits;
    mask = (58'd1 << shift_bits) - 58'd1;
    if ((value & mask) == 58'd0) begin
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

  // Clamp and normalize to an even shift. The shift output is z + 4 (0 to 26), because a pivot of 2^26 or more
  // takes z = -4 and loses its four low bits.
  logic [26:0] pivot;
  logic [4:0]  leading;
  logic [4:0]  even_shift;
  logic [23:0] normal;

  always_comb begin
    pivot = (read_data < 28'sd1) ? 27'd1 : read_data[26:0];
    leading = 5'd26;
    for (int i = 0; i < 27; i++) begin
      if (pivot[i]) begin
        leading = 5'(26 - i);
      end
    end
    even_shift = leading + {4'd0, leading[0]};
    normal = 24'(({1'b0, pivot} << even_shift) >> 4);
  end

  logic [23:0] n_1;

  always_ff @(posedge clk) begin
    n_1 <= normal;
    shift <= (stage[0]) ? even_shift : shift;
    clamp <= stage[0] & (read_data < 28'sd1);
  end

  assign shift_valid = stage[1];

  // Read the squared seed
  logic [7:0]  seed_index;
  logic [15:0] square;

  assign seed_index = n_1[23] ? {1'b1, n_1[22:16]} : {1'b0, n_1[21:15]};

  irc_rsqrt_seed u_seed (
    .index  (seed_index),
    .square (square)
  );

  logic signed [24:0] n_negated;
  logic [15:0]        s0;

  // Register -n, so that E = 2^38 + (-n) S0 takes its Booth digits straight from the S0 register. A negation of
  // S0 there would lie on the pivot unit's longest path.
  always_ff @(posedge clk) begin
    n_negated <= -25'(n_1);
    if (stage[1]) begin
      s0 <= square;
    end
  end

  // One multiplier serves the three products of a loop: E = 2^38 - n S0 from cycle 3, Y2 from cycle 9 and
  // u = rne(q Y2, 21) from cycle 12
  logic [26:0]        q;
  logic signed [19:0] series;
  logic [28:0]        multiplicand;
  logic [23:0]        multiplier;
  logic [35:0]        digits;
  logic [57:0]        rows [4];

  always_comb begin
    if (stage[8]) begin
      multiplicand = {13'd0, s0};
      multiplier = {{4{series[19]}}, series};
    end else if (stage[11]) begin
      multiplicand = {2'd0, q};
      multiplier = {1'b0, y2};
    end else begin
      multiplicand = {{4{n_negated[24]}}, n_negated};
      multiplier = {8'd0, s0};
    end
  end

  assign digits = booth(multiplier);

  // Every multiplier fits in 24 bits, so the top two digits of the product rows are zero and leave no negation bit
  irc_cmul_booth u_product (
    .multiplicand (multiplicand),
    .digit_neg    ({2'b0, digits[11:0]}),
    .digit_one    ({2'b0, digits[23:12]}),
    .digit_two    ({2'b0, digits[35:24]}),
    .row0         (rows[0]),
    .row1         (rows[1]),
    .row2         (rows[2]),
    .row3         (rows[3])
  );

  // Add the rounding half, and 2^38 for E or S0 2^26 for Y2
  logic [57:0] rows_a [4];
  logic [57:0] addend_a;
  logic [57:0] half_a;
  logic [57:0] sum_b;
  logic [57:0] carry_b;

  always_ff @(posedge clk) begin
    rows_a <= rows;
    if (stage[8]) begin
      addend_a <= {16'd0, s0, 26'd0};
      half_a <= 58'd1 << 18;
    end else if (stage[11]) begin
      addend_a <= '0;
      half_a <= 58'd1 << 20;
    end else begin
      addend_a <= 58'd1 << 38;
      half_a <= 58'd1 << 11;
    end
    {carry_b, sum_b} <= reduce(rows_a, addend_a, half_a);
  end

  // Round each product at its own point
  logic [57:0] product;
  logic [19:0] residual_full;
  logic [57:0] y2_full;
  logic [28:0] u_full;
  logic [28:0] u;

  assign product = sum_b + carry_b;
  assign residual_full = 20'(round_even(product, 12));
  assign y2_full = round_even(product, 19);
  assign u_full = 29'(round_even(product, 21));

  // E lies within 2^30 of zero for every pivot, so Ek = rne(E, 12) fits in 20 bits
  logic signed [19:0] residual;

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      residual <= residual_full;
    end
    if (stage[10]) begin
      y2 <= (y2_full > 58'd8388607) ? 23'd8388607 : y2_full[22:0];
    end
    if (stage[13]) begin
      u <= u_full;
    end
    if (q_valid) begin
      q <= q_value;
    end
  end

  // Square the top bits of Ek and add the square to Ek, one step a cycle. The magnitude is rounded instead of
  // the signed value, which gives the same square because rne(-x, s) = -rne(x, s).
  logic [19:0] residual_magnitude;
  logic [10:0] residual_top;
  logic [21:0] residual_product;
  logic [10:0] residual_square;

  assign residual_magnitude = residual[19] ? 20'(-residual) : residual;
  assign residual_product = residual_top * residual_top;

  always_ff @(posedge clk) begin
    if (stage[5]) begin
      residual_top <= 11'(round_even({38'd0, residual_magnitude} + (58'd1 << 7), 8));
    end
    if (stage[6]) begin
      residual_square <= 11'(round_even({36'd0, residual_product} + (58'd1 << 9), 10));
    end
    if (stage[7]) begin
      series <= residual + 20'(residual_square);
    end
  end

  assign y2_valid = stage[11];

  // Subtract from the next pivot and write it back
  logic signed [30:0] difference;

  assign difference = 31'(read_data) - 31'(u);
  assign next_valid = stage[14] & has_next;

  always_comb begin
    if (difference > 31'sd134217727) begin
      next_value = 28'sd134217727;
    end else if (difference < -31'sd134217728) begin
      next_value = -28'sd134217728;
    end else begin
      next_value = difference[27:0];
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
