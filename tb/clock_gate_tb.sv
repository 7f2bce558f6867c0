// Phase clock gates on the testbench runs

module clock_gate_tb;

  irc_tb bench ();

  localparam logic [2:0] PHASE_GUARD = 3'd1;
  localparam logic [2:0] PHASE_FOLD = 3'd2;
  localparam logic [2:0] PHASE_SOLVE = 3'd4;
  localparam logic [2:0] PHASE_DATA = 3'd5;
  localparam int REPORT_LIMIT = 10;

  // Core clock, scan enable, synchronized core reset and phase
  wire       clk = bench.clk;
  wire       test_se = bench.test_se;
  wire       core_rst_n = bench.dut.core_rst_n;
  wire [2:0] phase = bench.dut.u_core.phase;

  // Gate outputs
  wire guard_clk = bench.dut.u_core.u_gate_guard.gated_clk;
  wire fold_clk = bench.dut.u_core.u_gate_fold.gated_clk;
  wire solve_clk = bench.dut.u_core.u_compute.u_solve_gate.gated_clk;
  wire data_clk = bench.dut.u_core.u_gate_data.gated_clk;

  // Count the rising edges of each gated clock
  int guard_edges = 0;
  int fold_edges = 0;
  int solve_edges = 0;
  int data_edges = 0;

  always @(posedge guard_clk) guard_edges++;
  always @(posedge fold_clk) fold_edges++;
  always @(posedge solve_clk) solve_edges++;
  always @(posedge data_clk) data_edges++;

  // Count layer beats owed for the data beats accepted at the ports; a core reset drops them all
  int layers_owed = 0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      layers_owed <= 0;
    end else begin
      layers_owed <= layers_owed + int'(bench.smp_valid && bench.smp_ready && bench.smp_tag == 2'd2)
                     - int'(bench.lyr_valid && bench.lyr_ready);
    end
  end

  // State of the last two cycles, sampled in mid-cycle
  bit       armed = 1'b0;
  bit       prev_forced;
  logic [2:0] prev_phase;
  logic [2:0] prev2_phase;
  int       prev_owed;
  int       guard_seen = 0;
  int       fold_seen = 0;
  int       solve_seen = 0;
  int       data_seen = 0;

  int       violations = 0;
  int       edges_judged = 0;
  int       open_count [4] = '{0, 0, 0, 0};
  int       closed_count [4] = '{0, 0, 0, 0};

  function automatic void violation(input string text);
    violations++;
    if (violations <= REPORT_LIMIT) begin
      $display("clock_gates: FAIL cycle %0d: %s (phase %0d before the edge, %0d after)", bench.cycle, text,
               prev_phase, phase);
    end
  endfunction

  function automatic void judge(input string gate, input bit rose, input bit open, input string period);
    if (rose && !open) begin
      violation({gate, " clock rose outside ", period});
    end else if (!rose && open) begin
      violation({gate, " clock missed an edge of ", period});
    end
  endfunction

  function automatic void tally(input int gate, input bit rose);
    if (rose) begin
      open_count[gate]++;
    end else begin
      closed_count[gate]++;
    end
  endfunction

  // Judge the clk edge just passed against the phases before and after it
  always @(negedge clk) begin
    bit guard_rose;
    bit fold_rose;
    bit solve_rose;
    bit data_rose;
    bit solve_open;
    bit fold_open;
    bit guard_open;
    bit data_open;

    guard_rose = (guard_edges != guard_seen);
    fold_rose = (fold_edges != fold_seen);
    solve_rose = (solve_edges != solve_seen);
    data_rose = (data_edges != data_seen);
    guard_seen = guard_edges;
    fold_seen = fold_edges;
    solve_seen = solve_edges;
    data_seen = data_edges;

    if (armed) begin
      edges_judged++;
      solve_open = prev_forced | (prev_phase == PHASE_SOLVE) | (phase == PHASE_SOLVE);
      fold_open = prev_forced | (prev_phase == PHASE_FOLD) | (phase == PHASE_FOLD);
      guard_open = prev_forced | (prev_phase == PHASE_GUARD) | (prev_phase == PHASE_FOLD);
      data_open = prev_forced | (prev_phase == PHASE_DATA) | (prev2_phase == PHASE_DATA);

      judge("solve engine", solve_rose, solve_open, "the solve");
      judge("fold engine", fold_rose, fold_open, "the fold");
      judge("guard accumulator", guard_rose, guard_open, "the guard period and fold");
      if (data_open && !data_rose) begin
        violation("data engine clock missed an edge of the data phase");
      end
      if (!data_open && prev_owed == 0 && data_rose) begin
        violation("data engine clock rose outside the data phase with no layer beat owed");
      end

      tally(0, guard_rose);
      tally(1, fold_rose);
      tally(2, solve_rose);
      tally(3, data_rose);
    end

    // Arm at the first synchronized reset, since every register holds an arbitrary value until then
    if (!core_rst_n) begin
      armed = 1'b1;
    end
    prev_forced = !core_rst_n || test_se;
    prev2_phase = prev_phase;
    prev_phase = phase;
    prev_owed = layers_owed;
  end

  final begin
    string counts;
    counts = $sformatf("guard %0d open and %0d closed, fold %0d and %0d, solve %0d and %0d, data %0d and %0d",
                       open_count[0], closed_count[0], open_count[1], closed_count[1], open_count[2],
                       closed_count[2], open_count[3], closed_count[3]);
    if (edges_judged == 0) begin
      $display("clock_gates: FAIL no clk edge judged, the core never saw a reset");
    end else if (violations != 0) begin
      $display("clock_gates: FAIL %0d violations over %0d edges (%s)", violations, edges_judged, counts);
    end else begin
      $display("clock_gates: PASS %0d edges (%s)", edges_judged, counts);
    end
  end

endmodule
