// Complex multiplier on three real multipliers

module irc_cmul (
  input  logic               clk,
  input  logic signed [29:0] a_re,
  input  logic signed [29:0] a_im,
  input  logic signed [29:0] b_re,
  input  logic signed [29:0] b_im,
  input  logic               conj,
  input  logic               neg,
  input  logic [4:0]         half_shift,
  input  logic               flush,
  input  logic [61:0]        flush_re,
  input  logic [61:0]        flush_im,
  output logic [61:0]        re_x,
  output logic [61:0]        re_y,
  output logic [61:0]        im_x,
  output logic [61:0]        im_y
);

  // Booth digits of a signed 30-bit multiplier, optionally negated
  function automatic logic [44:0] booth(input logic [29:0] x, input logic flip);
    logic [14:0] digit_neg;
    logic [14:0] digit_one;
    logic [14:0] digit_two;
    logic low;
    for (int i = 0; i < 15; i++) begin
      low = (i == 0) ? 1'b0 : x[2 * i - 1];
      digit_one[i] = x[2 * i] ^ low;
      digit_two[i] = (x[2 * i + 1] & ~x[2 * i] & ~low) | (~x[2 * i + 1] & x[2 * i] & low);
      digit_neg[i] = ((x[2 * i + 1] & ~(x[2 * i] & low)) ^ flip) & (digit_one[i] | digit_two[i]);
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

  // Pre-add and encode: re = k1 - m3 and im = k1 - m2, with k1 = b_re (a_re + a_im)
  logic signed [30:0] sum_a;
  logic signed [30:0] sum_b;
  logic signed [30:0] diff_b;

  assign sum_a = a_re + a_im;
  assign sum_b = b_re + b_im;
  assign diff_b = b_re - b_im;

  logic [30:0] prod_pre_k1;
  logic [30:0] prod_pre_m2;
  logic [30:0] prod_pre_m3;
  logic [44:0] prod_dig_k1;
  logic [44:0] prod_dig_m2;
  logic [44:0] prod_dig_m3;

  always_ff @(posedge clk) begin
    prod_pre_k1 <= sum_a;
    prod_pre_m2 <= conj ? sum_b : diff_b;
    prod_pre_m3 <= conj ? diff_b : sum_b;
    prod_dig_k1 <= booth(b_re, neg);
    prod_dig_m2 <= booth(a_re, ~neg);
    prod_dig_m3 <= booth(a_im, ~neg);
  end

  // Form and partly reduce the three products
  logic [61:0] k1_rows [4];
  logic [61:0] m2_rows [4];
  logic [61:0] m3_rows [4];

  irc_cmul_booth u_k1 (
    .multiplicand (prod_pre_k1),
    .digit_neg    (prod_dig_k1[14:0]),
    .digit_one    (prod_dig_k1[29:15]),
    .digit_two    (prod_dig_k1[44:30]),
    .row0         (k1_rows[0]),
    .row1         (k1_rows[1]),
    .row2         (k1_rows[2]),
    .row3         (k1_rows[3])
  );

  irc_cmul_booth u_m2 (
    .multiplicand (prod_pre_m2),
    .digit_neg    (prod_dig_m2[14:0]),
    .digit_one    (prod_dig_m2[29:15]),
    .digit_two    (prod_dig_m2[44:30]),
    .row0         (m2_rows[0]),
    .row1         (m2_rows[1]),
    .row2         (m2_rows[2]),
    .row3         (m2_rows[3])
  );

  irc_cmul_booth u_m3 (
    .multiplicand (prod_pre_m3),
    .digit_neg    (prod_dig_m3[14:0]),
    .digit_one    (prod_dig_m3[29:15]),
    .digit_two    (prod_dig_m3[44:30]),
    .row0         (m3_rows[0]),
    .row1         (m3_rows[1]),
    .row2         (m3_rows[2]),
    .row3         (m3_rows[3])
  );

  logic [61:0] prod_k1 [4];
  logic [61:0] prod_m2 [4];
  logic [61:0] prod_m3 [4];
  logic        last_neg_k1;
  logic        last_neg_m2;
  logic        last_neg_m3;

  // Keep the top digits' negation bits, which the rows leave out
  always_ff @(posedge clk) begin
    prod_k1 <= k1_rows;
    prod_m2 <= m2_rows;
    prod_m3 <= m3_rows;
    last_neg_k1 <= prod_dig_k1[14];
    last_neg_m2 <= prod_dig_m2[14];
    last_neg_m3 <= prod_dig_m3[14];
  end

  // Merge the half of the rounding step with the two negation bits of weight 2^28, so nine rows remain
  function automatic logic [61:0] round_row(input logic [61:0] half_row, input logic neg_a, input logic neg_b);
    logic [61:0] row;
    row = half_row;
    row[30:28] = half_row[30:28] + 3'(neg_a) + 3'(neg_b);
    return row;
  endfunction

  // Combine the products and add half of the rounding step
  logic [61:0] half;
  logic [61:0] re_rows [9];
  logic [61:0] im_rows [9];
  logic [61:0] re_l1 [6];
  logic [61:0] im_l1 [6];
  logic [61:0] re_l2 [4];
  logic [61:0] im_l2 [4];
  logic [61:0] re_l3 [3];
  logic [61:0] im_l3 [3];
  logic [61:0] re_sum;
  logic [61:0] re_carry;
  logic [61:0] im_sum;
  logic [61:0] im_carry;

  assign half = (half_shift == 5'd0) ? 62'd0 : (62'd1 << (half_shift - 5'd1));

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      re_rows[i] = prod_k1[i];
      re_rows[4 + i] = prod_m3[i];
      im_rows[i] = prod_k1[i];
      im_rows[4 + i] = prod_m2[i];
    end
    re_rows[8] = round_row(half, last_neg_k1, last_neg_m3);
    im_rows[8] = round_row(half, last_neg_k1, last_neg_m2);
    {re_l1[1], re_l1[0]} = csa(re_rows[0], re_rows[1], re_rows[2]);
    {re_l1[3], re_l1[2]} = csa(re_rows[3], re_rows[4], re_rows[5]);
    {re_l1[5], re_l1[4]} = csa(re_rows[6], re_rows[7], re_rows[8]);
    {im_l1[1], im_l1[0]} = csa(im_rows[0], im_rows[1], im_rows[2]);
    {im_l1[3], im_l1[2]} = csa(im_rows[3], im_rows[4], im_rows[5]);
    {im_l1[5], im_l1[4]} = csa(im_rows[6], im_rows[7], im_rows[8]);
    {re_l2[1], re_l2[0]} = csa(re_l1[0], re_l1[1], re_l1[2]);
    {re_l2[3], re_l2[2]} = csa(re_l1[3], re_l1[4], re_l1[5]);
    {im_l2[1], im_l2[0]} = csa(im_l1[0], im_l1[1], im_l1[2]);
    {im_l2[3], im_l2[2]} = csa(im_l1[3], im_l1[4], im_l1[5]);
    {re_l3[1], re_l3[0]} = csa(re_l2[0], re_l2[1], re_l2[2]);
    re_l3[2] = re_l2[3];
    {im_l3[1], im_l3[0]} = csa(im_l2[0], im_l2[1], im_l2[2]);
    im_l3[2] = im_l2[3];
    {re_carry, re_sum} = csa(re_l3[0], re_l3[1], re_l3[2]);
    {im_carry, im_sum} = csa(im_l3[0], im_l3[1], im_l3[2]);
  end

  logic [61:0] prod_re_x;
  logic [61:0] prod_re_y;
  logic [61:0] prod_im_x;
  logic [61:0] prod_im_y;

  // A rounding pass takes an accumulator and the half in place of the product rows
  always_ff @(posedge clk) begin
    if (flush) begin
      prod_re_x <= flush_re;
      prod_re_y <= half;
      prod_im_x <= flush_im;
      prod_im_y <= half;
    end else begin
      prod_re_x <= re_sum;
      prod_re_y <= re_carry;
      prod_im_x <= im_sum;
      prod_im_y <= im_carry;
    end
  end

  assign re_x = prod_re_x;
  assign re_y = prod_re_y;
  assign im_x = prod_im_x;
  assign im_y = prod_im_y;

endmodule
