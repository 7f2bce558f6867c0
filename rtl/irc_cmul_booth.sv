// Booth radix-4 partial products reduced to four rows

module irc_cmul_booth (
  input  logic [30:0] multiplicand,
  input  logic [14:0] digit_neg,
  input  logic [14:0] digit_one,
  input  logic [14:0] digit_two,
  output logic [61:0] row0,
  output logic [61:0] row1,
  output logic [61:0] row2,
  output logic [61:0] row3
);

  function automatic logic [123:0] csa(input logic [61:0] a, input logic [61:0] b, input logic [61:0] c);
    logic [61:0] sum;
    logic [61:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [61:0] pp [15];
  logic [61:0] l1 [10];
  logic [61:0] l2 [7];
  logic [61:0] l3 [5];

  // Select the partial products. Each row inverts its sign bit and carries a one above it, and the first row
  // takes its sign twice, which together extend every row's sign. A row's negation bit goes into the free low
  // bits of the next row; the last digit's is added by the caller with the rounding half.
  always_comb begin
    logic [32:0] magnitude;
    logic [32:0] product;
    for (int i = 0; i < 15; i++) begin
      magnitude = '0;
      if (digit_one[i]) begin
        magnitude = {{2{multiplicand[30]}}, multiplicand};
      end else if (digit_two[i]) begin
        magnitude = {multiplicand[30], multiplicand, 1'b0};
      end
      product = magnitude ^ {33{digit_neg[i]}};
      if (i == 0) begin
        pp[i] = {27'd0, ~product[32], product[32], product};
      end else begin
        pp[i] = (62'({1'b1, ~product[32], product[31:0]}) << (2 * i)) | (62'(digit_neg[i - 1]) << (2 * i - 2));
      end
    end
  end

  // Reduce fifteen rows to ten
  always_comb begin
    {l1[1], l1[0]} = csa(pp[0], pp[1], pp[2]);
    {l1[3], l1[2]} = csa(pp[3], pp[4], pp[5]);
    {l1[5], l1[4]} = csa(pp[6], pp[7], pp[8]);
    {l1[7], l1[6]} = csa(pp[9], pp[10], pp[11]);
    {l1[9], l1[8]} = csa(pp[12], pp[13], pp[14]);
  end

  // Reduce ten rows to seven
  always_comb begin
    {l2[1], l2[0]} = csa(l1[0], l1[1], l1[2]);
    {l2[3], l2[2]} = csa(l1[3], l1[4], l1[5]);
    {l2[5], l2[4]} = csa(l1[6], l1[7], l1[8]);
    l2[6] = l1[9];
  end

  // Reduce seven rows to five
  always_comb begin
    {l3[1], l3[0]} = csa(l2[0], l2[1], l2[2]);
    {l3[3], l3[2]} = csa(l2[3], l2[4], l2[5]);
    l3[4] = l2[6];
  end

  // Reduce five rows to four
  assign {row1, row0} = csa(l3[0], l3[1], l3[2]);
  assign row2 = l3[3];
  assign row3 = l3[4];

endmodule
