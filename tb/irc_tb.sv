// Fuengirola-IRC top-level testbench

module irc_tb;

  // Register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_NUM_RB       = 12'h004;
  localparam logic [11:0] ADDR_FORGET_K     = 12'h008;
  localparam logic [11:0] ADDR_DIAG_LOAD    = 12'h00C;
  localparam logic [11:0] ADDR_OUT_SHIFT    = 12'h010;
  localparam logic [11:0] ADDR_CLEAR        = 12'h014;
  localparam logic [11:0] ADDR_STATUS       = 12'h020;
  localparam logic [11:0] ADDR_SOLVE_CYCLES = 12'h024;
  localparam logic [11:0] ADDR_FLAGS        = 12'h028;
  localparam logic [11:0] ADDR_SAT_COUNT    = 12'h02C;
  localparam logic [11:0] ADDR_CLAMP_COUNT  = 12'h030;

  localparam logic [31:0] ID_VALUE = 32'h4952_4301;

  // Flag bits
  localparam logic [31:0] FLAG_RESERVED_TAG    = 32'h01;
  localparam logic [31:0] FLAG_ESTIMATE_COUNT  = 32'h02;
  localparam logic [31:0] FLAG_DATA_NO_WEIGHTS = 32'h04;
  localparam logic [31:0] FLAG_CONFIG_CLAMP    = 32'h08;
  localparam logic [31:0] FLAG_GUARD_LENGTH    = 32'h20;

  // Stream tags
  localparam logic [1:0] TAG_GUARD    = 2'd0;
  localparam logic [1:0] TAG_ESTIMATE = 2'd1;
  localparam logic [1:0] TAG_DATA     = 2'd2;
  localparam logic [1:0] TAG_RESERVED = 2'd3;

  // STATUS phases
  localparam logic [2:0] PHASE_FOLD    = 3'd2;
  localparam logic [2:0] PHASE_SOLVE   = 3'd4;
  localparam logic [2:0] PHASE_WAITING = 3'd6;

  localparam int STIM_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 65536;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AHB_RESET_CYCLES = 8;
  localparam int CONFIG_SETTLE_CYCLES = 128;
  localparam int QUIET_CYCLES = 64;
  localparam int QUIET_TIMEOUT = 200000;
  localparam int STALL_LIMIT = 150000;
  localparam int STATUS_LAG_CYCLES = 75;
  localparam int ACCEPT_HISTORY = 64;
  localparam int SET_TIMEOUT_BASE = 3000;
  localparam int SET_TIMEOUT_RB = 500;
  localparam int HELD_RELEASE_CYCLES = 1000;
  localparam int SOLVE_IDLE_CYCLES = 2000;
  localparam int STATUS_READS = 40;
  localparam int STATUS_SETTLE_READS = 24;
  localparam int STATUS_RESET_ROUNDS = 6;
  localparam int RESET_WATCH_EDGES = 8;
  localparam real HCLK_HALF = 1.25;
  localparam real HCLK_OFFSET = 0.7313;

  // Edges after rst_n falls until the synchronized reset has acted, and after it rises until a
  // configuration can have arrived (two synchronizer stages each way)
  localparam int RESET_ACT_EDGES = 5;
  localparam int RELEASE_QUIET_EDGES = 6;

  // Entries of the queue of accepted data beats: a line of expect.hex, or one of these
  localparam int NO_LAYERS = -1;
  localparam int ANY_LAYERS = -2;
  localparam int ZERO_LAYERS = -3;
  localparam int ZERO_LAYERS_LAST = -4;

  // Design ports
  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         test_se;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [255:0] smp_data;
  logic [1:0]   smp_tag;
  logic         smp_last;
  logic         smp_valid;
  logic         smp_ready;
  logic [127:0] lyr_data;
  logic         lyr_last;
  logic         lyr_valid;
  logic         lyr_ready;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [271:0] dl_in;
  logic [271:0] dl_out;

  irc dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .test_se       (test_se),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_data      (smp_data),
    .smp_tag       (smp_tag),
    .smp_last      (smp_last),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .lyr_data      (lyr_data),
    .lyr_last      (lyr_last),
    .lyr_valid     (lyr_valid),
    .lyr_ready     (lyr_ready),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .dl_in         (dl_in),
    .dl_out        (dl_out)
  );

  // Run settings
  string test_name;
  string case_root;
  string case_name;
  real   clk_period;
  int    cycle_limit;

  // Case vectors
  logic [271:0] stim [STIM_DEPTH];
  logic [159:0] expect_mem [EXPECT_DEPTH];
  logic [543:0] bounds_mem [EXPECT_DEPTH];
  int stim_lines;
  int beat_total;
  int accept_cycle [STIM_DEPTH];

  // First slot of the case, as beat indices, and the drain that ends it
  int slot_guard_first;
  int slot_guard_last;
  int slot_estimate_first;
  int slot_estimate_last;
  int slot_data_first;
  int slot_data_last;
  int slot_end_line;

  // Layer bounds from float solves of each RB's own matrix
  bit    bounds_on;
  int    bound_values;
  int    bound_misses;
  int    bound_worst;

  // Bench state
  int    cycle;
  int    error_count;
  int    error_limit;
  int    progress_cycle;
  bit    checks_on;
  bit    ahb_checks_on;
  bit    stalled;
  bit    pass_abort;
  int    pass_accepted;
  int    outputs_received;
  int    waiting_layers [$];
  int    offer_index;
  int    offer_entry;
  bit    offer_after_stall;
  logic [31:0] reg_image [5];
  real   ahb_release_time;
  bit    ahb_fresh;
  real   hclk_stretch;
  real   clk_fall_time;
  real   clk_rise_time;
  real   hclk_fall_time;
  int    accept_count;
  int    accept_history [ACCEPT_HISTORY];

  // An estimate beat taken while layer beats of earlier data beats are still inside the block
  bit    estimate_held;
  bit    held_ready_reported;
  int    held_estimates;

  // Solve seen at the ports: last estimate beat, the beat held behind it, and smp_ready rising again
  int    solve_watch;
  int    solve_from;
  int    solve_ready_cycle;
  int    solve_gap;
  bit    solve_first_stalled;

  // Reset window bookkeeping
  int    rst_low_edges;
  int    rst_high_edges;
  bit    prev_lyr_stall;
  logic [128:0] prev_lyr;
  bit    prev_smp_stall;
  logic [258:0] prev_smp;

  // Throughput figures
  longint re_sum;
  int     re_count;
  int     re_min;
  int     re_max;
  int     solve_measured;
  int     solve_max;
  int     last_accept_cycle;
  logic [1:0] last_accept_tag;
  int     passthru_lag_min;
  int     passthru_lag_max;

  // Injected resets
  bit    inject_armed;
  bit    inject_both;
  int    inject_after;
  int    inject_wait;
  bit    inject_done;

  // Pass options
  bit    pass_reuse;
  bit    pass_preoffered;
  bit    pass_first_slot;
  bit    pass_gaps;
  int    gap_percent_setting;
  int    gap_max_setting;
  int    pass_ahb_reset_beat;
  int    pass_ahb_reset_delay;
  int    pass_extra_estimates;
  bit    extra_sent;
  bit    extra_flags_checked;
  int    backpressure_percent;
  int    backpressure_max;
  int    backpressure_left;

  // Verdict

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("RUN %s done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  function automatic void error(input string text);
    error_count = error_count + 1;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void fatal(input string text);
    error_count = error_count + 1;
    $display("ERROR cycle %0d: %s", cycle, text);
    $display("BENCH FAIL: %s", text);
    $finish;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic string layers(input logic [127:0] value);
    return $sformatf("%08h_%08h_%08h_%08h", value[127:96], value[95:64], value[63:32], value[31:0]);
  endfunction

  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.017;
    end
    clk = 1'b0;
    forever begin
      #(clk_period - $floor(clk_period * 500.0) / 1000.0);
      clk_rise_time = $realtime;
      clk = 1'b1;
      #($floor(clk_period * 500.0) / 1000.0);
      clk = 1'b0;
      clk_fall_time = $realtime;
    end
  end

  initial begin
    real extra;
    hclk = 1'b0;
    hclk_stretch = 0.0;
    #(HCLK_OFFSET);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      hclk_fall_time = $realtime;
      extra = hclk_stretch;
      hclk_stretch = 0.0;
      #(HCLK_HALF + extra);
    end
  end

  // Pass-through bus

  logic [271:0] dl_history [4];

  always @(negedge clk) begin
    for (int i = 0; i < 8; i++) begin
      dl_in[32*i +: 32] <= $urandom;
    end
    dl_in[271:256] <= 16'($urandom);
  end

  always @(posedge clk) begin
    int lag;
    dl_history[0] <= dl_in;
    dl_history[1] <= dl_history[0];
    dl_history[2] <= dl_history[1];
    dl_history[3] <= dl_history[2];
    if (checks_on) begin
      lag = -1;
      if (dl_out === dl_in) begin
        lag = 0;
      end else begin
        for (int i = 0; i < 4; i++) begin
          if (lag < 0 && dl_out === dl_history[i]) begin
            lag = i + 1;
          end
        end
      end
      if (lag < passthru_lag_min) passthru_lag_min = lag;
      if (lag > passthru_lag_max) passthru_lag_max = lag;
      if (lag != 2) begin
        error($sformatf("dl_out matches dl_in of %0d cycles earlier (-1: none), not 2; rst_n %0d", lag, rst_n));
      end
    end
  end

  // smp_ready comes from registers, so it changes only at a rising edge of clk
  always @(smp_ready) begin
    if (checks_on && $realtime != clk_rise_time) begin
      error($sformatf("smp_ready changed to %0d at %0.3f ns, between rising edges of clk (smp_valid %0d, smp_tag %0d)",
                      smp_ready, $realtime, smp_valid, smp_tag));
    end
  end

  // Layer stream back-pressure

  always @(negedge clk) begin
    if (backpressure_percent == 0) begin
      lyr_ready <= 1'b1;
    end else if (backpressure_left == 0) begin
      lyr_ready <= ($urandom_range(99, 0) >= backpressure_percent);
      backpressure_left = $urandom_range(backpressure_max, 1);
    end else begin
      backpressure_left = backpressure_left - 1;
    end
  end

  // Stream monitor: accepted beats, layer beats, reset windows and handshake rules

  always @(posedge clk) begin
    bit in_reset;
    bit after_reset;
    int entry;
    logic [159:0] expected;

    cycle <= cycle + 1;

    if (!rst_n) begin
      rst_low_edges = rst_low_edges + 1;
      rst_high_edges = 0;
    end else begin
      if (rst_high_edges < 1000000) rst_high_edges = rst_high_edges + 1;
      if (rst_high_edges > RELEASE_QUIET_EDGES) rst_low_edges = 0;
    end
    in_reset = !rst_n && rst_low_edges >= RESET_ACT_EDGES;
    after_reset = rst_n && rst_low_edges >= RESET_ACT_EDGES && rst_high_edges <= RELEASE_QUIET_EDGES;

    // Drop layer beats in flight once the core reset has acted
    if (!rst_n && rst_low_edges == RESET_ACT_EDGES - 1) begin
      if (waiting_layers.size() != 0) begin
        $display("RESET core reset at cycle %0d drops %0d layer beats in flight", cycle, waiting_layers.size());
      end
      waiting_layers.delete();
      estimate_held = 1'b0;
      held_ready_reported = 1'b0;
      solve_watch = 0;
    end

    if (checks_on) begin
      if ((in_reset || after_reset) && (smp_ready || lyr_valid)) begin
        error($sformatf("smp_ready %0d lyr_valid %0d while the core is in reset or not yet configured", smp_ready, lyr_valid));
      end

      if (prev_lyr_stall && rst_n && rst_low_edges == 0 && (!lyr_valid || {lyr_last, lyr_data} !== prev_lyr)) begin
        error($sformatf("layer beat changed while lyr_ready was low: was %s last %0d, now valid %0d %s last %0d",
                        layers(prev_lyr[127:0]), prev_lyr[128], lyr_valid, layers(lyr_data), lyr_last));
      end

      if (prev_smp_stall && rst_n && rst_low_edges == 0 && (!smp_valid || {smp_last, smp_tag, smp_data} !== prev_smp)) begin
        error("bench fault: sample beat changed while smp_ready was low");
      end

      // A held estimate beat keeps smp_ready low until every layer beat before it has left
      if (estimate_held && waiting_layers.size() != 0 && smp_ready && !held_ready_reported) begin
        error($sformatf("smp_ready high while an estimate beat waits in the block for %0d layer beats of earlier data beats",
                        waiting_layers.size()));
        held_ready_reported = 1'b1;
      end

      // The beat after the estimates waits while the solve runs, so smp_ready rises only after it
      if (solve_watch == 2 && smp_ready) begin
        solve_watch = 3;
        solve_ready_cycle = cycle;
        solve_gap = cycle - solve_from;
        $display("SOLVE smp_ready rose %0d cycles after the last estimate beat (cycle %0d)", solve_gap, cycle);
        if (!solve_first_stalled) begin
          solve_measured = solve_measured + 1;
          if (solve_gap > solve_max) solve_max = solve_gap;
        end
      end

      if (smp_valid && smp_ready) begin
        accept_count = accept_count + 1;
        accept_history[accept_count % ACCEPT_HISTORY] = cycle;
        progress_cycle = cycle;
        if (offer_index >= 0 && offer_index < STIM_DEPTH) accept_cycle[offer_index] = cycle;
        pass_accepted = pass_accepted + 1;
        if (smp_tag == TAG_DATA) begin
          waiting_layers.push_back(offer_entry);
          if (last_accept_tag == TAG_DATA && !offer_after_stall) begin
            re_sum = re_sum + (cycle - last_accept_cycle);
            re_count = re_count + 1;
            if (cycle - last_accept_cycle < re_min) re_min = cycle - last_accept_cycle;
            if (cycle - last_accept_cycle > re_max) re_max = cycle - last_accept_cycle;
          end
        end
        if (smp_tag == TAG_ESTIMATE) begin
          solve_watch = 1;
          solve_from = cycle;
          if (waiting_layers.size() != 0) begin
            held_estimates = held_estimates + 1;
            estimate_held = 1'b1;
            $display("HELD estimate beat taken at cycle %0d with %0d layer beats outstanding", cycle, waiting_layers.size());
          end
        end else if (smp_tag != TAG_RESERVED && solve_watch == 1) begin
          solve_watch = 2;
          solve_first_stalled = offer_after_stall;
        end
        if (smp_tag != TAG_RESERVED) begin
          last_accept_tag = smp_tag;
        end
        last_accept_cycle = cycle;
      end

      if (lyr_valid && lyr_ready) begin
        progress_cycle = cycle;
        if (waiting_layers.size() == 0) begin
          error($sformatf("layer beat %s last %0d with no accepted data beat waiting for it", layers(lyr_data), lyr_last));
        end else begin
          entry = waiting_layers.pop_front();
          outputs_received = outputs_received + 1;
          if (entry >= 0) begin
            expected = expect_mem[entry];
            if (lyr_data !== expected[127:0] || lyr_last !== expected[128]) begin
              error($sformatf("layer beat %0d (data beat %0d of the case) mismatch: expected %s last %0d, received %s last %0d",
                              entry, expected[159:140], layers(expected[127:0]), expected[128], layers(lyr_data), lyr_last));
            end
            if (bounds_on) check_bounds(entry);
          end else if (entry == ZERO_LAYERS || entry == ZERO_LAYERS_LAST) begin
            if (lyr_data !== 128'h0 || lyr_last !== (entry == ZERO_LAYERS_LAST)) begin
              error($sformatf("layer beat without weights: expected zero last %0d, received %s last %0d",
                              entry == ZERO_LAYERS_LAST, layers(lyr_data), lyr_last));
            end
          end
          if (outputs_received % 1000 == 0) begin
            $display("PROGRESS cycle %0d: %0d layer beats checked", cycle, outputs_received);
          end
        end
      end

      if (waiting_layers.size() == 0) begin
        estimate_held = 1'b0;
        held_ready_reported = 1'b0;
      end
    end

    prev_lyr_stall = lyr_valid && !lyr_ready && rst_n;
    prev_lyr = {lyr_last, lyr_data};
    prev_smp_stall = smp_valid && !smp_ready && rst_n;
    prev_smp = {smp_last, smp_tag, smp_data};
  end

  // AHB slave outputs

  always @(posedge hclk) begin
    if (ahb_checks_on && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      error($sformatf("ahb_hreadyout %0d ahb_hresp %0d, the slave must answer ready and OKAY", ahb_hreadyout, ahb_hresp));
    end
  end

  // Watchdog

  always @(posedge clk) begin
    if (checks_on && cycle - progress_cycle > STALL_LIMIT) begin
      fatal($sformatf("watchdog: no beat, layer beat or register access for %0d cycles", STALL_LIMIT));
    end
    if (cycle > cycle_limit) begin
      fatal($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
    end
  end

  // Injected resets, at a delay after a given beat of the pass is accepted

  initial begin
    inject_armed = 1'b0;
    inject_done = 1'b0;
    forever begin
      @(negedge clk);
      if (inject_armed && pass_accepted > inject_after) begin
        if (inject_wait > 0) begin
          inject_wait = inject_wait - 1;
        end else begin
          inject_armed = 1'b0;
          if (inject_both) begin
            $display("RESET rst_n and ahb_hresetn injected at cycle %0d, %0d beats of the pass accepted, %0d layer beats outstanding",
                     cycle, pass_accepted, waiting_layers.size());
          end else begin
            $display("RESET rst_n alone injected at cycle %0d, %0d beats of the pass accepted, %0d layer beats outstanding",
                     cycle, pass_accepted, waiting_layers.size());
          end
          if (inject_both) begin
            fork
              ahb_reset_pulse(AHB_RESET_CYCLES);
            join_none
          end
          core_reset_pulse(CORE_RESET_CYCLES, 1'b1);
          if (inject_both) begin
            wait (ahb_hresetn === 1'b1);
          end
          inject_done = 1'b1;
        end
      end
    end
  end

  // Resets

  task automatic core_reset_pulse(input int cycles, input bit abort);
    @(posedge clk);
    #(clk_period * $urandom_range(900, 100) / 1000.0);
    rst_n = 1'b0;
    if (abort) pass_abort = 1'b1;
    repeat (cycles) @(posedge clk);
    #(clk_period * $urandom_range(900, 100) / 1000.0);
    rst_n = 1'b1;
    stalled = 1'b1;
  endtask

  task automatic ahb_idle();
    ahb_hsel <= 1'($urandom);
    ahb_haddr <= 12'($urandom);
    ahb_htrans <= {1'b0, 1'($urandom)};
    ahb_hwrite <= 1'($urandom);
    ahb_hsize <= 3'($urandom);
    ahb_hburst <= 3'($urandom);
    ahb_hprot <= 4'($urandom);
  endtask

  task automatic ahb_reset_pulse(input int cycles);
    if ($realtime != hclk_fall_time) @(negedge hclk);
    ahb_hresetn <= 1'b0;
    ahb_idle();
    repeat (cycles) @(negedge hclk);
    ahb_hresetn <= 1'b1;
    ahb_release_time = $realtime;
    ahb_fresh = 1'b1;
    for (int i = 1; i <= 4; i++) begin
      reg_image[i] = reset_value(12'(4 * i));
    end
  endtask

  task automatic both_reset_pulse(input int core_cycles, input int ahb_cycles, input bit abort);
    fork
      core_reset_pulse(core_cycles, abort);
      ahb_reset_pulse(ahb_cycles);
    join
    stalled = 1'b1;
  endtask

  // Register model

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (address)
      ADDR_NUM_RB:    return 32'd137;
      ADDR_FORGET_K:  return 32'd4;
      ADDR_DIAG_LOAD: return 32'h100;
      ADDR_OUT_SHIFT: return 32'd12;
      default:        return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    case (address)
      ADDR_NUM_RB:    return 32'hFF;
      ADDR_FORGET_K:  return 32'hF;
      ADDR_DIAG_LOAD: return 32'hFF_FFFF;
      ADDR_OUT_SHIFT: return 32'h1F;
      default:        return 32'd0;
    endcase
  endfunction

  function automatic bit is_config(input logic [11:0] address);
    return address == ADDR_NUM_RB || address == ADDR_FORGET_K || address == ADDR_DIAG_LOAD || address == ADDR_OUT_SHIFT;
  endfunction

  // AHB-Lite master

  task automatic ahb_begin();
    stalled = 1'b1;
    if (!(ahb_fresh && $realtime == ahb_release_time)) begin
      @(negedge hclk);
    end
    ahb_fresh = 1'b0;
  endtask

  task automatic ahb_address(input logic [11:0] address, input logic write, input logic [2:0] size);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    ahb_hburst <= 3'($urandom);
    ahb_hprot <= 4'($urandom);
    ahb_hready <= 1'b1;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value, input logic [2:0] size = 3'd2);
    ahb_begin();
    ahb_address(address, 1'b1, size);
    ahb_hwdata <= $urandom;
    @(negedge hclk);
    ahb_idle();
    ahb_hwdata <= value;
    @(negedge hclk);
    ahb_hwdata <= $urandom;
    progress_cycle = cycle;
    if (is_config(address) && size == 3'd2) reg_image[address[4:2]] = value & field_mask(address);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value, input logic [2:0] size = 3'd2);
    ahb_begin();
    ahb_address(address, 1'b0, size);
    ahb_hwdata <= $urandom;
    @(negedge hclk);
    value = ahb_hrdata;
    ahb_idle();
    progress_cycle = cycle;
  endtask

  task automatic ahb_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    ahb_read(address, value);
    if (((value ^ expected) & mask) != 0) begin
      error($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h", what, address, value, expected, mask));
    end
  endtask

  // Write, then read back in the next transfer, so the read's address phase meets the write's data phase
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] read_value;
    ahb_begin();
    ahb_address(address, 1'b1, 3'd2);
    ahb_hwdata <= $urandom;
    @(negedge hclk);
    ahb_address(address, 1'b0, 3'd2);
    ahb_hwdata <= value;
    @(negedge hclk);
    read_value = ahb_hrdata;
    ahb_idle();
    ahb_hwdata <= $urandom;
    progress_cycle = cycle;
    if (is_config(address)) reg_image[address[4:2]] = value & field_mask(address);
    if (read_value != (value & field_mask(address))) begin
      error($sformatf("%s: wrote 0x%08h to 0x%03h, read back 0x%08h in the next transfer", what, value, address, read_value));
    end
  endtask

  // Sample stream source

  task automatic align_clk();
    if ($realtime != clk_fall_time) @(negedge clk);
  endtask

  // The rising-edge monitor counts accepted beats, so the source looks one falling edge later
  task automatic wait_accept();
    int accepted_before;
    accepted_before = accept_count;
    do begin
      @(negedge clk);
    end while (accept_count == accepted_before && !pass_abort);
    smp_valid <= 1'b0;
    smp_data <= random_beat();
  endtask

  task automatic send_beat(input logic [255:0] data, input logic [1:0] tag, input logic last, input int index, input int entry);
    align_clk();
    smp_data <= data;
    smp_tag <= tag;
    smp_last <= last;
    smp_valid <= 1'b1;
    offer_index <= index;
    offer_entry <= entry;
    offer_after_stall <= stalled;
    stalled = 1'b0;
    wait_accept();
  endtask

  // Offer a beat at once, off the clock edge, as a source does when its reset ends with the core's
  task automatic preoffer(input logic [255:0] data, input logic [1:0] tag, input logic last, input int index, input int entry);
    smp_data <= data;
    smp_tag <= tag;
    smp_last <= last;
    smp_valid <= 1'b1;
    offer_index <= index;
    offer_entry <= entry;
    offer_after_stall <= 1'b1;
    stalled = 1'b0;
  endtask

  task automatic idle_cycles(input int cycles);
    align_clk();
    smp_valid <= 1'b0;
    repeat (cycles) @(negedge clk);
    stalled = 1'b1;
  endtask

  // Waits on the core

  task automatic wait_configured();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      polls = polls + 1;
      if (pass_abort) return;
      if (polls > 2000) begin
        error("STATUS never reported the core configured");
        return;
      end
    end while (!status[8]);
    for (int i = 0; i < CONFIG_SETTLE_CYCLES && !pass_abort; i++) @(negedge clk);
    stalled = 1'b1;
  endtask

  task automatic wait_quiet();
    logic [31:0] status;
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    align_clk();
    smp_valid <= 1'b0;
    forever begin
      @(negedge clk);
      waited = waited + 1;
      if (pass_abort) break;
      if (waiting_layers.size() == 0 && !lyr_valid) begin
        quiet = quiet + 1;
      end else begin
        quiet = 0;
      end
      if (quiet >= QUIET_CYCLES) begin
        ahb_read(ADDR_STATUS, status);
        align_clk();
        if (status[8] && status[2:0] != PHASE_FOLD && status[2:0] != PHASE_SOLVE && status[2:0] != PHASE_WAITING) break;
        quiet = 0;
      end
      if (waited > QUIET_TIMEOUT) begin
        error($sformatf("core not idle after %0d cycles: %0d layer beats outstanding, STATUS 0x%08h", waited, waiting_layers.size(), status));
        break;
      end
    end
    check_solve_gap();
    stalled = 1'b1;
  endtask

  // Compare the port view of the last solve with SOLVE_CYCLES, once the register has caught up
  task automatic check_solve_gap();
    logic [31:0] value;
    if (solve_watch != 3 || pass_abort) return;
    while (cycle - solve_ready_cycle < 4 * STATUS_LAG_CYCLES) @(negedge clk);
    ahb_read(ADDR_SOLVE_CYCLES, value);
    if (solve_watch != 3 || pass_abort) return;
    solve_watch = 0;
    if (solve_gap + 2 < int'(value)) begin
      error($sformatf("smp_ready rose %0d cycles after the last estimate beat, but SOLVE_CYCLES reads %0d: a beat was taken while the solve ran",
                      solve_gap, value));
    end
  endtask

  task automatic wait_outputs(input string what);
    int waited;
    waited = 0;
    while (waiting_layers.size() != 0 && !pass_abort) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > QUIET_TIMEOUT) begin
        error($sformatf("%s: %0d layer beats never left the block", what, waiting_layers.size()));
        break;
      end
    end
  endtask

  // Case vectors

  task automatic load_case(input string name);
    string stim_path;
    string expect_path;
    int fd;
    int data_beats;
    bit found;
    logic [1:0] tag;

    case_name = name;
    stim_path = {case_root, "/", name, "/stim.hex"};
    expect_path = {case_root, "/", name, "/expect.hex"};
    fd = $fopen(stim_path, "r");
    if (fd == 0) begin
      fatal($sformatf("case %s: %s is missing", name, stim_path));
      return;
    end
    $fclose(fd);
    fd = $fopen(expect_path, "r");
    if (fd == 0) begin
      fatal($sformatf("case %s: %s is missing", name, expect_path));
      return;
    end
    $fclose(fd);

    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = {4'hE, 268'h0};
      expect_mem[i] = 160'h0;
    end
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expect_mem);

    // Find the end command, count the beats and mark the first slot
    stim_lines = 0;
    beat_total = 0;
    data_beats = 0;
    slot_guard_first = -1;
    slot_guard_last = -1;
    slot_estimate_first = -1;
    slot_estimate_last = -1;
    slot_data_first = -1;
    slot_data_last = -1;
    slot_end_line = -1;
    found = 1'b0;
    for (int i = 0; i < STIM_DEPTH && !found; i++) begin
      case (stim[i][271:268])
        4'h0: begin
          tag = stim[i][257:256];
          if (tag == TAG_GUARD && slot_estimate_first < 0) begin
            if (slot_guard_first < 0) slot_guard_first = beat_total;
            slot_guard_last = beat_total;
          end
          if (tag == TAG_ESTIMATE && slot_data_first < 0) begin
            if (slot_estimate_first < 0) slot_estimate_first = beat_total;
            slot_estimate_last = beat_total;
          end
          if (tag == TAG_DATA && slot_estimate_first >= 0 && slot_end_line < 0) begin
            if (slot_data_first < 0) slot_data_first = beat_total;
            slot_data_last = beat_total;
          end
          if (tag == TAG_DATA) data_beats = data_beats + 1;
          beat_total = beat_total + 1;
        end
        4'h3: begin
          if (slot_data_first >= 0 && slot_end_line < 0) slot_end_line = i;
        end
        4'hF: begin
          found = 1'b1;
          stim_lines = i + 1;
        end
        4'h1, 4'h2, 4'h4, 4'h5, 4'h6, 4'h7: begin
        end
        default: fatal($sformatf("case %s: stim line %0d holds unknown command %0h", name, i, stim[i][271:268]));
      endcase
    end
    if (!found) fatal($sformatf("case %s: stim.hex has no end command within %0d lines", name, STIM_DEPTH));
    if (slot_end_line < 0) slot_end_line = stim_lines - 1;

    found = 1'b0;
    for (int i = 0; i < EXPECT_DEPTH && !found; i++) begin
      if (expect_mem[i] == {160{1'b1}}) begin
        found = 1'b1;
        if (i != data_beats) begin
          fatal($sformatf("case %s: expect.hex lists %0d layer beats for %0d data beats", name, i, data_beats));
        end
      end
    end
    if (!found) fatal($sformatf("case %s: expect.hex has no end marker", name));
    $display("CASE %s from %s: %0d commands, %0d beats, %0d reference layer beats", name, stim_path, stim_lines, beat_total, data_beats);
  endtask

  // Load a case's layer bounds, one line a layer beat as in expect.hex
  task automatic load_bounds(input string name);
    string path;
    int fd;
    int lines;

    path = {case_root, "/", name, "/bounds.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fatal($sformatf("case %s: %s is missing", name, path));
      return;
    end
    $fclose(fd);
    for (int i = 0; i < EXPECT_DEPTH; i++) bounds_mem[i] = {544{1'b1}};
    $readmemh(path, bounds_mem);

    // Match every line to its layer beat
    lines = 0;
    while (lines < EXPECT_DEPTH && expect_mem[lines] != {160{1'b1}}) begin
      if (bounds_mem[lines][543:512] != 32'(expect_mem[lines][159:140])) begin
        fatal($sformatf("case %s: bounds line %0d is not for data beat %0d", name, lines, expect_mem[lines][159:140]));
        return;
      end
      lines = lines + 1;
    end
    bound_values = 0;
    bound_misses = 0;
    bound_worst = 0;
    bounds_on = 1'b1;
    $display("BOUNDS %s from %s: %0d lines", name, path, lines);
  endtask

  // Check each part of a layer beat against its bounds, skipping beats whose bounds are open
  function automatic void check_bounds(input int entry);
    logic signed [15:0] part;
    logic signed [31:0] low;
    logic signed [31:0] high;
    int past;
    if (bounds_mem[entry][63:0] == {32'h7FFF_FFFF, 32'h8000_0000}) return;
    for (int k = 0; k < 8; k++) begin
      part = lyr_data[16*k +: 16];
      low = bounds_mem[entry][64*k +: 32];
      high = bounds_mem[entry][64*k + 32 +: 32];
      bound_values = bound_values + 1;
      past = part < low ? low - part : part > high ? part - high : 0;
      if (past > 0) begin
        bound_misses = bound_misses + 1;
        if (past > bound_worst) bound_worst = past;
        if (bound_misses <= 4) begin
          $display("BOUND layer beat %0d, layer %0d %s: %0d outside %0d to %0d", entry, k / 2, k % 2 ? "Q" : "I",
                   part, low, high);
        end
      end
    end
  endfunction

  // Beats beyond 4 NUM_RB are dropped, so the slot must still give the model's layers. The surplus runs the
  // RB count past 255 and the word count past 1023.
  task automatic send_extra_estimates(input logic [255:0] data, input int beat, input string label);
    if (!stim[stim_line_of_beat(beat)][258]) error($sformatf("%s: estimate beat %0d does not end the slot's estimates", label, beat));
    send_beat(data, TAG_ESTIMATE, 1'b0, beat, NO_LAYERS);
    for (int i = 0; i < pass_extra_estimates && !pass_abort; i++) begin
      send_beat(random_beat(), TAG_ESTIMATE, i == pass_extra_estimates - 1, -1, NO_LAYERS);
    end
    extra_sent = 1'b1;
  endtask

  // One pass over the loaded case

  task automatic run_pass(input string label, output bit aborted);
    logic [271:0] command;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] expected_value;
    logic [31:0] expected_mask;
    logic [1:0] tag;
    int line;
    int beat;
    int expect_line;
    int entry;
    int start_cycle;
    int outputs_before;
    bit need_config;
    bit leading;
    bit stop;
    string notes;

    if (waiting_layers.size() != 0) error($sformatf("%s: %0d layer beats outstanding before the pass", label, waiting_layers.size()));
    pass_abort = 1'b0;
    pass_accepted = 0;
    extra_sent = 1'b0;
    extra_flags_checked = 1'b0;
    line = 0;
    beat = 0;
    expect_line = 0;
    leading = 1'b1;
    stop = 1'b0;
    need_config = !pass_preoffered;
    start_cycle = cycle;
    outputs_before = outputs_received;
    notes = "";
    if (pass_reuse) notes = {notes, ", leading resets and held writes skipped"};
    if (pass_preoffered) notes = {notes, ", first beat offered as rst_n rises"};
    if (pass_first_slot) notes = {notes, ", first slot only"};
    if (pass_extra_estimates > 0) notes = {notes, $sformatf(", %0d estimate beats added to the first slot", pass_extra_estimates)};
    $display("PASS %s: case %s starts at cycle %0d%s", label, case_name, cycle, notes);

    while (!pass_abort && !stop) begin
      command = stim[line];
      address = command[11:0];
      value = command[63:32];
      case (command[271:268])
        4'h0: begin
          leading = 1'b0;
          tag = command[257:256];
          if (need_config) begin
            wait_configured();
            need_config = 1'b0;
          end
          if (beat == pass_ahb_reset_beat) ahb_reset_midtraffic();
          if (pass_gaps && $urandom_range(99, 0) < gap_percent_setting) idle_cycles($urandom_range(gap_max_setting, 1));
          entry = NO_LAYERS;
          if (tag == TAG_DATA) begin
            if (expect_mem[expect_line] == {160{1'b1}} || expect_mem[expect_line][159:140] != 20'(beat)) begin
              error($sformatf("%s: expect line %0d is not for data beat %0d", label, expect_line, beat));
            end
            entry = expect_line;
            expect_line = expect_line + 1;
          end
          if (pass_preoffered && beat == 0) begin
            wait_accept();
          end else if (pass_extra_estimates > 0 && beat == slot_estimate_last) begin
            send_extra_estimates(command[255:0], beat, label);
          end else begin
            send_beat(command[255:0], tag, command[258], beat, entry);
          end
          beat = beat + 1;
          if (beat % 2000 == 0) $display("PROGRESS cycle %0d: %0d of %0d beats accepted", cycle, beat, beat_total);
        end
        4'h1: begin
          if (pass_reuse && leading && (is_config(address) ? reg_image[address[4:2]] == (value & field_mask(address)) : address == ADDR_CLEAR)) begin
            $display("PASS %s: write 0x%08h to 0x%03h skipped, the register holds it", label, value, address);
          end else begin
            if (pass_preoffered && leading) error($sformatf("%s: the registers do not hold the case's configuration", label));
            ahb_write(address, value);
            need_config = 1'b1;
          end
        end
        4'h2: begin
          expected_value = command[63:32];
          expected_mask = command[95:64];
          if (extra_sent && address == ADDR_FLAGS) begin
            expected_value = expected_value | FLAG_ESTIMATE_COUNT;
            expected_mask = expected_mask | FLAG_ESTIMATE_COUNT;
            extra_flags_checked = 1'b1;
          end
          ahb_read(address, value);
          if (!pass_abort && ((value ^ expected_value) & expected_mask) != 0) begin
            error($sformatf("%s: register 0x%03h read 0x%08h, model expects 0x%08h under mask 0x%08h",
                            label, address, value, expected_value, expected_mask));
          end
        end
        4'h3: begin
          wait_quiet();
          if (pass_first_slot && line == slot_end_line) stop = 1'b1;
        end
        4'h4, 4'h5, 4'h6: begin
          if (pass_reuse && leading) begin
            $display("PASS %s: leading reset command skipped", label);
          end else begin
            if (waiting_layers.size() != 0) error($sformatf("%s: %0d layer beats outstanding at a reset command", label, waiting_layers.size()));
            if (command[271:268] == 4'h4) begin
              core_reset_pulse(command[15:0] == 0 ? CORE_RESET_CYCLES : int'(command[15:0]), 1'b0);
            end else if (command[271:268] == 4'h5) begin
              ahb_reset_pulse(command[15:0] == 0 ? AHB_RESET_CYCLES : int'(command[15:0]));
            end else begin
              both_reset_pulse(command[15:0] == 0 ? CORE_RESET_CYCLES : int'(command[15:0]),
                               command[15:0] == 0 ? AHB_RESET_CYCLES : int'(command[15:0]), 1'b0);
            end
            need_config = 1'b1;
          end
        end
        4'h7: begin
          idle_cycles(int'(command[15:0]));
        end
        4'hF: begin
          stop = 1'b1;
        end
        default: begin
          error($sformatf("%s: stim line %0d holds unknown command %0h", label, line, command[271:268]));
          stop = 1'b1;
        end
      endcase
      line = line + 1;
    end

    aborted = pass_abort;
    if (aborted) begin
      smp_valid <= 1'b0;
      $display("PASS %s: aborted by the reset after %0d beats and %0d layer beats", label, beat, outputs_received - outputs_before);
      return;
    end
    wait_outputs(label);
    check_solve_gap();
    if (!pass_first_slot && expect_mem[expect_line] != {160{1'b1}}) begin
      error($sformatf("%s: the stream ended before expect line %0d", label, expect_line));
    end
    if (pass_extra_estimates > 0 && !extra_flags_checked) begin
      ahb_check(ADDR_FLAGS, FLAG_ESTIMATE_COUNT, FLAG_ESTIMATE_COUNT, {label, ": ESTIMATE_COUNT after surplus estimate beats"});
    end
    $display("PASS %s: done at cycle %0d after %0d cycles, %0d beats, %0d layer beats checked",
             label, cycle, cycle - start_cycle, beat, outputs_received - outputs_before);
  endtask

  // AHB reset alone while the core keeps working; the software then restores the configuration
  task automatic ahb_reset_midtraffic();
    logic [31:0] programmed [5];
    repeat (pass_ahb_reset_delay) @(negedge clk);
    $display("RESET ahb_hresetn alone at cycle %0d, %0d layer beats outstanding", cycle, waiting_layers.size());
    for (int i = 1; i <= 4; i++) programmed[i] = reg_image[i];
    ahb_reset_pulse(AHB_RESET_CYCLES);
    ahb_check(ADDR_NUM_RB, 32'd137, 32'hFFFF_FFFF, "NUM_RB after ahb_hresetn");
    ahb_check(ADDR_FORGET_K, 32'd4, 32'hFFFF_FFFF, "FORGET_K after ahb_hresetn");
    ahb_check(ADDR_DIAG_LOAD, 32'h100, 32'hFFFF_FFFF, "DIAG_LOAD after ahb_hresetn");
    ahb_check(ADDR_OUT_SHIFT, 32'd12, 32'hFFFF_FFFF, "OUT_SHIFT after ahb_hresetn");
    ahb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after ahb_hresetn");
    for (int i = 1; i <= 4; i++) ahb_write(12'(4 * i), programmed[i]);
    wait_configured();
  endtask

  // Start of every run: both resets at their minimum length from time zero

  task automatic initial_reset();
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(clk_period * $urandom_range(900, 100) / 1000.0);
    rst_n = 1'b1;
    $display("RESET initial rst_n released at cycle %0d", cycle);
    wait (ahb_hresetn === 1'b1);
  endtask

  initial begin
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    ahb_hready = 1'b1;
    ahb_hwdata = 32'h0;
    ahb_idle();
    ahb_fresh = 1'b0;
    ahb_checks_on = 1'b0;
    repeat (2) @(negedge hclk);
    ahb_checks_on = 1'b1;
    repeat (AHB_RESET_CYCLES - 2) @(negedge hclk);
    ahb_hresetn <= 1'b1;
    ahb_release_time = $realtime;
    ahb_fresh = 1'b1;
  end

  // Runs

  task automatic configure_stream(input int gap_percent, input int gap_max, input int ready_percent, input int ready_max);
    void'($value$plusargs("gap_percent=%d", gap_percent));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    pass_gaps = gap_percent > 0;
    gap_percent_setting = gap_percent;
    gap_max_setting = gap_max;
    backpressure_percent = ready_percent;
    backpressure_max = ready_max;
    backpressure_left = 0;
  endtask

  task automatic clear_options();
    pass_reuse = 1'b0;
    pass_preoffered = 1'b0;
    pass_first_slot = 1'b0;
    pass_ahb_reset_beat = -1;
    pass_ahb_reset_delay = 0;
    pass_extra_estimates = 0;
  endtask

  task automatic run_case(input string name);
    bit aborted;
    load_case(name);
    if (error_count != 0) return;
    clear_options();
    run_pass(name, aborted);
  endtask

  // Run a case with layer bounds, which must also end with no clamp and no saturated layer beat
  task automatic run_bounded_case(input string name);
    bit aborted;
    load_case(name);
    if (error_count != 0) return;
    load_bounds(name);
    if (error_count != 0) return;
    clear_options();
    run_pass(name, aborted);
    bounds_on = 1'b0;
    if (bound_misses != 0) begin
      error($sformatf("%s: %0d of %0d layer values outside the float solve's bounds, up to %0d LSB past", name,
                      bound_misses, bound_values, bound_worst));
    end else begin
      $display("PASS %s: %0d layer values within the float solve's bounds", name, bound_values);
    end
    ahb_check(ADDR_CLAMP_COUNT, 32'd0, 32'hFFFF_FFFF, {name, ": CLAMP_COUNT"});
    ahb_check(ADDR_SAT_COUNT, 32'd0, 32'hFFFF_FFFF, {name, ": SAT_COUNT"});
  endtask

  task automatic test_workload();
    logic [31:0] solve_register;
    configure_stream(0, 0, 0, 0);
    re_sum = 0;
    re_count = 0;
    re_min = 1 << 30;
    re_max = 0;
    solve_measured = 0;
    solve_max = 0;
    run_case(case_name);
    ahb_read(ADDR_SOLVE_CYCLES, solve_register);
    $display("WORKLOAD data beats accepted every %0d to %0d cycles over %0d intervals", re_min, re_max, re_count);
    $display("WORKLOAD SOLVE_CYCLES register reads %0d", solve_register);
    if (re_count == 0) begin
      error("no interval between data beats was measured");
    end else begin
      if (re_max > 11) error($sformatf("a data beat was accepted %0d cycles after the one before, over 11", re_max));
      $display("FIGURE re_cycles %0.3f", real'(re_sum) / real'(re_count));
    end
    if (solve_measured > 0) begin
      $display("WORKLOAD solve_cycles is measured at the ports, from the last estimate beat's acceptance until smp_ready rises after the beat behind it");
      $display("FIGURE solve_cycles %0d", solve_max);
      if (solve_register == 0 || solve_register > solve_max) begin
        error($sformatf("SOLVE_CYCLES reads %0d, measured at the ports %0d", solve_register, solve_max));
      end
    end else begin
      $display("WORKLOAD solve_cycles is read from SOLVE_CYCLES, as the first data beat did not follow the estimates at once");
      $display("FIGURE solve_cycles %0d", solve_register);
    end
    if (passthru_lag_min == 2 && passthru_lag_max == 2) begin
      $display("FIGURE passthru_latency %0d", passthru_lag_max);
    end else begin
      error($sformatf("pass-through latency measured %0d to %0d cycles", passthru_lag_min, passthru_lag_max));
    end
  endtask

  // A pass that a reset cuts short; returns once the reset has ended
  task automatic run_reset_pass(input string label, output bit aborted);
    inject_done = 1'b0;
    inject_armed = 1'b1;
    run_pass(label, aborted);
    if (!aborted) begin
      inject_armed = 1'b0;
      error($sformatf("%s: the pass ended before its reset was applied", label));
      return;
    end
    wait (inject_done);
  endtask

  task automatic test_resets();
    bit aborted;
    int rise_cycle;
    int waited;
    logic [31:0] value;

    configure_stream(0, 0, 20, 6);
    load_case(case_name);
    if (error_count != 0) return;
    if (slot_guard_first < 0 || slot_estimate_first < 0 || slot_data_first < 0) begin
      fatal($sformatf("case %s has no slot of guard period, estimates and data to reset in", case_name));
    end

    // Whole case, with its own reset commands
    clear_options();
    run_pass("resets/whole", aborted);

    // rst_n alone in the guard period, then the slot again on the held configuration
    clear_options();
    inject_both = 1'b0;
    inject_after = $urandom_range(slot_guard_last - 1, slot_guard_first);
    inject_wait = $urandom_range(11, 0);
    run_reset_pass("resets/guard", aborted);
    if (!aborted) return;
    rise_cycle = cycle;
    preoffer_first_beat();
    pass_reuse = 1'b1;
    pass_preoffered = 1'b1;
    pass_first_slot = 1'b1;
    run_pass("resets/after_guard_reset", aborted);
    waited = accept_cycle[0] - rise_cycle;
    $display("RESETS beat offered as rst_n rose was accepted %0d cycles later", waited);
    if (waited < RELEASE_QUIET_EDGES) error($sformatf("beat accepted %0d cycles after rst_n rose, before a configuration can have arrived", waited));
    for (int i = 1; i <= 4; i++) begin
      ahb_check(12'(4 * i), reg_image[i], 32'hFFFF_FFFF, "configuration register after rst_n alone");
    end

    // rst_n alone during the fold
    clear_options();
    pass_first_slot = 1'b1;
    choose_window(slot_guard_last, "fold");
    run_reset_pass("resets/fold", aborted);
    if (!aborted) return;
    pass_reuse = 1'b1;
    run_pass("resets/after_fold_reset", aborted);

    // rst_n alone during the solve
    clear_options();
    pass_first_slot = 1'b1;
    choose_window(slot_estimate_last, "solve");
    run_reset_pass("resets/solve", aborted);
    if (!aborted) return;
    pass_reuse = 1'b1;
    run_pass("resets/after_solve_reset", aborted);

    // ahb_hresetn alone while layer beats flow
    clear_options();
    pass_first_slot = 1'b1;
    pass_ahb_reset_beat = $urandom_range(slot_data_last, slot_data_first + 1);
    pass_ahb_reset_delay = $urandom_range(20, 0);
    run_pass("resets/ahb_alone", aborted);

    // Both resets at a random point of the slot
    clear_options();
    pass_first_slot = 1'b1;
    inject_both = 1'b1;
    inject_after = $urandom_range(slot_data_last - 1, slot_guard_first);
    inject_wait = $urandom_range(30, 0);
    run_reset_pass("resets/both", aborted);
    inject_both = 1'b0;
    if (!aborted) return;
    pass_reuse = 1'b1;
    run_pass("resets/after_both_reset", aborted);

    // Status reads zero while the core is in reset, configuration registers keep their values
    ahb_read(ADDR_SOLVE_CYCLES, value);
    if (value == 0) error("SOLVE_CYCLES reads zero after a solve");
    fork
      core_reset_pulse(6 * CORE_RESET_CYCLES, 1'b0);
      begin
        repeat (12) @(posedge hclk);
        ahb_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS during rst_n");
        ahb_check(ADDR_SOLVE_CYCLES, 32'h0, 32'hFFFF_FFFF, "SOLVE_CYCLES during rst_n");
        ahb_check(ADDR_FLAGS, 32'h0, 32'hFFFF_FFFF, "FLAGS during rst_n");
        ahb_check(ADDR_NUM_RB, reg_image[1], 32'hFFFF_FFFF, "NUM_RB during rst_n");
      end
    join
    wait_configured();
    ahb_check(ADDR_SOLVE_CYCLES, 32'h0, 32'hFFFF_FFFF, "SOLVE_CYCLES after rst_n");

    // A beat offered as rst_n rises waits while the AHB side is still in reset
    fork
      core_reset_pulse(CORE_RESET_CYCLES, 1'b0);
      ahb_reset_pulse(10 * AHB_RESET_CYCLES);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        preoffer(random_beat(), TAG_GUARD, 1'b1, -1, NO_LAYERS);
        pass_accepted = 0;
        while (pass_accepted == 0 && ahb_hresetn !== 1'b1) @(negedge clk);
        if (pass_accepted != 0) error("beat accepted while the AHB side was in reset, before any configuration");
      end
    join
    waited = 0;
    while (pass_accepted == 0 && waited < 2000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    smp_valid <= 1'b0;
    if (pass_accepted == 0) error("beat not accepted within 2000 cycles after ahb_hresetn rose");
    $display("RESETS beat accepted %0d cycles after ahb_hresetn rose", waited);
    idle_cycles(200);
  endtask

  function automatic int stim_line_of_beat(input int beat);
    int count;
    count = 0;
    for (int i = 0; i < stim_lines; i++) begin
      if (stim[i][271:268] == 4'h0) begin
        if (count == beat) return i;
        count = count + 1;
      end
    end
    return 0;
  endfunction

  task automatic preoffer_first_beat();
    logic [271:0] command;
    command = stim[stim_line_of_beat(0)];
    preoffer(command[255:0], command[257:256], command[258], 0, command[257:256] == TAG_DATA ? 0 : NO_LAYERS);
  endtask

  // Aim a reset into the fold or solve that follows a beat. The beat after it may be taken into the
  // skid buffer before the work starts, so the longer of the next two gaps of the last pass is used.
  task automatic choose_window(input int beat, input string what);
    int first_gap;
    int second_gap;
    int window;
    first_gap = accept_cycle[beat + 1] - accept_cycle[beat];
    second_gap = accept_cycle[beat + 2] - accept_cycle[beat + 1];
    inject_after = first_gap >= second_gap ? beat : beat + 1;
    window = first_gap >= second_gap ? first_gap : second_gap;
    inject_wait = window > 4 ? $urandom_range(window - 3, 2) : 0;
    $display("RESETS %s took %0d cycles after beat %0d in the last pass, rst_n falls %0d cycles into it",
             what, window, inject_after, inject_wait);
  endtask

  // One slot of random beats: a guard sample, then the estimates
  task automatic random_slot_start(input int estimates, input bit preoffered);
    if (preoffered) begin
      wait_accept();
    end else begin
      send_beat(random_beat(), TAG_GUARD, 1'b1, -1, NO_LAYERS);
    end
    for (int i = 0; i < estimates; i++) begin
      send_beat(random_beat(), TAG_ESTIMATE, i == estimates - 1, -1, NO_LAYERS);
    end
  endtask

  task automatic check_slot_flags(input string what);
    logic [31:0] flags;
    logic [31:0] status;
    repeat (64) @(posedge hclk);
    ahb_read(ADDR_FLAGS, flags);
    ahb_read(ADDR_STATUS, status);
    if ((flags & (FLAG_CONFIG_CLAMP | FLAG_ESTIMATE_COUNT)) != 0 || !status[8]) begin
      error($sformatf("%s: FLAGS 0x%02h STATUS 0x%03h, the core did not take the registers' configuration", what, flags, status));
    end
  endtask

  task automatic test_reset_sweep();
    int num_rb;
    int rise_cycle;
    int waited;
    int shortest_wait;
    int longest_wait;
    shortest_wait = 1 << 30;
    longest_wait = 0;
    configure_stream(0, 0, 0, 0);
    pass_abort = 1'b0;

    // ahb_hresetn in each hclk cycle of a configuration transfer; the core must end on the reset values
    for (int offset = 0; offset < 16; offset++) begin
      hclk_stretch = $urandom_range(2400, 1) / 1000.0;
      core_reset_pulse(CORE_RESET_CYCLES, 1'b0);
      wait_configured();
      ahb_write(ADDR_FORGET_K, 32'd0);
      ahb_write(ADDR_DIAG_LOAD, 32'h0A_BCDE);
      ahb_write(ADDR_OUT_SHIFT, 32'd3);
      repeat (40) @(posedge hclk);
      ahb_write(ADDR_NUM_RB, 32'd200);
      repeat (offset) @(negedge hclk);
      ahb_reset_pulse(AHB_RESET_CYCLES);
      ahb_check(ADDR_NUM_RB, 32'd137, 32'hFFFF_FFFF, "NUM_RB after ahb_hresetn");
      ahb_check(ADDR_FORGET_K, 32'd4, 32'hFFFF_FFFF, "FORGET_K after ahb_hresetn");
      ahb_check(ADDR_DIAG_LOAD, 32'h100, 32'hFFFF_FFFF, "DIAG_LOAD after ahb_hresetn");
      ahb_check(ADDR_OUT_SHIFT, 32'd12, 32'hFFFF_FFFF, "OUT_SHIFT after ahb_hresetn");
      wait_configured();
      random_slot_start(4 * 137, 1'b0);
      check_slot_flags($sformatf("ahb_hresetn %0d hclk cycles after the NUM_RB write", offset));
      $display("SWEEP ahb_hresetn at offset %0d done at cycle %0d", offset, cycle);
    end

    // rst_n at each clk offset of a configuration transfer; the core must end on the written values
    for (int offset = 0; offset < 32; offset++) begin
      num_rb = (offset % 2 == 0) ? 2 : 3;
      hclk_stretch = $urandom_range(2400, 1) / 1000.0;
      ahb_write(ADDR_NUM_RB, num_rb);
      repeat (offset) @(posedge clk);
      #(clk_period * $urandom_range(900, 100) / 1000.0);
      rst_n = 1'b0;
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      #(clk_period * $urandom_range(900, 100) / 1000.0);
      rst_n = 1'b1;
      rise_cycle = cycle;
      preoffer(random_beat(), TAG_GUARD, 1'b1, STIM_DEPTH - 1, NO_LAYERS);
      random_slot_start(4 * num_rb, 1'b1);
      waited = accept_cycle[STIM_DEPTH - 1] - rise_cycle;
      if (waited < shortest_wait) shortest_wait = waited;
      if (waited > longest_wait) longest_wait = waited;
      check_slot_flags($sformatf("rst_n %0d clk cycles after the NUM_RB write", offset));
      if (offset % 8 == 0) begin
        wait_quiet();
        for (int i = 0; i < 12 * num_rb; i++) begin
          send_beat(random_beat(), TAG_DATA, i == 12 * num_rb - 1, -1, ANY_LAYERS);
        end
        wait_quiet();
      end
      $display("SWEEP rst_n at offset %0d done at cycle %0d", offset, cycle);
    end
    $display("SWEEP first beat accepted %0d to %0d cycles after rst_n rose", shortest_wait, longest_wait);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] flags;

    // Write and read back in the first cycle after ahb_hresetn rises
    ahb_reset_pulse(AHB_RESET_CYCLES);
    ahb_write_read(ADDR_DIAG_LOAD, 32'h5A_5A5A, "first transfer after ahb_hresetn");
    ahb_reset_pulse(AHB_RESET_CYCLES);
    ahb_write_read(ADDR_OUT_SHIFT, 32'd7, "first transfer after ahb_hresetn");
    ahb_reset_pulse(AHB_RESET_CYCLES);

    // Reset values
    ahb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    for (int i = 1; i <= 4; i++) begin
      ahb_check(12'(4 * i), reset_value(12'(4 * i)), 32'hFFFF_FFFF, "reset value");
    end
    wait_configured();
    ahb_check(ADDR_STATUS, 32'h100, 32'hFFFF_FFFF, "STATUS once configured");
    ahb_check(ADDR_SOLVE_CYCLES, 32'h0, 32'hFFFF_FFFF, "SOLVE_CYCLES after reset");
    ahb_check(ADDR_FLAGS, 32'h0, 32'hFFFF_FFFF, "FLAGS after reset");
    ahb_check(ADDR_SAT_COUNT, 32'h0, 32'hFFFF_FFFF, "SAT_COUNT after reset");
    ahb_check(ADDR_CLAMP_COUNT, 32'h0, 32'hFFFF_FFFF, "CLAMP_COUNT after reset");
    ahb_check(ADDR_CLEAR, 32'h0, 32'hFFFF_FFFF, "CLEAR");

    // Read-write registers keep exactly their field's bits
    for (int i = 1; i <= 4; i++) begin
      ahb_write(12'(4 * i), 32'hFFFF_FFFF);
      ahb_check(12'(4 * i), field_mask(12'(4 * i)), 32'hFFFF_FFFF, "all ones written");
      value = $urandom;
      ahb_write_read(12'(4 * i), value, "back-to-back write and read");
      ahb_write(12'(4 * i), 32'h0);
      ahb_check(12'(4 * i), 32'h0, 32'hFFFF_FFFF, "zero written");
    end

    // Transfers that must not be taken
    ahb_write(ADDR_NUM_RB, 32'd77);
    ahb_write(ADDR_NUM_RB, 32'd99, 3'd1);
    ahb_write(ADDR_NUM_RB, 32'd98, 3'd0);
    ahb_begin();
    ahb_address(ADDR_NUM_RB, 1'b1, 3'd2);
    ahb_hsel <= 1'b0;
    @(negedge hclk);
    ahb_idle();
    ahb_hwdata <= 32'd11;
    @(negedge hclk);
    ahb_address(ADDR_NUM_RB, 1'b1, 3'd2);
    ahb_htrans <= 2'b01;
    @(negedge hclk);
    ahb_idle();
    ahb_hwdata <= 32'd12;
    @(negedge hclk);
    ahb_address(ADDR_NUM_RB, 1'b1, 3'd2);
    ahb_hready <= 1'b0;
    @(negedge hclk);
    ahb_idle();
    ahb_hready <= 1'b1;
    ahb_hwdata <= 32'd13;
    @(negedge hclk);
    ahb_check(ADDR_NUM_RB, 32'd77, 32'hFFFF_FFFF, "narrow, unselected, BUSY and not-ready writes ignored");
    ahb_read(ADDR_NUM_RB, value, 3'd0);
    if (value != 32'd77) error($sformatf("byte read of NUM_RB returned 0x%08h, not the whole word", value));

    // Unmapped and read-only addresses
    for (int i = 0; i < 6; i++) begin
      logic [11:0] unmapped;
      unmapped = (i == 0) ? 12'h018 : (i == 1) ? 12'h01C : (i == 2) ? 12'h034 : (i == 3) ? 12'h100 : (i == 4) ? 12'h7FC : 12'hFFC;
      ahb_write(unmapped, 32'hFFFF_FFFF);
      ahb_check(unmapped, 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    ahb_write(ADDR_ID, 32'h0);
    ahb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    for (int i = 1; i <= 4; i++) begin
      ahb_write(12'(4 * i), reset_value(12'(4 * i)));
    end
    wait_configured();

    // One data beat after the minimum reset gives one zero layer beat and DATA_NO_WEIGHTS
    send_beat(random_beat(), TAG_DATA, 1'b1, -1, ZERO_LAYERS_LAST);
    wait_quiet();
    ahb_check(ADDR_FLAGS, FLAG_DATA_NO_WEIGHTS, 32'hFFFF_FFFF, "FLAGS after a data beat without weights");

    // A reserved beat is dropped and flagged
    send_beat(random_beat(), TAG_RESERVED, 1'b0, -1, NO_LAYERS);
    wait_quiet();
    ahb_check(ADDR_FLAGS, FLAG_DATA_NO_WEIGHTS | FLAG_RESERVED_TAG, 32'hFFFF_FFFF, "FLAGS after a reserved beat");

    // CLEAR clears only on a word write of 1
    ahb_write(ADDR_CLEAR, 32'h0);
    ahb_write(ADDR_CLEAR, 32'h1, 3'd0);
    repeat (40) @(posedge hclk);
    ahb_check(ADDR_FLAGS, FLAG_DATA_NO_WEIGHTS | FLAG_RESERVED_TAG, 32'hFFFF_FFFF, "FLAGS after CLEAR of 0 and a byte CLEAR");
    ahb_write(ADDR_CLEAR, 32'h1);
    repeat (40) @(posedge hclk);
    ahb_check(ADDR_FLAGS, 32'h0, 32'hFFFF_FFFF, "FLAGS after CLEAR");

    // A guard symbol longer than 12 NUM_RB
    ahb_write(ADDR_NUM_RB, 32'd1);
    wait_configured();
    for (int i = 0; i < 13; i++) begin
      send_beat(random_beat(), TAG_GUARD, i == 12, -1, NO_LAYERS);
    end
    wait_quiet();
    ahb_check(ADDR_FLAGS, FLAG_GUARD_LENGTH, 32'hFFFF_FFFF, "FLAGS after 13 guard samples at NUM_RB 1");

    // An out-of-range NUM_RB is clamped when the next slot starts
    ahb_write(ADDR_NUM_RB, 32'd0);
    wait_configured();
    send_beat(random_beat(), TAG_DATA, 1'b1, -1, ZERO_LAYERS_LAST);
    send_beat(random_beat(), TAG_GUARD, 1'b1, -1, NO_LAYERS);
    wait_quiet();
    ahb_read(ADDR_FLAGS, flags);
    if (flags != (FLAG_GUARD_LENGTH | FLAG_DATA_NO_WEIGHTS | FLAG_CONFIG_CLAMP)) begin
      error($sformatf("FLAGS 0x%02h after NUM_RB 0 applied, expected 0x%02h", flags, FLAG_GUARD_LENGTH | FLAG_DATA_NO_WEIGHTS | FLAG_CONFIG_CLAMP));
    end
    ahb_check(ADDR_NUM_RB, 32'd0, 32'hFFFF_FFFF, "NUM_RB reads the written value, not the clamped one");
  endtask

  // Estimates straight after data: once free-running, once with gaps and a layer stream that stalls hard
  task automatic test_back_to_back();
    int held_before;
    for (int pass = 0; pass < 2 && error_count == 0; pass++) begin
      held_before = held_estimates;
      if (pass == 0) begin
        configure_stream(0, 0, 0, 0);
      end else begin
        configure_stream(30, 6, 60, 40);
      end
      run_case(case_name);
      $display("BACK_TO_BACK pass %0d: %0d estimate beats taken with layer beats outstanding", pass, held_estimates - held_before);
      if (held_estimates == held_before) begin
        error("no estimate beat was taken into the block while layer beats were outstanding, so the hazard went untested");
      end
    end
  endtask

  // Surplus estimate beats run the RB count past 255, and must be dropped
  task automatic test_surplus_estimates();
    bit aborted;
    configure_stream(5, 4, 20, 8);
    run_case(case_name);
    if (error_count != 0) return;
    clear_options();
    pass_extra_estimates = 4 * 260 - (slot_estimate_last - slot_estimate_first + 1);
    run_pass({case_name, "/surplus_estimates"}, aborted);
  endtask

  // Word writes in consecutive AHB cycles, so every data phase meets the next address phase
  task automatic ahb_write_burst(input logic [11:0] addresses [3], input logic [31:0] values [3]);
    ahb_begin();
    for (int i = 0; i <= 3; i++) begin
      if (i < 3) begin
        ahb_address(addresses[i], 1'b1, 3'd2);
      end else begin
        ahb_idle();
      end
      ahb_hwdata <= (i > 0) ? values[i - 1] : $urandom;
      @(negedge hclk);
    end
    ahb_hwdata <= $urandom;
    progress_cycle = cycle;
    for (int i = 0; i < 3; i++) begin
      if (is_config(addresses[i])) reg_image[addresses[i][4:2]] = values[i] & field_mask(addresses[i]);
    end
  endtask

  // NUM_RB and FORGET_K that travel in one configuration word must apply together. The OUT_SHIFT write
  // starts a transfer of the old word, and the new fields land while it is in flight, so the next word
  // carries both. Slot starts are swept across its arrival, at random hclk phases: the old word sets
  // ESTIMATE_COUNT (8 beats at NUM_RB 1), the new one CONFIG_CLAMP (FORGET_K 0), and both flags mean
  // a word that was never sent.
  task automatic test_config_word();
    logic [11:0] addresses [3];
    logic [31:0] values [3];
    logic [31:0] flags;
    int old_count;
    int new_count;
    int split_count;
    int offset;
    old_count = 0;
    new_count = 0;
    split_count = 0;
    configure_stream(0, 0, 0, 0);
    for (int round = 0; round < 48 && error_count == 0; round++) begin
      offset = 8 + round % 16;
      ahb_write(ADDR_NUM_RB, 32'd1);
      ahb_write(ADDR_FORGET_K, 32'd4);
      ahb_write(ADDR_CLEAR, 32'd1);
      repeat (40) @(negedge hclk);
      send_beat(random_beat(), TAG_DATA, 1'b1, -1, ANY_LAYERS);
      wait_quiet();

      addresses[0] = ADDR_OUT_SHIFT;
      values[0] = reg_image[4];
      addresses[1] = ADDR_NUM_RB;
      values[1] = 32'd2;
      addresses[2] = ADDR_FORGET_K;
      values[2] = 32'd0;
      hclk_stretch = $urandom_range(2400, 1) / 1000.0;
      @(negedge hclk);
      ahb_write_burst(addresses, values);
      align_clk();
      repeat (offset) @(negedge clk);
      for (int i = 0; i < 8; i++) begin
        send_beat(random_beat(), TAG_ESTIMATE, i == 7, -1, NO_LAYERS);
      end
      wait_quiet();
      ahb_read(ADDR_FLAGS, flags);
      case (flags & (FLAG_ESTIMATE_COUNT | FLAG_CONFIG_CLAMP))
        FLAG_ESTIMATE_COUNT: old_count = old_count + 1;
        FLAG_CONFIG_CLAMP: new_count = new_count + 1;
        32'h0: split_count = split_count + 1;
        default: error($sformatf("slot started %0d cycles after the writes applied FORGET_K 0 with NUM_RB 1 (FLAGS 0x%02h), a word that was never sent",
                                 offset, flags));
      endcase
    end
    $display("CONFIG_WORD slot starts on the old word %0d, on the new word %0d, on an intermediate word %0d", old_count, new_count, split_count);
    if (old_count == 0 || new_count == 0) error("the slot starts did not straddle the arrival of the configuration word");
  endtask

  // A beat held while a fold or solve runs keeps smp_ready low until the block takes it, so once the next
  // beat is in, STATUS must no longer report that fold or solve
  task automatic held_phase(input logic [1:0] tag, input int beats, input logic [2:0] busy_phase, input string what);
    logic [31:0] status;
    int first_count;
    int second_cycle;
    int read_cycle;
    int busy_reads;
    bit sent;
    first_count = accept_count;
    second_cycle = -1;
    busy_reads = 0;
    sent = 1'b0;
    fork
      begin
        for (int i = 0; i < beats; i++) begin
          send_beat(random_beat(), tag, i == beats - 1, -1, tag == TAG_DATA ? ANY_LAYERS : NO_LAYERS);
        end
        sent = 1'b1;
      end
      begin
        while (!sent && error_count == 0) begin
          if (second_cycle < 0 && accept_count >= first_count + 2) begin
            second_cycle = accept_history[(first_count + 2) % ACCEPT_HISTORY];
          end
          read_cycle = cycle;
          ahb_read(ADDR_STATUS, status);
          if (status[2:0] == busy_phase) begin
            busy_reads = busy_reads + 1;
            if (second_cycle >= 0 && read_cycle - STATUS_LAG_CYCLES > second_cycle) begin
              error($sformatf("%s: STATUS reports phase %0d at cycle %0d, although the beat after the held one was taken at cycle %0d",
                              what, status[2:0], read_cycle, second_cycle));
            end
          end
        end
      end
    join
    $display("HELD %s: second beat taken %0d cycles after the first, STATUS showed the phase in %0d reads",
             what, second_cycle - accept_history[(first_count + 1) % ACCEPT_HISTORY], busy_reads);
  endtask

  task automatic test_held_beat();
    configure_stream(0, 0, 0, 0);
    ahb_write(ADDR_NUM_RB, 32'd2);
    wait_configured();
    for (int i = 0; i < 24; i++) begin
      send_beat(random_beat(), TAG_GUARD, i == 23, -1, NO_LAYERS);
    end
    held_phase(TAG_ESTIMATE, 8, PHASE_FOLD, "first estimate beat behind the fold");
    held_phase(TAG_DATA, 24, PHASE_SOLVE, "first data beat behind the solve");
    wait_quiet();
  endtask

  // Offer one beat for at most limit cycles
  task automatic send_beat_within(input logic [255:0] data, input logic [1:0] tag, input logic last, input int entry,
                                  input int limit, output bit taken);
    int accepted_before;
    int waited;
    align_clk();
    smp_data <= data;
    smp_tag <= tag;
    smp_last <= last;
    smp_valid <= 1'b1;
    offer_index <= -1;
    offer_entry <= entry;
    offer_after_stall <= stalled;
    stalled = 1'b0;
    accepted_before = accept_count;
    waited = 0;
    do begin
      @(negedge clk);
      waited = waited + 1;
    end while (accept_count == accepted_before && waited < limit);
    taken = accept_count != accepted_before;
    if (taken) begin
      smp_valid <= 1'b0;
      smp_data <= random_beat();
    end
  endtask

  task automatic wait_outputs_within(input int limit, output bit done);
    int waited;
    waited = 0;
    align_clk();
    while (waiting_layers.size() != 0 && waited < limit) begin
      @(negedge clk);
      waited = waited + 1;
    end
    done = waiting_layers.size() == 0;
  endtask

  // Report a block that has stopped, then clear it with rst_n so that the next check starts clean. The offered
  // beat is withdrawn only while rst_n is low, since the source must hold it until it is taken.
  task automatic recover_from_hang(input string what);
    logic [31:0] status;
    ahb_read(ADDR_STATUS, status);
    error($sformatf("%s: the block stopped, smp_ready %0d, %0d layer beats outstanding, STATUS 0x%03h",
                    what, smp_ready, waiting_layers.size(), status));
    fork
      core_reset_pulse(CORE_RESET_CYCLES, 1'b0);
      begin
        wait (rst_n === 1'b0);
        @(negedge clk);
        smp_valid <= 1'b0;
      end
    join
    wait_configured();
  endtask

  // A complete set of estimates is solved, then the pattern follows back to back: E an estimate beat, L one with
  // smp_last, D a data beat, G a guard sample that ends its symbol. Every data beat is of RB 0, so it gives zero
  // layers when the last set solved before it had fewer than four beats.
  task automatic estimate_set_pattern(input int num_rb, input string pattern);
    logic [31:0] flags;
    logic [31:0] expected_flags;
    logic [1:0] tag;
    string label;
    string failure;
    int limit;
    int set_count;
    int data_count;
    int zero_count;
    int entry;
    bit set_open;
    bit set_closed;
    bit rb0_missing;
    bit taken;
    bit done;

    label = $sformatf("estimate sets %s at NUM_RB %0d", pattern, num_rb);
    limit = SET_TIMEOUT_BASE + SET_TIMEOUT_RB * num_rb;

    // Start a slot and solve a complete set
    ahb_write(ADDR_NUM_RB, num_rb);
    wait_configured();
    send_beat(random_beat(), TAG_DATA, 1'b1, -1, ANY_LAYERS);
    wait_quiet();
    ahb_write(ADDR_CLEAR, 32'd1);
    repeat (40) @(posedge hclk);
    for (int i = 0; i < 4 * num_rb; i++) begin
      send_beat(random_beat(), TAG_ESTIMATE, i == 4 * num_rb - 1, -1, NO_LAYERS);
    end
    wait_quiet();

    // Send the pattern
    expected_flags = 32'h0;
    set_open = 1'b0;
    set_count = 0;
    rb0_missing = 1'b0;
    data_count = 0;
    zero_count = 0;
    failure = "";
    for (int i = 0; i < pattern.len() && failure == ""; i++) begin
      entry = NO_LAYERS;
      set_closed = 1'b0;
      if (pattern[i] == "E" || pattern[i] == "L") begin
        tag = TAG_ESTIMATE;
        if (!set_open) set_count = 0;
        set_open = 1'b1;
        set_count = set_count + 1;
        set_closed = pattern[i] == "L";
      end else begin
        tag = (pattern[i] == "D") ? TAG_DATA : TAG_GUARD;
        set_closed = set_open;
      end
      if (set_closed) begin
        set_open = 1'b0;
        rb0_missing = set_count < 4;
        if (set_count != 4 * num_rb) expected_flags = expected_flags | FLAG_ESTIMATE_COUNT;
      end
      if (tag == TAG_DATA) begin
        entry = rb0_missing ? ZERO_LAYERS : ANY_LAYERS;
        data_count = data_count + 1;
        if (rb0_missing) zero_count = zero_count + 1;
      end
      send_beat_within(random_beat(), tag, pattern[i] == "L" || pattern[i] == "G", entry, limit, taken);
      if (!taken) failure = $sformatf("%s: beat %0d (%s) not taken within %0d cycles", label, i, pattern.substr(i, i), limit);
    end

    // Every data beat must give its layer beat
    if (failure == "") begin
      wait_outputs_within(limit, done);
      if (!done) failure = $sformatf("%s: layer beats missing %0d cycles after the last beat", label, limit);
    end
    if (failure != "") begin
      recover_from_hang(failure);
      return;
    end

    // Only the short sets may be flagged
    wait_quiet();
    repeat (16) @(posedge hclk);
    ahb_read(ADDR_FLAGS, flags);
    if (flags != expected_flags) begin
      error($sformatf("%s: FLAGS 0x%02h, expected 0x%02h", label, flags, expected_flags));
    end
    $display("ESTIMATE_SETS %s: %0d layer beats, %0d of them zero, FLAGS 0x%02h, done at cycle %0d",
             label, data_count, zero_count, flags, cycle);
  endtask

  task automatic test_estimate_sets();
    int num_rb [9] = '{2, 1, 5, 2, 2, 2, 2, 2, 1};
    string pattern [9] = '{"EDD", "EDD", "EDD", "LD", "EEDD", "EGED", "GEDD", "DEDED", "EEEED"};
    configure_stream(0, 0, 0, 0);
    for (int i = 0; i < 9; i++) begin
      estimate_set_pattern(num_rb[i], pattern[i]);
    end
  endtask

  // The slot's last estimate beat waits in the input buffer behind layer beats that lyr_ready holds back.
  // smp_ready rises one or two edges after the solve phase ends, and the count may take in either end cycle,
  // so SOLVE_CYCLES must lie from 4 below to 1 above the distance from the acceptance to that rise.
  task automatic test_solve_cycles_held();
    logic [31:0] value;
    int accepted;
    int rise;
    int gap;

    configure_stream(0, 0, 0, 0);
    ahb_write(ADDR_NUM_RB, 32'd2);
    wait_configured();
    send_beat(random_beat(), TAG_DATA, 1'b1, -1, ANY_LAYERS);
    for (int i = 0; i < 8; i++) begin
      send_beat(random_beat(), TAG_ESTIMATE, i == 7, -1, NO_LAYERS);
    end
    wait_quiet();

    // Hold the layer stream while two data beats go in
    backpressure_percent = 100;
    backpressure_left = 0;
    repeat (2) @(negedge clk);
    send_beat(random_beat(), TAG_DATA, 1'b0, -1, ANY_LAYERS);
    send_beat(random_beat(), TAG_DATA, 1'b1, -1, ANY_LAYERS);
    idle_cycles(50);

    // Send the last estimate beat, and free the layer stream 1000 cycles after its acceptance
    send_beat(random_beat(), TAG_ESTIMATE, 1'b1, -1, NO_LAYERS);
    accepted = accept_history[accept_count % ACCEPT_HISTORY];
    while (cycle < accepted + HELD_RELEASE_CYCLES) @(negedge clk);
    backpressure_percent = 0;

    // Find the edge at which smp_ready is high again
    rise = -1;
    while (rise < 0 && cycle < accepted + HELD_RELEASE_CYCLES + SET_TIMEOUT_BASE) begin
      @(posedge clk);
      if (smp_ready) rise = cycle;
    end
    if (rise < 0) begin
      error($sformatf("held estimate beat: smp_ready still low %0d cycles after the estimate beat was accepted", cycle - accepted));
      return;
    end
    gap = rise - accepted;
    while (cycle - rise < 4 * STATUS_LAG_CYCLES) @(negedge clk);
    ahb_read(ADDR_SOLVE_CYCLES, value);
    $display("SOLVE_CYCLES held estimate beat accepted at cycle %0d, smp_ready high again %0d cycles later, SOLVE_CYCLES reads %0d",
             accepted, gap, value);
    if (int'(value) < gap - 4 || int'(value) > gap + 1) begin
      error($sformatf("SOLVE_CYCLES reads %0d, but smp_ready rose %0d cycles after the last estimate beat was accepted", value, gap));
    end
  endtask

  // A set of estimates without smp_last ends at the next beat of tag 0 or 2, here after the source has been idle
  // for longer than the solve takes. That beat starts the solve, so the solve ends after its acceptance, and
  // smp_ready rises only once the solve has ended. SOLVE_CYCLES must therefore lie from the distance between the
  // two acceptances to 1 above the distance to that rise, the 1 for a count that takes in both end cycles.
  task automatic test_solve_cycles_idle();
    logic [1:0] closing_tag [2] = '{TAG_DATA, TAG_GUARD};
    string closing_name [2] = '{"data", "guard"};
    logic [31:0] value;
    int accepted;
    int closed;
    int rise;
    bit ready_fell;

    // Start a slot at NUM_RB 2
    configure_stream(0, 0, 0, 0);
    ahb_write(ADDR_NUM_RB, 32'd2);
    wait_configured();
    send_beat(random_beat(), TAG_DATA, 1'b1, -1, ANY_LAYERS);
    wait_quiet();

    for (int round = 0; round < 2; round++) begin
      // Send a whole set without smp_last, then idle
      for (int i = 0; i < 8; i++) begin
        send_beat(random_beat(), TAG_ESTIMATE, 1'b0, -1, NO_LAYERS);
      end
      accepted = accept_history[accept_count % ACCEPT_HISTORY];
      idle_cycles(SOLVE_IDLE_CYCLES);

      // Close the set with one beat of another tag
      send_beat(random_beat(), closing_tag[round], 1'b1, -1, closing_tag[round] == TAG_DATA ? ANY_LAYERS : NO_LAYERS);
      closed = accept_history[accept_count % ACCEPT_HISTORY];

      // Find the edge at which smp_ready is high again after the solve
      rise = -1;
      ready_fell = 1'b0;
      while (rise < 0 && cycle < closed + SET_TIMEOUT_BASE + 2 * SET_TIMEOUT_RB) begin
        @(posedge clk);
        if (!smp_ready) begin
          ready_fell = 1'b1;
        end else if (ready_fell) begin
          rise = cycle;
        end
      end
      if (rise < 0) begin
        error($sformatf("estimates closed by a %s beat: smp_ready %s within %0d cycles of that beat",
                        closing_name[round], ready_fell ? "fell but did not rise again" : "never fell", cycle - closed));
        return;
      end

      // Read the count once the status has crossed
      while (cycle - rise < 4 * STATUS_LAG_CYCLES) @(negedge clk);
      ahb_read(ADDR_SOLVE_CYCLES, value);
      $display("SOLVE_CYCLES estimates closed by a %s beat %0d cycles after the last estimate beat, smp_ready high again %0d cycles after it, SOLVE_CYCLES reads %0d",
               closing_name[round], closed - accepted, rise - accepted, value);
      if (int'(value) < closed - accepted || int'(value) > rise - accepted + 1) begin
        error($sformatf("SOLVE_CYCLES reads %0d, outside %0d to %0d: the last estimate beat was accepted %0d cycles before the %s beat and %0d before smp_ready rose",
                        value, closed - accepted, rise - accepted + 1, closed - accepted, closing_name[round], rise - accepted));
      end
      wait_quiet();
    end
  endtask

  // Read one register in every hclk cycle, each address phase meeting the previous data phase
  task automatic ahb_read_every_cycle(input logic [11:0] address, output logic [31:0] values [STATUS_READS]);
    ahb_begin();
    ahb_address(address, 1'b0, 3'd2);
    ahb_hwdata <= $urandom;
    for (int i = 0; i < STATUS_READS; i++) begin
      @(negedge hclk);
      values[i] = ahb_hrdata;
      if (i == STATUS_READS - 1) ahb_idle();
    end
    progress_cycle = cycle;
  endtask

  // ahb_hresetn around the end of a solve, from before it (held across it) to after it. Once the reset is released,
  // SOLVE_CYCLES may read zero until the status has crossed, then the new count, and never the count of the solve
  // before. Solves of 1 and 3 RBs alternate, so that the two counts differ, and each solve's length at the ports
  // places the reset in the next solve of its size.
  task automatic test_status_after_ahb_reset();
    logic [31:0] reads [STATUS_READS];
    logic [31:0] old_count;
    logic [31:0] new_count;
    int reset_offset [STATUS_RESET_ROUNDS] = '{0, -10, -10, -4, 2, 6};
    int ready_gap [4];
    int num_rb;
    int accepted;
    int rise;
    int reset_cycle;
    int hold_cycles;
    int stale_reads;
    int first_new;

    configure_stream(0, 0, 0, 0);
    ready_gap[1] = -1;
    ready_gap[3] = -1;
    old_count = 0;
    for (int round = -1; round < STATUS_RESET_ROUNDS && error_count == 0; round++) begin
      num_rb = (round % 2 == 0) ? 3 : 1;
      ahb_write(ADDR_NUM_RB, num_rb);
      wait_configured();
      send_beat(random_beat(), TAG_DATA, 1'b1, -1, ANY_LAYERS);
      for (int i = 0; i < 4 * num_rb; i++) begin
        send_beat(random_beat(), TAG_ESTIMATE, i == 4 * num_rb - 1, -1, NO_LAYERS);
      end
      accepted = accept_history[accept_count % ACCEPT_HISTORY];
      rise = -1;
      reset_cycle = -1;
      hold_cycles = $urandom_range(70, 30);
      fork
        // Find the end of the solve at the ports
        begin
          while (rise < 0 && cycle < accepted + SET_TIMEOUT_BASE + SET_TIMEOUT_RB * num_rb) begin
            @(posedge clk);
            if (smp_ready) rise = cycle;
          end
        end

        // Reset the AHB side at the offset from that end, or from its length in the last solve of this size
        if (round >= 0) begin
          if (ready_gap[num_rb] < 0 || reset_offset[round] >= 0) begin
            wait (rise >= 0 || cycle >= accepted + SET_TIMEOUT_BASE + SET_TIMEOUT_RB * num_rb);
            repeat (reset_offset[round]) @(posedge clk);
          end else begin
            while (cycle < accepted + ready_gap[num_rb] + reset_offset[round]) @(posedge clk);
          end
          reset_cycle = cycle;
          ahb_reset_pulse(hold_cycles);
          ahb_read_every_cycle(ADDR_SOLVE_CYCLES, reads);
        end
      join
      if (rise < 0) begin
        error($sformatf("status after ahb_hresetn: smp_ready still low %0d cycles after the last estimate beat", cycle - accepted));
        return;
      end
      ready_gap[num_rb] = rise - accepted;
      if (round < 0) begin
        wait_quiet();
        repeat (STATUS_LAG_CYCLES) @(negedge clk);
        ahb_read(ADDR_SOLVE_CYCLES, old_count);
        continue;
      end

      // Judge the reads against the counts of the last two solves
      new_count = reads[STATUS_READS - 1];
      if (new_count == 0 || new_count == old_count) begin
        error($sformatf("status after ahb_hresetn: SOLVE_CYCLES reads %0d after a solve of %0d RBs and %0d before it, so a stale value cannot be told apart",
                        new_count, num_rb, old_count));
      end
      stale_reads = 0;
      first_new = -1;
      for (int i = 0; i < STATUS_READS; i++) begin
        if (reads[i] == new_count && first_new < 0) first_new = i;
        if (reads[i] != 0 && reads[i] != new_count) begin
          stale_reads = stale_reads + 1;
          if (stale_reads == 1) begin
            error($sformatf("status after ahb_hresetn %0d clk cycles from the end of the solve: SOLVE_CYCLES read %0d in hclk cycle %0d after the release, expected 0 or %0d (%0d before the solve)",
                            reset_cycle - rise, reads[i], i + 1, new_count, old_count));
          end
        end
        if (i >= STATUS_SETTLE_READS && reads[i] != new_count) begin
          error($sformatf("status after ahb_hresetn %0d clk cycles from the end of the solve: SOLVE_CYCLES read %0d in hclk cycle %0d after the release, not yet %0d",
                          reset_cycle - rise, reads[i], i + 1, new_count));
          break;
        end
      end
      $display("STATUS_RESET round %0d: ahb_hresetn %0d clk cycles from the rise of smp_ready, held %0d hclk cycles; SOLVE_CYCLES %0d before the solve, %0d after it, first read in hclk cycle %0d, %0d stale reads",
               round, reset_cycle - rise, hold_cycles, old_count, new_count, first_new + 1, stale_reads);
      old_count = new_count;
    end
  endtask

  // rst_n falls between two rising edges of clk, and edge 1 is the first after the fall. The synchronized reset
  // acts at edge 3, so no beat may be taken from edge 3 on, and no layer beat offered from edge 4 on.
  task automatic reset_edge_check(input bit layers_in_flight, input int fall_permille);
    bit ready_at [RESET_WATCH_EDGES + 1];
    bit valid_at [RESET_WATCH_EDGES + 1];
    bit stop_source;
    bit armed;
    int accepted_before;
    int steady;
    int waited;
    string label;
    string ready_text;
    string valid_text;

    label = layers_in_flight ? "data beats with layer beats held" : "estimate beats in every cycle";
    backpressure_percent = layers_in_flight ? 100 : 0;
    backpressure_left = 0;
    stop_source = 1'b0;
    armed = 1'b0;
    fork
      // Offer a beat in every cycle, a new one after each acceptance
      begin
        align_clk();
        smp_data <= random_beat();
        smp_tag <= layers_in_flight ? TAG_DATA : TAG_ESTIMATE;
        smp_last <= 1'b0;
        smp_valid <= 1'b1;
        offer_index <= -1;
        offer_entry <= layers_in_flight ? ANY_LAYERS : NO_LAYERS;
        stalled = 1'b0;
        while (!stop_source) begin
          accepted_before = accept_count;
          @(negedge clk);
          if (accept_count != accepted_before) smp_data <= random_beat();
        end
        smp_valid <= 1'b0;
        stalled = 1'b1;
      end

      // Wait for a steady stream or for held layer beats, then drop rst_n inside a cycle
      begin
        steady = 0;
        waited = 0;
        while (!armed && waited < SET_TIMEOUT_BASE) begin
          @(posedge clk);
          waited = waited + 1;
          steady = smp_ready ? steady + 1 : 0;
          if (layers_in_flight ? (lyr_valid && waiting_layers.size() >= 2) : steady >= 4) armed = 1'b1;
        end
        if (!armed) begin
          error($sformatf("reset edges, %s: the stream never reached its state before the reset", label));
        end
        #(clk_period * fall_permille / 1000.0);
        rst_n = 1'b0;
        for (int k = 1; k <= RESET_WATCH_EDGES; k++) begin
          @(posedge clk);
          ready_at[k] = smp_ready;
          valid_at[k] = lyr_valid;
        end
        stop_source = 1'b1;
        repeat (CORE_RESET_CYCLES - RESET_WATCH_EDGES) @(posedge clk);
        #(clk_period * $urandom_range(900, 100) / 1000.0);
        rst_n = 1'b1;
      end
    join

    // Judge each edge
    ready_text = "";
    valid_text = "";
    for (int k = 1; k <= RESET_WATCH_EDGES; k++) begin
      ready_text = {ready_text, $sformatf(" %0d", ready_at[k])};
      valid_text = {valid_text, $sformatf(" %0d", valid_at[k])};
    end
    $display("RESET_EDGES %s, rst_n falls %0d/1000 into a cycle: smp_ready at edges 1 to %0d:%s, lyr_valid:%s",
             label, fall_permille, RESET_WATCH_EDGES, ready_text, valid_text);
    for (int k = 3; k <= RESET_WATCH_EDGES; k++) begin
      if (ready_at[k]) begin
        error($sformatf("reset edges, %s: smp_ready high at edge %0d after rst_n fell, when the core reset has acted", label, k));
        break;
      end
    end
    for (int k = 4; k <= RESET_WATCH_EDGES; k++) begin
      if (valid_at[k]) begin
        error($sformatf("reset edges, %s: lyr_valid high at edge %0d after rst_n fell, when the core reset has acted", label, k));
        break;
      end
    end
    backpressure_percent = 0;
    stalled = 1'b1;
    wait_configured();
  endtask

  task automatic test_reset_edges();
    bit layers_in_flight [3] = '{1'b0, 1'b0, 1'b1};
    int fall_permille [3] = '{250, 750, 500};
    configure_stream(0, 0, 0, 0);
    for (int i = 0; i < 3; i++) begin
      reset_edge_check(layers_in_flight[i], fall_permille[i]);
    end
    idle_cycles(200);
  endtask

  // Main sequence

  initial begin
    string run_case_name;
    real period_ns;
    test_se = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;
    smp_valid = 1'b0;
    smp_data = '0;
    smp_tag = 2'd0;
    smp_last = 1'b0;
    lyr_ready = 1'b1;
    cycle = 0;
    error_count = 0;
    error_limit = 10;
    progress_cycle = 0;
    checks_on = 1'b0;
    stalled = 1'b1;
    pass_abort = 1'b0;
    pass_accepted = 0;
    accept_count = 0;
    clk_fall_time = -1.0;
    hclk_fall_time = -1.0;
    outputs_received = 0;
    offer_index = -1;
    offer_entry = NO_LAYERS;
    offer_after_stall = 1'b1;
    rst_low_edges = 0;
    rst_high_edges = 0;
    prev_lyr_stall = 1'b0;
    prev_smp_stall = 1'b0;
    re_sum = 0;
    re_count = 0;
    re_min = 1 << 30;
    re_max = 0;
    solve_measured = 0;
    solve_max = 0;
    last_accept_cycle = 0;
    last_accept_tag = TAG_RESERVED;
    estimate_held = 1'b0;
    held_ready_reported = 1'b0;
    held_estimates = 0;
    solve_watch = 0;
    solve_from = 0;
    solve_ready_cycle = 0;
    solve_gap = 0;
    solve_first_stalled = 1'b1;
    clk_rise_time = -1.0;
    passthru_lag_min = 1000;
    passthru_lag_max = -1000;
    inject_both = 1'b0;
    inject_after = 0;
    inject_wait = 0;
    backpressure_percent = 0;
    backpressure_max = 1;
    backpressure_left = 0;
    pass_gaps = 1'b0;
    gap_percent_setting = 0;
    gap_max_setting = 1;
    clear_options();
    bounds_on = 1'b0;
    for (int i = 1; i <= 4; i++) reg_image[i] = reset_value(12'(4 * i));
    for (int i = 0; i < 4; i++) dl_history[i] = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("case=%s", run_case_name)) begin
      run_case_name = test_name;
      if (test_name == "backpressure") run_case_name = "workload";
    end
    case_name = run_case_name;
    if (!$value$plusargs("max_cycles=%d", cycle_limit)) cycle_limit = 2000000;
    if (!$value$plusargs("max_errors=%d", error_limit)) error_limit = 10;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.017;
    $display("RUN %s: clk period %0.3f ns, hclk period %0.3f ns", test_name, period_ns, 2 * HCLK_HALF);

    // Start checking once the minimum reset has acted
    fork
      begin
        repeat (RESET_ACT_EDGES) @(posedge clk);
        checks_on = 1'b1;
      end
    join_none
    initial_reset();

    case (test_name)
      "workload": test_workload();
      "backpressure": begin
        configure_stream(15, 8, 40, 24);
        run_case(case_name);
      end
      "resets": begin
        test_resets();
        if (error_count == 0) test_reset_edges();
      end
      "reset_sweep": begin
        test_reset_sweep();
        if (error_count == 0) test_status_after_ahb_reset();
      end
      "registers": test_registers();
      "errors": begin
        configure_stream(5, 4, 20, 8);
        run_case(case_name);
        if (error_count == 0) run_case("weights_reset");
        if (error_count == 0) run_case("solve_reset");
      end
      "cholesky_range": begin
        configure_stream(5, 4, 20, 8);
        run_case(case_name);
        if (error_count == 0) run_case("weak_pivots");
        if (error_count == 0) run_case("beam_interferer");
        if (error_count == 0) run_case("weak_pivots_clamp");
        if (error_count == 0) run_case("weak_pivots_range");
        if (error_count == 0) run_bounded_case("beam_weak_pivots");
        if (error_count == 0) run_bounded_case("close_layers");
      end
      "back_to_back": begin
        test_back_to_back();
        if (error_count == 0) test_estimate_sets();
      end
      "numrb129": test_surplus_estimates();
      "numrb136": begin
        configure_stream(5, 4, 20, 8);
        run_case(case_name);
        if (error_count == 0) run_case("numrb100");
      end
      "config_apply": begin
        configure_stream(5, 4, 20, 8);
        run_case(case_name);
        if (error_count == 0) test_config_word();
      end
      "manyfold": begin
        configure_stream(5, 4, 20, 8);
        run_case(case_name);
        if (error_count == 0) test_held_beat();
        if (error_count == 0) test_solve_cycles_held();
        if (error_count == 0) test_solve_cycles_idle();
        if (error_count == 0) run_case("fold_copy");
      end
      default: begin
        configure_stream(5, 4, 20, 8);
        run_case(case_name);
      end
    endcase

    wait_outputs("end of run");
    repeat (20) @(posedge clk);
    finish_bench();
  end

endmodule
