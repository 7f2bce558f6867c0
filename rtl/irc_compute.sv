// Lane array and solve engine

module irc_compute #(
  parameter int LANES = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_se,
  // external MAC port, guard and data phases
  input  logic [LANES-1:0]     ext_valid,
  input  logic [LANES*30-1:0]  ext_a_re,
  input  logic [LANES*30-1:0]  ext_a_im,
  input  logic [LANES*30-1:0]  ext_b_re,
  input  logic [LANES*30-1:0]  ext_b_im,
  input  logic [LANES-1:0]     ext_first,
  input  logic [LANES-1:0]     ext_last,
  input  logic [LANES-1:0]     ext_acc,
  input  logic [4:0]           ext_shift,
  input  logic [LANES*8-1:0]   ext_tag,
  output logic [LANES-1:0]     ext_res_valid,
  output logic [LANES*62-1:0]  ext_res_re,
  output logic [LANES*62-1:0]  ext_res_im,
  output logic [LANES*8-1:0]   ext_res_tag,
  // solve control
  input  logic                 solve_start,
  input  logic [7:0]           cfg_num_rb,
  input  logic [23:0]          cfg_diag_load,
  input  logic [4:0]           cfg_out_shift,
  input  logic [9:0]           est_count,
  output logic                 solve_busy,
  output logic                 solve_done,
  output logic                 pivot_clamp,
  // weight store port
  output logic                 ws_ce,
  output logic                 ws_we,
  output logic [9:0]           ws_addr,
  output logic [255:0]         ws_wdata,
  input  logic [255:0]         ws_rdata,
  // covariance read port
  output logic                 cov_re,
  output logic [7:0]           cov_addr,
  input  logic [127:0]         cov_rdata
);

  // A result leaves on ext_res_* exactly this many cycles after its operation
  localparam int EXT_LATENCY = 6;

  logic [LANES-1:0]       sol_valid;
  logic [LANES-1:0][1:0]  sol_a_sel;
  logic [LANES-1:0][59:0] sol_a;
  logic [LANES-1:0][59:0] sol_b;
  logic [LANES-1:0]       sol_conj;
  logic [LANES-1:0]       sol_neg;
  logic [LANES-1:0]       sol_first;
  logic [LANES-1:0]       sol_last;
  logic [LANES-1:0]       sol_acc;
  logic [LANES-1:0]       sol_bias;
  logic [LANES-1:0]       sol_flush;
  logic [LANES-1:0][4:0]  sol_shift;
  logic [LANES-1:0][7:0]  sol_tag;
  logic [LANES-1:0][1:0]  bias_load;
  logic [LANES-1:0][79:0] bias_value;
  logic [LANES-1:0][4:0]  bias_shift;
  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0]       res_ext;
  logic [LANES-1:0][61:0] res_re;
  logic [LANES-1:0][61:0] res_im;
  logic [LANES-1:0][7:0]  res_tag;
  logic [LANES-1:0][59:0] res_sat;

  irc_lane_array #(
    .LANES (LANES)
  ) u_lanes (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_se    (test_se),
    .ext_valid  (ext_valid),
    .ext_a_re   (ext_a_re),
    .ext_a_im   (ext_a_im),
    .ext_b_re   (ext_b_re),
    .ext_b_im   (ext_b_im),
    .ext_first  (ext_first),
    .ext_last   (ext_last),
    .ext_acc    (ext_acc),
    .ext_shift  (ext_shift),
    .ext_tag    (ext_tag),
    .sol_valid  (sol_valid),
    .sol_a_sel  (sol_a_sel),
    .sol_a      (sol_a),
    .sol_b      (sol_b),
    .sol_conj   (sol_conj),
    .sol_neg    (sol_neg),
    .sol_first  (sol_first),
    .sol_last   (sol_last),
    .sol_acc    (sol_acc),
    .sol_bias   (sol_bias),
    .sol_flush  (sol_flush),
    .sol_shift  (sol_shift),
    .sol_tag    (sol_tag),
    .bias_load  (bias_load),
    .bias_value (bias_value),
    .bias_shift (bias_shift),
    .res_valid  (res_valid),
    .res_ext    (res_ext),
    .res_re     (res_re),
    .res_im     (res_im),
    .res_tag    (res_tag),
    .res_sat    (res_sat)
  );

  // Check only after the first reset, because every register holds an arbitrary value until then
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // External results
  for (genvar n = 0; n < LANES; n++) begin : g_ext
    assign ext_res_valid[n] = res_valid[n] & res_ext[n];
    assign ext_res_re[62 * n +: 62] = res_re[n];
    assign ext_res_im[62 * n +: 62] = res_im[n];
    assign ext_res_tag[8 * n +: 8] = res_tag[n];

    ext_latency: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !ext_res_valid[n] || $past(ext_valid[n] && ext_last[n], EXT_LATENCY));
  end

  // Solve engine behind its own clock gate, open in reset and for one cycle after done
  logic solve_clk;

  irc_clock_gate u_solve_gate (
    .clk         (clk),
    .enable      (solve_start | solve_busy | solve_done | ~rst_n),
    .test_enable (test_se),
    .gated_clk   (solve_clk)
  );

  irc_solve #(
    .LANES (LANES)
  ) u_solve (
    .clk           (solve_clk),
    .rst_n         (rst_n),
    .test_se       (test_se),
    .solve_start   (solve_start),
    .cfg_num_rb    (cfg_num_rb),
    .cfg_diag_load (cfg_diag_load),
    .cfg_out_shift (cfg_out_shift),
    .est_count     (est_count),
    .solve_busy    (solve_busy),
    .solve_done    (solve_done),
    .pivot_clamp   (pivot_clamp),
    .ws_ce         (ws_ce),
    .ws_we         (ws_we),
    .ws_addr       (ws_addr),
    .ws_wdata      (ws_wdata),
    .ws_rdata      (ws_rdata),
    .cov_re        (cov_re),
    .cov_addr      (cov_addr),
    .cov_rdata     (cov_rdata),
    .sol_valid     (sol_valid),
    .sol_a_sel     (sol_a_sel),
    .sol_a         (sol_a),
    .sol_b         (sol_b),
    .sol_conj      (sol_conj),
    .sol_neg       (sol_neg),
    .sol_first     (sol_first),
    .sol_last      (sol_last),
    .sol_acc       (sol_acc),
    .sol_bias      (sol_bias),
    .sol_flush     (sol_flush),
    .sol_shift     (sol_shift),
    .sol_tag       (sol_tag),
    .bias_load     (bias_load),
    .bias_value    (bias_value),
    .bias_shift    (bias_shift),
    .res_valid     (res_valid),
    .res_ext       (res_ext),
    .res_re        (res_re),
    .res_im        (res_im),
    .res_tag       (res_tag),
    .res_sat       (res_sat)
  );

endmodule
