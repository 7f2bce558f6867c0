// Combiner core

module irc_core #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_se,
  input  logic         test_mode,

  input  logic         cfg_received,
  input  logic         cfg_clear,
  input  logic [7:0]   cfg_num_rb,
  input  logic [3:0]   cfg_forget_k,
  input  logic [23:0]  cfg_diag_load,
  input  logic [4:0]   cfg_out_shift,

  input  logic [255:0] smp_data,
  input  logic [1:0]   smp_tag,
  input  logic         smp_last,
  input  logic         smp_valid,
  output logic         smp_ready,

  output logic [127:0] lyr_data,
  output logic         lyr_last,
  output logic         lyr_valid,
  input  logic         lyr_ready,

  output logic [2:0]   status_phase,
  output logic         status_configured,
  output logic [16:0]  status_solve_cycles,
  output logic [5:0]   status_flags,
  output logic [15:0]  status_sat_count,
  output logic [15:0]  status_clamp_count
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_GUARD = 3'd1;
  localparam logic [2:0] PHASE_FOLD = 3'd2;
  localparam logic [2:0] PHASE_EST = 3'd3;
  localparam logic [2:0] PHASE_SOLVE = 3'd4;
  localparam logic [2:0] PHASE_DATA = 3'd5;
  localparam logic [2:0] PHASE_WAIT_CONFIG = 3'd6;

  localparam logic [16:0] SOLVE_LIMIT = 17'd80000;

  // Front end
  logic         hold_input;
  logic         head_valid;
  logic [1:0]   head_tag;
  logic         head_last;
  logic         head_guard_drop;
  logic         layers_pending;
  logic         take;
  logic         weights_valid;
  logic [7:0]   weights_rb;
  logic [255:0] bcast_data;
  logic         guard_start;
  logic [3:0]   guard_subband;
  logic         est_write;
  logic [9:0]   est_word;
  logic         est_slot_start;
  logic         est_accept;
  logic [9:0]   est_count;
  logic         data_start;
  logic         data_zero;
  logic         data_last;
  logic [7:0]   data_rb;
  logic [7:0]   num_rb;
  logic [3:0]   forget_k;
  logic [23:0]  diag_load;
  logic [4:0]   out_shift;
  logic         flag_reserved_tag;
  logic         flag_guard_length;
  logic         flag_data_no_weights;
  logic         flag_config_clamp;

  irc_front u_front (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_se              (test_se),
    .cfg_received         (cfg_received),
    .hold                 (hold_input),
    .cfg_num_rb           (cfg_num_rb),
    .cfg_forget_k         (cfg_forget_k),
    .cfg_diag_load        (cfg_diag_load),
    .cfg_out_shift        (cfg_out_shift),
    .smp_data             (smp_data),
    .smp_tag              (smp_tag),
    .smp_last             (smp_last),
    .smp_valid            (smp_valid),
    .smp_ready            (smp_ready),
    .layer_out            (lyr_valid & lyr_ready),
    .head_valid           (head_valid),
    .head_tag             (head_tag),
    .head_last            (head_last),
    .head_guard_drop      (head_guard_drop),
    .layers_pending_any   (layers_pending),
    .take                 (take),
    .weights_valid        (weights_valid),
    .weights_rb           (weights_rb),
    .bcast_data           (bcast_data),
    .guard_start          (guard_start),
    .guard_subband        (guard_subband),
    .est_write            (est_write),
    .est_word             (est_word),
    .est_slot_start       (est_slot_start),
    .est_accept           (est_accept),
    .est_count            (est_count),
    .data_start           (data_start),
    .data_zero            (data_zero),
    .data_last            (data_last),
    .data_rb              (data_rb),
    .num_rb               (num_rb),
    .forget_k             (forget_k),
    .diag_load            (diag_load),
    .out_shift            (out_shift),
    .flag_reserved_tag    (flag_reserved_tag),
    .flag_guard_length    (flag_guard_length),
    .flag_data_no_weights (flag_data_no_weights),
    .flag_config_clamp    (flag_config_clamp)
  );

  // Phase control
  logic [2:0] phase;
  logic [2:0] head_phase;
  logic       fold_pending;
  logic       need_fold;
  logic       est_open;
  logic       est_closed;
  logic       solve_pending;
  logic       drained;
  logic       engine_ready;
  logic       fold_start;
  logic       solve_start;
  logic       was_data;

  logic       guard_busy;
  logic       guard_issue_ready;
  logic [8:0] guard_subband_valid;
  logic       fold_busy;
  logic       fold_done;
  logic       data_busy;
  logic       data_ready;
  logic       out_busy;
  logic       solve_busy;
  logic       solve_done;
  logic       pivot_clamp;
  logic       sat_pulse;

  always_comb begin
    case (head_tag)
      2'd0: head_phase = PHASE_GUARD;
      2'd1: head_phase = PHASE_EST;
      2'd2: head_phase = PHASE_DATA;
      default: head_phase = PHASE_IDLE;
    endcase
  end

  always_comb begin
    case (head_tag)
      2'd0: engine_ready = head_guard_drop | guard_issue_ready;
      2'd1: engine_ready = ~layers_pending;
      2'd2: engine_ready = data_ready;
      default: engine_ready = 1'b1;
    endcase
  end

  assign fold_pending = |guard_subband_valid;
  assign need_fold = head_valid & ((head_tag == 2'd1) | (head_tag == 2'd2)) & fold_pending;
  assign solve_pending = est_open & (est_closed | (head_valid & ((head_tag == 2'd0) | (head_tag == 2'd2))));
  assign drained = ~guard_busy & ~fold_busy & ~data_busy & ~est_write & ~solve_busy;

  // Keep the stream stopped after the slot's last estimate beat until the solve ends
  assign hold_input = (phase == PHASE_SOLVE) | solve_pending | (take & (head_tag == 2'd1) & head_last);

  // Take a beat of the running phase, and drop a reserved beat at once
  assign take = head_valid & ((head_tag == 2'd3)
                            | ((phase == head_phase) & ~need_fold & ~solve_pending & engine_ready));

  assign solve_start = (phase != PHASE_SOLVE) & (phase != PHASE_FOLD) & (phase != PHASE_WAIT_CONFIG)
                     & solve_pending & drained;
  assign fold_start = (phase != PHASE_SOLVE) & (phase != PHASE_FOLD) & (phase != PHASE_WAIT_CONFIG)
                    & ~solve_pending & need_fold & drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_WAIT_CONFIG;
      was_data <= 1'b0;
    end else begin
      was_data <= (phase == PHASE_DATA);
      case (phase)
        PHASE_WAIT_CONFIG: begin
          if (cfg_received) begin
            phase <= PHASE_IDLE;
          end
        end
        PHASE_FOLD: begin
          if (fold_done) begin
            phase <= PHASE_IDLE;
          end
        end
        PHASE_SOLVE: begin
          if (solve_done) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          if (solve_start) begin
            phase <= PHASE_SOLVE;
          end else if (fold_start) begin
            phase <= PHASE_FOLD;
          end else if (head_valid && head_tag != 2'd3 && phase != head_phase && drained) begin
            phase <= head_phase;
          end
        end
      endcase
    end
  end

  // Open the estimates at their first beat and close them at smp_last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_open <= 1'b0;
      est_closed <= 1'b0;
    end else if (solve_start) begin
      est_open <= 1'b0;
      est_closed <= 1'b0;
    end else if (take && head_tag == 2'd1) begin
      est_open <= 1'b1;
      est_closed <= head_last;
    end
  end

  // Gate each engine's clock outside its phase
  logic guard_clk;
  logic fold_clk;
  logic data_clk;

  irc_clock_gate u_gate_guard (
    .clk         (clk),
    .enable      (~rst_n | (phase == PHASE_GUARD) | (phase == PHASE_FOLD) | guard_busy),
    .test_enable (test_se),
    .gated_clk   (guard_clk)
  );

  irc_clock_gate u_gate_fold (
    .clk         (clk),
    .enable      (~rst_n | fold_start | (phase == PHASE_FOLD)),
    .test_enable (test_se),
    .gated_clk   (fold_clk)
  );

  irc_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (~rst_n | (phase == PHASE_DATA) | was_data | data_busy | out_busy),
    .test_enable (test_se),
    .gated_clk   (data_clk)
  );

  // Guard-period accumulator
  logic [LANES-1:0]    guard_ext_valid;
  logic [LANES*3-1:0]  guard_beam_a;
  logic [LANES*3-1:0]  guard_beam_b;
  logic [LANES*8-1:0]  guard_ext_tag;
  logic [LANES-1:0]    ext_res_valid;
  // Guard terms fit in 27 bits and layer sums in 36, so the upper result bits stay unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES*62-1:0] ext_res_re;
  logic [LANES*62-1:0] ext_res_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES*8-1:0]  ext_res_tag;
  logic [LANES*27-1:0] guard_res_re;
  logic [LANES*27-1:0] guard_res_im;
  logic [LANES*36-1:0] data_res_re;
  logic [LANES*36-1:0] data_res_im;
  logic [9*16-1:0]     sample_count;
  logic [LANES-1:0]    fold_rf_ren;
  logic [LANES*7-1:0]  fold_rf_raddr;
  logic [LANES*64-1:0] fold_rf_rdata;

  for (genvar n = 0; n < LANES; n++) begin : g_res
    assign guard_res_re[27*n +: 27] = ext_res_re[62*n +: 27];
    assign guard_res_im[27*n +: 27] = ext_res_im[62*n +: 27];
    assign data_res_re[36*n +: 36] = ext_res_re[62*n +: 36];
    assign data_res_im[36*n +: 36] = ext_res_im[62*n +: 36];
  end

  irc_guard_acc #(
    .LANES (LANES)
  ) u_guard_acc (
    .clk           (guard_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .start         (guard_start),
    .start_subband (guard_subband),
    .issue_ready   (guard_issue_ready),
    .ext_valid     (guard_ext_valid),
    .ext_beam_a    (guard_beam_a),
    .ext_beam_b    (guard_beam_b),
    .ext_tag       (guard_ext_tag),
    .res_enable    (phase == PHASE_GUARD),
    .res_valid     (ext_res_valid),
    .res_re        (guard_res_re),
    .res_im        (guard_res_im),
    .res_tag       (ext_res_tag),
    .busy          (guard_busy),
    .sample_count  (sample_count),
    .subband_valid (guard_subband_valid),
    .clear         (fold_done),
    .fold_ren      (fold_rf_ren),
    .fold_raddr    (fold_rf_raddr),
    .fold_rdata    (fold_rf_rdata)
  );

  // Fold engine and covariance store
  logic         fold_cov_re;
  logic [7:0]   fold_cov_raddr;
  logic         fold_cov_we;
  logic [7:0]   fold_cov_waddr;
  logic [127:0] fold_cov_wdata;
  logic [8:0]   fold_new_valid;
  logic [8:0]   cov_current_valid;
  logic         solve_cov_re;
  logic [7:0]   solve_cov_addr;
  logic [127:0] cov_rdata;

  irc_fold #(
    .LANES (LANES)
  ) u_fold (
    .clk          (fold_clk),
    .rst_n        (rst_n),
    .start        (fold_start),
    .forget_k     (forget_k),
    .sample_count (sample_count),
    .old_valid    (cov_current_valid),
    .busy         (fold_busy),
    .done         (fold_done),
    .new_valid    (fold_new_valid),
    .rf_ren       (fold_rf_ren),
    .rf_raddr     (fold_rf_raddr),
    .rf_rdata     (fold_rf_rdata),
    .cov_re       (fold_cov_re),
    .cov_raddr    (fold_cov_raddr),
    .cov_rdata    (cov_rdata),
    .cov_we       (fold_cov_we),
    .cov_waddr    (fold_cov_waddr),
    .cov_wdata    (fold_cov_wdata)
  );

  irc_cov_store u_cov_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .rd_en         ((phase == PHASE_FOLD) ? fold_cov_re : solve_cov_re),
    .rd_addr       ((phase == PHASE_FOLD) ? fold_cov_raddr : solve_cov_addr),
    .rd_data       (cov_rdata),
    .wr_en         (fold_cov_we),
    .wr_addr       (fold_cov_waddr),
    .wr_data       (fold_cov_wdata),
    .swap          (fold_done),
    .swap_valid    (fold_new_valid),
    .current_valid (cov_current_valid)
  );

  // Data engine and output stage
  logic [LANES-1:0]    data_ext_valid;
  logic [LANES*3-1:0]  data_beam;
  logic [LANES*30-1:0] data_ext_b_re;
  logic [LANES*30-1:0] data_ext_b_im;
  logic [LANES-1:0]    data_ext_first;
  logic [LANES-1:0]    data_ext_last;
  logic [LANES-1:0]    data_ext_acc;
  logic [LANES*8-1:0]  data_ext_tag;
  logic                data_ws_ce;
  logic [9:0]          data_ws_addr;
  logic [255:0]        ws_rdata;
  logic                credit_ok;
  logic                part_valid;
  logic [35:0]         part_value;
  logic [2:0]          part_position;
  logic                part_end;
  logic [4:0]          part_exponent;
  logic                part_zero;
  logic                part_last;

  irc_data_engine #(
    .LANES (LANES)
  ) u_data_engine (
    .clk           (data_clk),
    .rst_n         (rst_n),
    .test_se       (test_se),
    .data_phase    (phase == PHASE_DATA),
    .weights_valid (weights_valid),
    .weights_rb    (weights_rb),
    .num_rb        (num_rb),
    .data_rb       (data_rb),
    .start         (data_start),
    .start_zero    (data_zero),
    .start_last    (data_last),
    .ready         (data_ready),
    .busy          (data_busy),
    .ext_valid     (data_ext_valid),
    .ext_beam      (data_beam),
    .ext_b_re      (data_ext_b_re),
    .ext_b_im      (data_ext_b_im),
    .ext_first     (data_ext_first),
    .ext_last      (data_ext_last),
    .ext_acc       (data_ext_acc),
    .ext_tag       (data_ext_tag),
    .res_enable    (phase == PHASE_DATA),
    .res_valid     (ext_res_valid),
    .res_re        (data_res_re),
    .res_im        (data_res_im),
    .res_tag       (ext_res_tag),
    .ws_ce         (data_ws_ce),
    .ws_addr       (data_ws_addr),
    .ws_rdata      (ws_rdata),
    .credit_ok     (credit_ok),
    .part_valid    (part_valid),
    .part_value    (part_value),
    .part_position (part_position),
    .part_end      (part_end),
    .part_exponent (part_exponent),
    .part_zero     (part_zero),
    .part_last     (part_last)
  );

  irc_out_stage #(
    .LANES (LANES)
  ) u_out_stage (
    .clk           (data_clk),
    .rst_n         (rst_n),
    .test_se       (test_se),
    .part_valid    (part_valid),
    .part_value    (part_value),
    .part_position (part_position),
    .part_end      (part_end),
    .part_exponent (part_exponent),
    .part_zero     (part_zero),
    .part_last     (part_last),
    .reserve       (data_start),
    .credit_ok     (credit_ok),
    .busy          (out_busy),
    .sat_pulse     (sat_pulse),
    .lyr_data      (lyr_data),
    .lyr_last      (lyr_last),
    .lyr_valid     (lyr_valid),
    .lyr_ready     (lyr_ready)
  );

  // Lane array and solve engine
  logic [LANES-1:0]    ext_valid;
  logic [LANES*30-1:0] ext_a_re;
  logic [LANES*30-1:0] ext_a_im;
  logic [LANES*30-1:0] ext_b_re;
  logic [LANES*30-1:0] ext_b_im;
  logic [LANES-1:0]    ext_first;
  logic [LANES-1:0]    ext_last;
  logic [LANES-1:0]    ext_acc;
  logic [LANES*8-1:0]  ext_tag;
  logic [4:0]          ext_shift;
  logic                guard_owner;
  logic                solve_ws_ce;
  logic                solve_ws_we;
  logic [9:0]          solve_ws_addr;
  logic [255:0]        solve_ws_wdata;

  // Give the lanes to the guard accumulator or to the data engine, selecting beams from the broadcast
  assign guard_owner = (phase == PHASE_GUARD);

  for (genvar n = 0; n < LANES; n++) begin : g_operand
    logic [2:0]  beam_a_sel;
    logic [31:0] beam_a;
    logic [31:0] beam_b;

    assign beam_a_sel = guard_owner ? guard_beam_a[3*n +: 3] : data_beam[3*n +: 3];
    assign beam_a = bcast_data[32*beam_a_sel +: 32];
    assign beam_b = bcast_data[32*guard_beam_b[3*n +: 3] +: 32];

    assign ext_a_re[30*n +: 30] = {{14{beam_a[15]}}, beam_a[15:0]};
    assign ext_a_im[30*n +: 30] = {{14{beam_a[31]}}, beam_a[31:16]};
    assign ext_b_re[30*n +: 30] = guard_owner ? {{14{beam_b[15]}}, beam_b[15:0]} : data_ext_b_re[30*n +: 30];
    assign ext_b_im[30*n +: 30] = guard_owner ? {{14{beam_b[31]}}, beam_b[31:16]} : data_ext_b_im[30*n +: 30];
  end

  assign ext_valid = guard_owner ? guard_ext_valid : data_ext_valid;
  assign ext_first = guard_owner ? {LANES{1'b1}} : data_ext_first;
  assign ext_last = guard_owner ? {LANES{1'b1}} : data_ext_last;
  assign ext_acc = guard_owner ? {LANES{1'b0}} : data_ext_acc;
  assign ext_tag = guard_owner ? guard_ext_tag : data_ext_tag;
  assign ext_shift = guard_owner ? 5'd6 : 5'd0;

  irc_compute #(
    .LANES (LANES)
  ) u_compute (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_se       (test_se),
    .ext_valid     (ext_valid),
    .ext_a_re      (ext_a_re),
    .ext_a_im      (ext_a_im),
    .ext_b_re      (ext_b_re),
    .ext_b_im      (ext_b_im),
    .ext_first     (ext_first),
    .ext_last      (ext_last),
    .ext_acc       (ext_acc),
    .ext_shift     (ext_shift),
    .ext_tag       (ext_tag),
    .ext_res_valid (ext_res_valid),
    .ext_res_re    (ext_res_re),
    .ext_res_im    (ext_res_im),
    .ext_res_tag   (ext_res_tag),
    .solve_start   (solve_start),
    .cfg_num_rb    (num_rb),
    .cfg_diag_load (diag_load),
    .cfg_out_shift (out_shift),
    .est_count     (est_count),
    .solve_busy    (solve_busy),
    .solve_done    (solve_done),
    .pivot_clamp   (pivot_clamp),
    .ws_ce         (solve_ws_ce),
    .ws_we         (solve_ws_we),
    .ws_addr       (solve_ws_addr),
    .ws_wdata      (solve_ws_wdata),
    .ws_rdata      (ws_rdata),
    .cov_re        (solve_cov_re),
    .cov_addr      (solve_cov_addr),
    .cov_rdata     (cov_rdata)
  );

  // Weight store, owned by the phase
  logic         ws_ce;
  logic         ws_we;
  logic [9:0]   ws_addr;
  logic [255:0] ws_wdata;

  always_comb begin
    case (phase)
      PHASE_EST: begin
        ws_ce = est_write;
        ws_we = 1'b1;
        ws_addr = est_word;
      end
      PHASE_SOLVE: begin
        ws_ce = solve_ws_ce;
        ws_we = solve_ws_we;
        ws_addr = solve_ws_addr;
      end
      default: begin
        ws_ce = data_ws_ce;
        ws_we = 1'b0;
        ws_addr = data_ws_addr;
      end
    endcase
  end

  assign ws_wdata = (phase == PHASE_SOLVE) ? solve_ws_wdata : bcast_data;

  irc_weight_store u_weight_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .ce          (ws_ce),
    .we          (ws_we),
    .addr        (ws_addr),
    .wdata       (ws_wdata),
    .rdata       (ws_rdata),
    .valid_clear (est_slot_start),
    .valid_set   (solve_done),
    .num_rb      (num_rb),
    .valid       (weights_valid),
    .valid_rb    (weights_rb)
  );

  // Count cycles from the acceptance of the last estimate beat at the port to the end of the solve
  logic [16:0] solve_counter;
  logic        solve_counting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_counter <= 17'd0;
      solve_counting <= 1'b0;
      status_solve_cycles <= 17'd0;
    end else begin
      if (est_accept) begin
        solve_counter <= 17'd1;
        solve_counting <= 1'b1;
      end else if (solve_counting && solve_counter != 17'h1FFFF) begin
        solve_counter <= solve_counter + 17'd1;
      end
      if (solve_done) begin
        solve_counting <= 1'b0;
        status_solve_cycles <= solve_counter;
      end
    end
  end

  // Sticky flags and saturating counts
  logic [5:0] flag_set;

  assign flag_set[0] = flag_reserved_tag;
  assign flag_set[1] = solve_start & (est_count != {num_rb, 2'd0});
  assign flag_set[2] = flag_data_no_weights;
  assign flag_set[3] = flag_config_clamp;
  assign flag_set[4] = solve_done & (solve_counter > SOLVE_LIMIT);
  assign flag_set[5] = flag_guard_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_flags <= 6'd0;
      status_sat_count <= 16'd0;
      status_clamp_count <= 16'd0;
    end else if (cfg_clear) begin
      status_flags <= flag_set;
      status_sat_count <= 16'd0;
      status_clamp_count <= 16'd0;
    end else begin
      status_flags <= status_flags | flag_set;
      if (sat_pulse && status_sat_count != 16'hFFFF) begin
        status_sat_count <= status_sat_count + 16'd1;
      end
      if (pivot_clamp && status_clamp_count != 16'hFFFF) begin
        status_clamp_count <= status_clamp_count + 16'd1;
      end
    end
  end

  assign status_phase = phase;
  assign status_configured = cfg_received;

endmodule
