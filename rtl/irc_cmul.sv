// Complex multiplier on three real multipliers

module irc_cmul (
  input  logic               clk,
  input  logic signed [27:0] a_re,
  input  logic signed [27:0] a_im,
  input  logic signed [27:0] b_re,
  input  logic signed [27:0] b_im,
  input  logic               conj,
  input  logic               neg,
  input  logic [4:0]         half_shift,
  input  logic               flush,
  input  logic [57:0]        flush_re,
  input  logic [57:0]        flush_im,
  output logic [57:0]        re_x,
  output logic [57:0]        re_y,
  output logic [57:0]        im_x,
  output logic [57:0]        im_y
);

  // Booth digits of a signed 28-bit multiplier, optionally negated
  function automatic logic [41:0] booth(input logic [27:0] x, input logic flip);
    logic [13:0] digit_neg;
    logic [13:0] digit_one;
    logic [13:0] digit_two;
    logic low;
    for (int i = 0; i < 14; i++) begin
      low = (i == 0) ? 1'b0 : x[2 * i - 1];
      digit_one[i] = x[2 * i] ^ low;
      digit_two[i] = (x[2 * i + 1] & ~x[2 * i] & ~low) | (~x[2 * i + 1] & x[2 * i] & low);
      digit_neg[i] = ((x[2 * i + 1] & ~(x[2 * i] & low)) ^ flip) & (digit_one[i] | digit_two[i]);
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

  // Pre-add and encode: re = k1 - m3 and im = k1 - m2, with k1 = b_re (a_re + a_im)
  logic signed [28:0] sum_a;
  logic signed [28:0] sum_b;
  logic signed [28:0] diff_b;

  assign sum_a = a_re + a_im;
  assign sum_b = b_re + b_im;
  assign diff_b = b_re - b_im;

  logic [28:0] prod_pre_k1;
  logic [28:0] prod_pre_m2;
  logic [28:0] prod_pre_m3;
  logic [41:0] prod_dig_k1;
  logic [41:0] prod_dig_m2;
  logic [41:0] prod_dig_m3;

  always_ff @(posedge clk) begin
    prod_pre_k1 <= sum_a;
    prod_pre_m2 <= conj ? sum_b : diff_b;
    prod_pre_m3 <= conj ? diff_b : sum_b;
    prod_dig_k1 <= booth(b_re, neg);
    prod_dig_m2 <= booth(a_re, ~neg);
    prod_dig_m3 <= booth(a_im, ~neg);
  end

  // Form and partly reduce the three products
  logic [57:0] k1_rows [4];
  logic [57:0] m2_rows [4];
  logic [57:0] m3_rows [4];

  irc_cmul_booth u_k1 (
    .multiplicand (prod_pre_k1),
    .digit_neg    (prod_dig_k1[13:0]),
    .digit_one    (prod_dig_k1[27:14]),
    .digit_two    (prod_dig_k1[41:28]),
    .row0         (k1_rows[0]),
    .row1         (k1_rows[1]),
    .row2         (k1_rows[2]),
    .row3         (k1_rows[3])
  );

  irc_cmul_booth u_m2 (
    .multiplicand (prod_pre_m2),
    .digit_neg    (prod_dig_m2[13:0]),
    .digit_one    (prod_dig_m2[27:14]),
    .digit_two    (prod_dig_m2[41:28]),
    .row0         (m2_rows[0]),
    .row1         (m2_rows[1]),
    .row2         (m2_rows[2]),
    .row3         (m2_rows[3])
  );

  irc_cmul_booth u_m3 (
    .multiplicand (prod_pre_m3),
    .digit_neg    (prod_dig_m3[13:0]),
    .digit_one    (prod_dig_m3[27:14]),
    .digit_two    (prod_dig_m3[41:28]),
    .row0         (m3_rows[0]),
    .row1         (m3_rows[1]),
    .row2         (m3_rows[2]),
    .row3         (m3_rows[3])
  );

  logic [57:0] prod_k1 [4];
  logic [57:0] prod_m2 [4];
  logic [57:0] prod_m3 [4];
  logic        last_neg_k1;
  logic        last_neg_m2;
  logic        last_neg_m3;

  // Keep the top digits' negation bits, which the rows leave out
  always_ff @(posedge clk) begin
    prod_k1 <= k1_rows;
    prod_m2 <= m2_rows;
    prod_m3 <= m3_rows;
    last_neg_k1 <= prod_dig_k1[13];
    last_neg_m2 <= prod_dig_m2[13];
    last_neg_m3 <= prod_dig_m3[13];
  end

  // Merge the half of the rounding step with the two negation bits of weight 2^26, so nine rows remain
  function automatic logic [57:0] round_row(input logic [57:0] half_row, input logic neg_a, input logic neg_b);
    logic [57:0] row;
    row = half_row;
    row[28:26] = half_row[28:26] + 3'(neg_a) + 3'(neg_b);
    return row;
  endfunction

  // Combine the products and add half of the rounding step
  logic [57:0] half;
  logic [57:0] re_rows [9];
  logic [57:0] im_rows [9];
  logic [57:0] re_l1 [6];
  logic [57:0] im_l1 [6];
  logic [57:0] re_l2 [4];
  logic [57:0] im_l2 [4];
  logic [57:0] re_l3 [3];
  logic [57:0] im_l3 [3];
  logic [57:0] re_sum;
  logic [57:0] re_carry;
  logic [57:0] im_sum;
  logic [57:0] im_carry;

  assign half = (half_shift == 5'd0) ? 58'd0 : (58'd1 << (half_shift - 5'd1));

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

  logic [57:0] prod_re_x;
  logic [57:0] prod_re_y;
  logic [57:0] prod_im_x;
  logic [57:0] prod_im_y;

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
