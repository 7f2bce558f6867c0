// Booth radix-4 partial products reduced to four rows

module irc_cmul_booth (
  input  logic [26:0] multiplicand,
  input  logic [12:0] digit_neg,
  input  logic [12:0] digit_one,
  input  logic [12:0] digit_two,
  output logic [53:0] row0,
  output logic [53:0] row1,
  output logic [53:0] row2,
  output logic [53:0] row3
);

  function automatic logic [107:0] csa(input logic [53:0] a, input logic [53:0] b, input logic [53:0] c);
    logic [53:0] sum;
    logic [53:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [53:0] pp [13];
  logic [53:0] l1 [9];
  logic [53:0] l2 [6];

  // Select the partial products. Each row inverts its sign bit and carries a one above it, and the first row
  // takes its sign twice, which together extend every row's sign. A row's negation bit goes into the free low
  // bits of the next row; the last digit's is added by the caller with the rounding half.
  always_comb begin
    logic [28:0] magnitude;
    logic [28:0] product;
    for (int i = 0; i < 13; i++) begin
      magnitude = '0;
      if (digit_one[i]) begin
        magnitude = {{2{multiplicand[26]}}, multiplicand};
      end else if (digit_two[i]) begin
        magnitude = {multiplicand[26], multiplicand, 1'b0};
      end
      product = magnitude ^ {29{digit_neg[i]}};
      if (i == 0) begin
        pp[i] = {23'd0, ~product[28], product[28], product};
      end else begin
        pp[i] = (54'({1'b1, ~product[28], product[27:0]}) << (2 * i)) | (54'(digit_neg[i - 1]) << (2 * i - 2));
      end
    end
  end

  // Reduce thirteen rows to nine
  always_comb begin
    {l1[1], l1[0]} = csa(pp[0], pp[1], pp[2]);
    {l1[3], l1[2]} = csa(pp[3], pp[4], pp[5]);
    {l1[5], l1[4]} = csa(pp[6], pp[7], pp[8]);
    {l1[7], l1[6]} = csa(pp[9], pp[10], pp[11]);
    l1[8] = pp[12];
  end

  // Reduce nine rows to six
  always_comb begin
    {l2[1], l2[0]} = csa(l1[0], l1[1], l1[2]);
    {l2[3], l2[2]} = csa(l1[3], l1[4], l1[5]);
    {l2[5], l2[4]} = csa(l1[6], l1[7], l1[8]);
  end

  // Reduce six rows to four
  assign {row1, row0} = csa(l2[0], l2[1], l2[2]);
  assign {row3, row2} = csa(l2[3], l2[4], l2[5]);

endmodule
