// Complex multiply-accumulate lane

module irc_lane (
  input  logic               clk,
  input  logic               rst_n,
  // external operation
  input  logic               ext_valid,
  input  logic signed [29:0] ext_a_re,
  input  logic signed [29:0] ext_a_im,
  input  logic signed [29:0] ext_b_re,
  input  logic signed [29:0] ext_b_im,
  input  logic               ext_first,
  input  logic               ext_last,
  input  logic               ext_acc,
  input  logic [4:0]         ext_shift,
  input  logic [7:0]         ext_tag,
  // solve operation
  input  logic               sol_valid,
  input  logic [1:0]         sol_a_sel,
  input  logic signed [29:0] sol_a_re,
  input  logic signed [29:0] sol_a_im,
  input  logic signed [29:0] sol_b_re,
  input  logic signed [29:0] sol_b_im,
  input  logic               sol_conj,
  input  logic               sol_neg,
  input  logic               sol_first,
  input  logic               sol_last,
  input  logic               sol_acc,
  input  logic               sol_bias,
  input  logic               sol_flush,
  input  logic [4:0]         sol_shift,
  input  logic [7:0]         sol_tag,
  input  logic [1:0]         bias_load,
  input  logic signed [39:0] bias_re,
  input  logic signed [39:0] bias_im,
  input  logic [4:0]         bias_shift,
  // result
  output logic               res_valid,
  output logic               res_ext,
  output logic signed [61:0] res_re,
  output logic signed [61:0] res_im,
  output logic [7:0]         res_tag,
  output logic signed [29:0] res_sat_re,
  output logic signed [29:0] res_sat_im,
  output logic               busy
);

  localparam logic [1:0] SelForward = 2'd1;
  localparam logic [1:0] SelHeld = 2'd2;

  function automatic logic signed [29:0] sat30(input logic signed [61:0] x);
    if (x > 62'sd536870911) begin
      return 30'sd536870911;
    end else if (x < -62'sd536870912) begin
      return -30'sd536870912;
    end
    return x[29:0];
  endfunction

  typedef struct packed {
    logic       ext;
    logic       conj;
    logic       neg;
    logic       first;
    logic       last;
    logic       acc;
    logic       bias;
    logic       flush;
    logic [4:0] shift;
    logic [7:0] tag;
  } control_t;

  typedef struct packed {
    logic       ext;
    logic       first;
    logic       last;
    logic       acc;
    logic       bias;
    logic       flush;
    logic [4:0] shift;
    logic [7:0] tag;
  } stage_t;

  logic signed [29:0] forward_re;
  logic signed [29:0] forward_im;
  logic signed [29:0] held_re;
  logic signed [29:0] held_im;

  assign forward_re = sat30(res_re);
  assign forward_im = sat30(res_im);
  assign res_sat_re = forward_re;
  assign res_sat_im = forward_im;

  // Select the operands
  logic signed [29:0] op_a_re;
  logic signed [29:0] op_a_im;
  logic signed [29:0] op_b_re;
  logic signed [29:0] op_b_im;
  logic               op_valid;
  control_t           op_ctl;
  control_t           next_ctl;

  always_comb begin
    next_ctl.ext = ext_valid;
    next_ctl.conj = ext_valid | sol_conj;
    next_ctl.neg = ~ext_valid & sol_neg;
    next_ctl.first = ext_valid ? ext_first : sol_first;
    next_ctl.last = ext_valid ? ext_last : sol_last;
    next_ctl.acc = ext_valid ? ext_acc : sol_acc;
    next_ctl.bias = ~ext_valid & sol_bias;
    next_ctl.flush = ~ext_valid & sol_flush;
    next_ctl.shift = ext_valid ? ext_shift : sol_shift;
    next_ctl.tag = ext_valid ? ext_tag : sol_tag;
  end

  always_ff @(posedge clk) begin
    if (ext_valid) begin
      op_a_re <= ext_a_re;
      op_a_im <= ext_a_im;
      op_b_re <= ext_b_re;
      op_b_im <= ext_b_im;
    end else begin
      case (sol_a_sel)
        SelForward: begin
          op_a_re <= forward_re;
          op_a_im <= forward_im;
        end
        SelHeld: begin
          op_a_re <= held_re;
          op_a_im <= held_im;
        end
        default: begin
          op_a_re <= sol_a_re;
          op_a_im <= sol_a_im;
        end
      endcase
      op_b_re <= sol_b_re;
      op_b_im <= sol_b_im;
    end
    op_ctl <= next_ctl;
  end

  // Accumulators
  logic signed [61:0] acc0_re;
  logic signed [61:0] acc0_im;
  logic signed [61:0] acc1_re;
  logic signed [61:0] acc1_im;
  logic [61:0]        flush_re;
  logic [61:0]        flush_im;

  // Multiply
  logic [61:0] re_x;
  logic [61:0] re_y;
  logic [61:0] im_x;
  logic [61:0] im_y;
  stage_t      ctl_1;
  stage_t      ctl_2;
  stage_t      ctl_3;
  logic        valid_1;
  logic        valid_2;
  logic        valid_3;

  irc_cmul u_cmul (
    .clk        (clk),
    .a_re       (op_a_re),
    .a_im       (op_a_im),
    .b_re       (op_b_re),
    .b_im       (op_b_im),
    .conj       (op_ctl.conj),
    .neg        (op_ctl.neg),
    .half_shift (ctl_2.shift),
    .flush      (ctl_2.flush),
    .flush_re   (flush_re),
    .flush_im   (flush_im),
    .re_x       (re_x),
    .re_y       (re_y),
    .im_x       (im_x),
    .im_y       (im_y)
  );

  always_ff @(posedge clk) begin
    ctl_1.ext <= op_ctl.ext;
    ctl_1.first <= op_ctl.first;
    ctl_1.last <= op_ctl.last;
    ctl_1.acc <= op_ctl.acc;
    ctl_1.bias <= op_ctl.bias;
    ctl_1.flush <= op_ctl.flush;
    ctl_1.shift <= op_ctl.shift;
    ctl_1.tag <= op_ctl.tag;
    ctl_2 <= ctl_1;
    ctl_3 <= ctl_2;
  end

  // Add the rows, or an accumulator and half of the rounding step, and shift by whole nibbles
  logic [61:0]        value_re;
  logic [61:0]        value_im;
  logic [4:0]         coarse_shift;

  // The rounding pass reads its accumulator a stage early, so no write to it may be two stages ahead
  assign flush_re = ctl_2.acc ? acc1_re : acc0_re;
  assign flush_im = ctl_2.acc ? acc1_im : acc0_im;

  assign value_re = re_x + re_y;
  assign value_im = im_x + im_y;
  assign coarse_shift = {ctl_3.shift[4:2], 2'd0};

  logic signed [61:0] term_re;
  logic signed [61:0] term_im;
  logic               term_low_re;
  logic               term_low_im;
  logic               valid_4;
  logic               ext_4;
  logic               last_4;
  logic               acc_4;
  logic [4:0]         shift_4;
  logic [7:0]         tag_4;

  // A tie leaves the bits below the shift all zero after the half was added
  function automatic logic low_zero(input logic [27:0] value, input logic [2:0] nibbles);
    logic [27:0] mask;
    mask = 28'((32'd1 << {nibbles, 2'd0}) - 32'd1);
    return (value & mask) == 28'd0;
  endfunction

  always_ff @(posedge clk) begin
    term_re <= $signed(value_re) >>> coarse_shift;
    term_im <= $signed(value_im) >>> coarse_shift;
    term_low_re <= low_zero(value_re[27:0], ctl_3.shift[4:2]);
    term_low_im <= low_zero(value_im[27:0], ctl_3.shift[4:2]);
    ext_4 <= ctl_3.ext;
    last_4 <= ctl_3.last;
    acc_4 <= ctl_3.acc;
    shift_4 <= ctl_3.shift;
    tag_4 <= ctl_3.tag;
  end

  // Finish the shift, round ties to even and accumulate
  function automatic logic signed [61:0] finish(input logic signed [61:0] value, input logic low, input logic [4:0] shift);
    logic signed [61:0] shifted;
    logic [2:0]         mask;
    logic               tie;
    shifted = value >>> shift[1:0];
    mask = 3'((4'd1 << shift[1:0]) - 4'd1);
    tie = (shift != 5'd0) & low & ((value[2:0] & mask) == 3'd0);
    shifted[0] = shifted[0] & ~tie;
    return shifted;
  endfunction

  logic signed [61:0] rounded_re;
  logic signed [61:0] rounded_im;
  logic signed [39:0] bias0_re;
  logic signed [39:0] bias0_im;
  logic signed [39:0] bias1_re;
  logic signed [39:0] bias1_im;
  logic [4:0]         bias0_shift;
  logic [4:0]         bias1_shift;
  logic signed [39:0] held_bias_re;
  logic signed [39:0] held_bias_im;
  logic [4:0]         held_bias_shift;
  logic signed [61:0] base_re;
  logic signed [61:0] base_im;
  logic signed [61:0] sum_re;
  logic signed [61:0] sum_im;
  logic               forward_sum;

  // A bias taken from its register is rounded to nearest even by the shift loaded with it (the back substitution's
  // Z at the row's scale); a bias taken in the cycle of its load has shift zero, which the check below holds
  function automatic logic signed [39:0] round_bias(input logic signed [39:0] x, input logic [4:0] s);
    logic signed [39:0] q;
    logic [39:0]        r;
    logic [39:0]        half;
    q = x >>> s;
    r = x & 40'((41'd1 << s) - 41'd1);
    half = 40'((41'd1 << s) >> 1);
    if (s != 5'd0 && (r > half || (r == half && q[0]))) begin
      q = q + 40'sd1;
    end
    return q;
  endfunction

  assign held_bias_re = ctl_3.acc ? bias1_re : bias0_re;
  assign held_bias_im = ctl_3.acc ? bias1_im : bias0_im;
  assign held_bias_shift = ctl_3.acc ? bias1_shift : bias0_shift;

  assign rounded_re = finish(term_re, term_low_re, shift_4);
  assign rounded_im = finish(term_im, term_low_im, shift_4);
  assign sum_re = base_re + rounded_re;
  assign sum_im = base_im + rounded_im;

  // Pick the base one stage ahead, so the accumulator select spreads over the lane during a whole cycle.
  // The sum of the stage ahead and a bias loaded in this cycle are taken from their sources.
  assign forward_sum = valid_4 & ~last_4 & (acc_4 == ctl_3.acc);

  always_ff @(posedge clk) begin
    if (!ctl_3.first) begin
      if (forward_sum) begin
        base_re <= sum_re;
        base_im <= sum_im;
      end else begin
        base_re <= ctl_3.acc ? acc1_re : acc0_re;
        base_im <= ctl_3.acc ? acc1_im : acc0_im;
      end
    end else if (ctl_3.bias) begin
      if (bias_load[ctl_3.acc]) begin
        base_re <= 62'(bias_re);
        base_im <= 62'(bias_im);
      end else begin
        base_re <= 62'(round_bias(held_bias_re, held_bias_shift));
        base_im <= 62'(round_bias(held_bias_im, held_bias_shift));
      end
    end else begin
      base_re <= '0;
      base_im <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_4 && !last_4 && !acc_4) begin
      acc0_re <= sum_re;
      acc0_im <= sum_im;
    end
    if (valid_4 && !last_4 && acc_4) begin
      acc1_re <= sum_re;
      acc1_im <= sum_im;
    end
    if (valid_4 && last_4) begin
      res_re <= sum_re;
      res_im <= sum_im;
      res_tag <= tag_4;
      res_ext <= ext_4;
    end
    if (res_valid) begin
      held_re <= forward_re;
      held_im <= forward_im;
    end
  end

  // Load the bias registers
  always_ff @(posedge clk) begin
    if (bias_load[0]) begin
      bias0_re <= bias_re;
      bias0_im <= bias_im;
      bias0_shift <= bias_shift;
    end
    if (bias_load[1]) begin
      bias1_re <= bias_re;
      bias1_im <= bias_im;
      bias1_shift <= bias_shift;
    end
  end

  // Track the operations in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      op_valid <= ext_valid | sol_valid;
      valid_1 <= op_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      res_valid <= valid_4 & last_4;
    end
  end

  assign busy = op_valid | valid_1 | valid_2 | valid_3 | valid_4 | res_valid;

  // Check only after the first reset, because every register holds an arbitrary value until then
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  bias_direct_unrounded: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(valid_3 && ctl_3.first && ctl_3.bias && bias_load[ctl_3.acc] && bias_shift != 5'd0));

  flush_read_early: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(valid_2 && ctl_2.flush && valid_4 && !last_4 && acc_4 == ctl_2.acc));

endmodule
