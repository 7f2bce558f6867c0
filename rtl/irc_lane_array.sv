// Lane array with one clock gate a lane

module irc_lane_array #(
  parameter int LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_se,
  input  logic [LANES-1:0]        ext_valid,
  input  logic [LANES*30-1:0]     ext_a_re,
  input  logic [LANES*30-1:0]     ext_a_im,
  input  logic [LANES*30-1:0]     ext_b_re,
  input  logic [LANES*30-1:0]     ext_b_im,
  input  logic [LANES-1:0]        ext_first,
  input  logic [LANES-1:0]        ext_last,
  input  logic [LANES-1:0]        ext_acc,
  input  logic [4:0]              ext_shift,
  input  logic [LANES*8-1:0]      ext_tag,
  input  logic [LANES-1:0]        sol_valid,
  input  logic [LANES-1:0][1:0]   sol_a_sel,
  input  logic [LANES-1:0][59:0]  sol_a,
  input  logic [LANES-1:0][59:0]  sol_b,
  input  logic [LANES-1:0]        sol_conj,
  input  logic [LANES-1:0]        sol_neg,
  input  logic [LANES-1:0]        sol_first,
  input  logic [LANES-1:0]        sol_last,
  input  logic [LANES-1:0]        sol_acc,
  input  logic [LANES-1:0]        sol_bias,
  input  logic [LANES-1:0]        sol_flush,
  input  logic [LANES-1:0][4:0]   sol_shift,
  input  logic [LANES-1:0][7:0]   sol_tag,
  input  logic [LANES-1:0][1:0]   bias_load,
  input  logic [LANES-1:0][79:0]  bias_value,
  input  logic [LANES-1:0][4:0]   bias_shift,
  output logic [LANES-1:0]        res_valid,
  output logic [LANES-1:0]        res_ext,
  output logic [LANES-1:0][61:0]  res_re,
  output logic [LANES-1:0][61:0]  res_im,
  output logic [LANES-1:0][7:0]   res_tag,
  output logic [LANES-1:0][59:0]  res_sat
);

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic lane_clk;
    logic busy;

    // Keep the gate open in reset so the lane's control registers see it
    irc_clock_gate u_gate (
      .clk         (clk),
      .enable      (ext_valid[n] | sol_valid[n] | (|bias_load[n]) | busy | ~rst_n),
      .test_enable (test_se),
      .gated_clk   (lane_clk)
    );

    irc_lane u_lane (
      .clk        (lane_clk),
      .rst_n      (rst_n),
      .ext_valid  (ext_valid[n]),
      .ext_a_re   (ext_a_re[30 * n +: 30]),
      .ext_a_im   (ext_a_im[30 * n +: 30]),
      .ext_b_re   (ext_b_re[30 * n +: 30]),
      .ext_b_im   (ext_b_im[30 * n +: 30]),
      .ext_first  (ext_first[n]),
      .ext_last   (ext_last[n]),
      .ext_acc    (ext_acc[n]),
      .ext_shift  (ext_shift),
      .ext_tag    (ext_tag[8 * n +: 8]),
      .sol_valid  (sol_valid[n]),
      .sol_a_sel  (sol_a_sel[n]),
      .sol_a_re   (sol_a[n][29:0]),
      .sol_a_im   (sol_a[n][59:30]),
      .sol_b_re   (sol_b[n][29:0]),
      .sol_b_im   (sol_b[n][59:30]),
      .sol_conj   (sol_conj[n]),
      .sol_neg    (sol_neg[n]),
      .sol_first  (sol_first[n]),
      .sol_last   (sol_last[n]),
      .sol_acc    (sol_acc[n]),
      .sol_bias   (sol_bias[n]),
      .sol_flush  (sol_flush[n]),
      .sol_shift  (sol_shift[n]),
      .sol_tag    (sol_tag[n]),
      .bias_load  (bias_load[n]),
      .bias_re    (bias_value[n][39:0]),
      .bias_im    (bias_value[n][79:40]),
      .bias_shift (bias_shift[n]),
      .res_valid  (res_valid[n]),
      .res_ext    (res_ext[n]),
      .res_re     (res_re[n]),
      .res_im     (res_im[n]),
      .res_tag    (res_tag[n]),
      .res_sat_re (res_sat[n][29:0]),
      .res_sat_im (res_sat[n][59:30]),
      .busy       (busy)
    );
  end

endmodule
