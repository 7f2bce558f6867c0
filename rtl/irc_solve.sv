// Solve engine: sequencer for matrix formation, factorization, substitution and weight words

module irc_solve #(
  parameter int LANES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_se,
  input  logic                         solve_start,
  input  logic [7:0]                   cfg_num_rb,
  input  logic [23:0]                  cfg_diag_load,
  input  logic [4:0]                   cfg_out_shift,
  input  logic [9:0]                   est_count,
  output logic                         solve_busy,
  output logic                         solve_done,
  output logic                         pivot_clamp,
  output logic                         ws_ce,
  output logic                         ws_we,
  output logic [9:0]                   ws_addr,
  output logic [255:0]                 ws_wdata,
  input  logic [255:0]                 ws_rdata,
  output logic                         cov_re,
  output logic [7:0]                   cov_addr,
  input  logic [127:0]                 cov_rdata,
  // lane operations
  output logic [LANES-1:0]             sol_valid,
  output logic [LANES-1:0][1:0]        sol_a_sel,
  output logic [LANES-1:0][59:0]       sol_a,
  output logic [LANES-1:0][59:0]       sol_b,
  output logic [LANES-1:0]             sol_conj,
  output logic [LANES-1:0]             sol_neg,
  output logic [LANES-1:0]             sol_first,
  output logic [LANES-1:0]             sol_last,
  output logic [LANES-1:0]             sol_acc,
  output logic [LANES-1:0]             sol_bias,
  output logic [LANES-1:0]             sol_flush,
  output logic [LANES-1:0][4:0]        sol_shift,
  output logic [LANES-1:0][7:0]        sol_tag,
  output logic [LANES-1:0][1:0]        bias_load,
  output logic [LANES-1:0][79:0]       bias_value,
  output logic [LANES-1:0][4:0]        bias_shift,
  input  logic [LANES-1:0]             res_valid,
  input  logic [LANES-1:0]             res_ext,
  input  logic [LANES-1:0][61:0]       res_re,
  input  logic [LANES-1:0][61:0]       res_im,
  input  logic [LANES-1:0][7:0]        res_tag,
  input  logic [LANES-1:0][59:0]       res_sat
);

  // Result kinds carried in the lane tag
  localparam logic [2:0] KindNone = 3'd0;
  localparam logic [2:0] KindWrite = 3'd1;
  localparam logic [2:0] KindWriteFinal = 3'd2;
  localparam logic [2:0] KindPivot = 3'd3;
  localparam logic [2:0] KindDiagonal = 3'd4;
  localparam logic [2:0] KindWeight = 3'd5;

  // Operand and shift sources
  localparam logic [1:0] ASelOwn = 2'd0;
  localparam logic [1:0] ASelForward = 2'd1;
  localparam logic [1:0] ASelHeld = 2'd2;
  localparam logic [1:0] BShared = 2'd0;
  localparam logic [1:0] BBeam = 2'd1;
  localparam logic [1:0] BPivot = 2'd2;
  localparam logic [1:0] BPower = 2'd3;
  localparam logic [2:0] ShiftLiteral = 3'd0;
  localparam logic [2:0] ShiftPivot = 3'd1;
  localparam logic [2:0] ShiftExponent = 3'd2;
  localparam logic [2:0] ShiftWeight = 3'd3;
  localparam logic [2:0] ShiftBack = 3'd4;
  localparam logic [2:0] ShiftLastScale = 3'd5;
  localparam logic [2:0] ShiftLastRound = 3'd6;
  localparam logic [1:0] BiasCovariance = 2'd0;
  localparam logic [1:0] BiasBeam = 2'd1;
  localparam logic [1:0] BiasOwn = 2'd2;

  // Phase lengths in slots; formation starts at its slot 4, because slots 0 to 3 hold no request
  localparam int FormSlots = 84;
  localparam int FactSlots = 117;
  localparam int SubSlots = 204;
  localparam int WeightSlots = 25;
  localparam int ZeroSlots = 6;
  localparam int PivotLastStart = 126;

  typedef struct packed {
    logic       valid;
    logic [1:0] a_sel;
    logic [5:0] own_addr;
    logic [1:0] b_src;
    logic       b_zero;
    logic       b_exp_table;
    logic [4:0] b_exp;
    logic       conj;
    logic       neg;
    logic       first;
    logic       last;
    logic       acc;
    logic       bias;
    logic       flush;
    logic [2:0] shift_mode;
    logic [4:0] shift;
    logic [2:0] row;
    logic [7:0] tag;
  } op_t;

  typedef struct packed {
    op_t        op;
    logic       beam_load;
    logic [2:0] beam_select;
    logic       bias_valid;
    logic [1:0] bias_src;
    logic       bias_reg;
    logic [5:0] bias_addr;
    logic       bias_round;
    logic [2:0] bias_row;
  } lane_desc_t;

  typedef struct packed {
    logic [5:0] shared_addr;
    logic       ws_valid;
    logic       ws_write;
    logic       cov_valid;
    logic [5:0] cov_entry;
    logic       cov_diagonal;
    logic       buffer_clear;
    logic       buffer_exponent;
    logic       pivot_start;
    logic [2:0] pivot_index;
  } common_desc_t;

  // Lower-triangle entry numbering and bank places; tables keep multiplies out of the run-time decode
  function automatic logic [5:0] triangle(input int i);
    case (i)
      1: return 6'd1;
      2: return 6'd3;
      3: return 6'd6;
      4: return 6'd10;
      5: return 6'd15;
      6: return 6'd21;
      7: return 6'd28;
      default: return 6'd0;
    endcase
  endfunction

  function automatic logic [5:0] a_global(input int i, input int k);
    return 6'(int'(triangle(i)) + k);
  endfunction

  function automatic logic [5:0] row_local(input int i, input int k);
    case (i)
      7: return 6'((k < 4) ? 2 * k + 1 : k + 4);
      3: return 6'(2 * k);
      6: return 6'((k < 5) ? 2 * k + 1 : k + 5);
      4: return 6'(2 * k);
      5: return 6'((k == 0) ? 3 : (k == 1) ? 6 : (k == 2) ? 8 : k + 6);
      2: return 6'((k == 0) ? 2 : (k == 1) ? 5 : 7);
      1: return 6'((k == 0) ? 1 : 4);
      default: return 6'd0;
    endcase
  endfunction

  // Row and column of bank place g of lane n, in formation order
  function automatic logic [5:0] bank_entry(input int n, input int g);
    logic [2:0] i;
    logic [2:0] k;
    case (n)
      0: begin
        i = (g < 8) ? ((g % 2 == 0) ? 3'd3 : 3'd7) : 3'd7;
        k = (g < 8) ? 3'(g / 2) : 3'(g - 4);
      end
      1: begin
        i = (g < 10) ? ((g % 2 == 0) ? 3'd4 : 3'd6) : 3'd6;
        k = (g < 10) ? 3'(g / 2) : 3'(g - 5);
      end
      default: begin
        case (g)
          0: {i, k} = {3'd0, 3'd0};
          1: {i, k} = {3'd1, 3'd0};
          2: {i, k} = {3'd2, 3'd0};
          3: {i, k} = {3'd5, 3'd0};
          4: {i, k} = {3'd1, 3'd1};
          5: {i, k} = {3'd2, 3'd1};
          6: {i, k} = {3'd5, 3'd1};
          7: {i, k} = {3'd2, 3'd2};
          default: {i, k} = {3'd5, 3'(g - 6)};
        endcase
      end
    endcase
    return {i, k};
  endfunction

  // Bank places of every lane, indexed by the group in five-bit two's complement so that group -1,
  // which the full pass decodes while form_group is 0, keeps its place
  typedef logic [2:0][31:0][5:0] bank_table_t;

  function automatic bank_table_t bank_table();
    bank_table_t places;
    for (int n = 0; n < 3; n++) begin
      for (int g = 0; g < 32; g++) begin
        places[n][g] = bank_entry(n, (g < 16) ? g : g - 32);
      end
    end
    return places;
  endfunction

  localparam bank_table_t BankPlaces = bank_table();

  // Upper-triangle entry e(i, j) of the covariance, i <= j
  function automatic logic [5:0] covariance_entry(input int i, input int j);
    logic [5:0] row_start;
    case (i)
      1: row_start = 6'd8;
      2: row_start = 6'd15;
      3: row_start = 6'd21;
      4: row_start = 6'd26;
      5: row_start = 6'd30;
      6: row_start = 6'd33;
      7: row_start = 6'd35;
      default: row_start = 6'd0;
    endcase
    return row_start + 6'(j - i);
  endfunction

  // Factorization steps: column and each lane's row (8 = idle)
  function automatic logic [15:0] fact_step(input int g);
    case (g)
      0: return {4'd1, 4'd3, 4'd4, 4'd1};
      1: return {4'd1, 4'd7, 4'd6, 4'd2};
      2: return {4'd1, 4'd8, 4'd8, 4'd5};
      3: return {4'd2, 4'd3, 4'd4, 4'd2};
      4: return {4'd2, 4'd7, 4'd6, 4'd5};
      5: return {4'd3, 4'd3, 4'd4, 4'd5};
      6: return {4'd3, 4'd7, 4'd6, 4'd8};
      7: return {4'd4, 4'd7, 4'd4, 4'd5};
      8: return {4'd4, 4'd8, 4'd6, 4'd8};
      9: return {4'd5, 4'd7, 4'd6, 4'd5};
      10: return {4'd6, 4'd7, 4'd6, 4'd8};
      default: return {4'd7, 4'd7, 4'd8, 4'd8};
    endcase
  endfunction

  function automatic int column_offset(input int k);
    case (k)
      1: return 0;
      2: return 3;
      3: return 5;
      4: return 7;
      5: return 9;
      6: return 10;
      default: return 11;
    endcase
  endfunction

  // Pivot loop starts: each period covers the loop's lane steps and the write-back of the next column
  function automatic int loop_start(input int j);
    case (j)
      0: return 0;
      1: return 24;
      2: return 42;
      3: return 60;
      default: return 78 + 16 * (j - 4);
    endcase
  endfunction

  // Lane and slot offset of a layer in substitution and weights
  function automatic int chain_lane(input int c);
    return (c < 3) ? c : (LANES > 3) ? 3 : 0;
  endfunction

  function automatic logic [5:0] column_local(input int c, input int i);
    return 6'(((c == 3 && LANES == 3) ? 20 : 12) + i);
  endfunction

  // Substitution windows: 0 to 7 forward rows, 8 to 14 back rows 6 to 0, 15 the last back update
  function automatic int window_early(input int w);
    if (w <= 7) begin
      return (w >= 1) ? w - 1 : 0;
    end
    return (w <= 14) ? w - 8 : 0;
  endfunction

  // Window 8 scales row 7 in two passes, so its one term, which takes W of row 7, waits three slots more
  function automatic int window_last(input int w);
    int early;
    early = window_early(w);
    if (w == 0) begin
      return 0;
    end
    if (w == 8) begin
      return 9;
    end
    return (early <= 4) ? 6 : 2 * early - 2;
  endfunction

  function automatic int window_pre(input int w);
    int early;
    early = window_early(w);
    return (early <= 2) ? 0 : (early >= 4) ? 2 : 1;
  endfunction

  function automatic int window_first(input int w);
    if (w == 0 || window_early(w) == 0) begin
      return window_last(w);
    end
    return (window_pre(w) > 0) ? -2 * window_pre(w) : 2;
  endfunction

  // Parameters of a substitution window, looked up at run time so one decoder serves every window
  typedef struct packed {
    logic              forward;
    logic              back;
    logic              scale;
    logic              scale_back;
    logic              scale_final;
    logic              scale_last_row;
    logic [2:0]        scale_row;
    logic [2:0]        row;
    logic [2:0]        early;
    logic [1:0]        pre;
    logic [3:0]        last;
    logic              zero;
  } window_t;

  typedef struct packed {
    logic signed [5:0] first;
    logic [4:0]        period;
  } window_time_t;

  typedef struct packed {
    op_t        op;
    logic [5:0] shared;
  } window_slot_t;

  function automatic window_t window_table(input int w);
    window_t t;
    t = '0;
    if (w <= 15) begin
      t.forward = (w <= 7);
      t.back = (w >= 8 && w <= 14);
      t.scale = (w >= 1);
      t.scale_back = (w >= 9);
      t.scale_final = (w >= 8);
      t.scale_last_row = (w == 8);
      t.scale_row = 3'((w <= 8) ? w - 1 : 15 - w);
      t.row = 3'((w <= 7) ? w : 14 - w);
      t.early = 3'(window_early(w));
      t.pre = 2'(window_pre(w));
      t.last = 4'(window_last(w));
      t.zero = (w == 0);
    end
    return t;
  endfunction

  // Build the window tables at elaboration
  typedef window_t [15:0] window_list_t;
  typedef window_time_t [15:0] window_time_list_t;

  function automatic window_list_t window_list();
    window_list_t windows;
    for (int w = 0; w < 16; w++) begin
      windows[w] = window_table(w);
    end
    return windows;
  endfunction

  function automatic window_time_list_t window_time_list();
    window_time_list_t times;
    for (int w = 0; w < 16; w++) begin
      times[w].first = 6'(window_first(w));
      times[w].period = 5'(window_last(w) + 6);
    end
    return times;
  endfunction

  localparam window_list_t WindowTable = window_list();
  localparam window_time_list_t WindowTiming = window_time_list();

  function automatic window_time_t window_timing(input logic [4:0] w);
    window_time_t t;
    t = '0;
    for (int i = 0; i < 16; i++) begin
      if (w == 5'(i)) begin
        t = WindowTiming[i];
      end
    end
    return t;
  endfunction

  function automatic window_t window_params(input logic [4:0] w);
    window_t t;
    t = '0;
    for (int i = 0; i < 16; i++) begin
      if (w == 5'(i)) begin
        t = WindowTable[i];
      end
    end
    return t;
  endfunction

  // Early term of window t at offset v, or -1. Terms sit at even offsets only, so the halving is an
  // arithmetic shift.
  function automatic int window_term(input int pre, input int early, input int v);
    int term;
    term = pre + (v >>> 1);
    if (v < 0 && !v[0] && term >= 0) begin
      return term;
    end else if (v >= 2 && !v[0] && term - 1 < early) begin
      return term - 1;
    end
    return -1;
  endfunction

  // Decode the operation of chain c at offset v from the start of window t, with its shared-port address
  function automatic window_slot_t window_op(input window_t t, input int v, input int c);
    op_t        d;
    logic [5:0] shared;
    int         e;
    int         r;
    int         k;
    d = '0;
    shared = '0;
    e = window_term(int'(t.pre), int'(t.early), v);
    r = int'(t.row);
    d.acc = (c == 3);
    if (v == 0 && t.scale) begin
      // Scale by Y2 of the previous row; row 7 accumulates T Y2 at 2^(x_7 - 27) for the rounding pass below
      d.valid = 1'b1;
      d.a_sel = ASelForward;
      d.b_src = BShared;
      d.neg = t.scale_back;
      d.bias = t.scale_back;
      d.first = 1'b1;
      d.last = !t.scale_last_row;
      d.shift = 5'd27;
      d.shift_mode = t.scale_last_row ? ShiftLastScale : ShiftLiteral;
      d.tag = {t.scale_final ? KindWriteFinal : KindWrite, 5'(column_local(c, int'(t.scale_row)))};
      shared = a_global(int'(t.scale_row), int'(t.scale_row));
    end else if (v == 3 && t.scale_last_row) begin
      // Round the accumulated row 7 by x_7 to W of row 7
      d.valid = 1'b1;
      d.flush = 1'b1;
      d.first = 1'b1;
      d.last = 1'b1;
      d.shift_mode = ShiftLastRound;
      d.tag = {KindWriteFinal, 5'(column_local(c, int'(t.scale_row)))};
    end else if ((t.forward || t.back) && v == int'(t.last)) begin
      d.valid = 1'b1;
      d.last = 1'b1;
      d.first = (t.early == 3'd0);
      k = t.forward ? r - 1 : r + 1;
      d.a_sel = (t.last == 4'd6 || t.scale_last_row) ? ASelForward : ASelOwn;
      d.own_addr = column_local(c, k);
      d.b_src = BShared;
      d.shift_mode = t.back ? ShiftBack : ShiftPivot;
      d.shift = 5'(k);
      d.row = 3'(r);
      shared = t.forward ? a_global(r, r - 1) : a_global(r + 1, r);
      if (t.zero) begin
        // H 2^10 of row 0 alone
        d.b_src = BPower;
        d.b_zero = 1'b1;
        d.bias = 1'b1;
        d.shift_mode = ShiftLiteral;
        d.shift = 5'd0;
      end else if (t.forward) begin
        d.neg = 1'b1;
        d.bias = (t.early == 3'd0);
      end else begin
        d.conj = 1'b1;
      end
    end else if ((t.forward || t.back) && e >= 0) begin
      k = t.forward ? e : r + 2 + e;
      d.valid = 1'b1;
      d.first = (e == 0);
      d.own_addr = column_local(c, k);
      d.b_src = BShared;
      d.shift_mode = t.back ? ShiftBack : ShiftPivot;
      d.shift = 5'(k);
      d.row = 3'(r);
      d.neg = t.forward;
      d.conj = t.back;
      d.bias = t.forward && e == 0;
      shared = t.forward ? a_global(r, e) : a_global(k, r);
    end
    return {d, shared};
  endfunction

  // Bias of chain c: forward rows load H 2^10 from the weight store, back rows read Z
  function automatic int beam_bias_offset(input int c);
    case (c)
      1: return 1;
      2: return 2;
      0: return 3;
      default: return 4;
    endcase
  endfunction

  // Control state

  typedef enum logic [2:0] {
    StateIdle,
    StateForm,
    StateFact,
    StateSub,
    StateWeights,
    StateZero,
    StateDrain
  } state_t;

  state_t     state;
  logic [7:0] slot;
  logic [7:0] rb;
  logic [9:0] ws_base;
  logic [7:0] cov_base;
  logic [3:0] window;
  logic signed [6:0] offset;
  logic [7:0] pivot_slot;
  logic       pivot_run;
  logic [4:0] drain;
  logic [3:0] form_group;
  logic [2:0] form_pos;
  logic       rb_last;
  logic [7:0] num_rb;

  assign rb_last = (rb + 8'd1 >= num_rb);

  window_t      window_now;
  window_t      window_next;
  window_time_t timing_now;
  logic [5:0]   first_next;
  logic [5:0]   window_period;

  assign window_period = {1'b0, timing_now.period};

  // Look up the parameters of the current and the next window as the window advances
  logic window_reset;
  logic window_advance;

  assign window_reset = (state == StateFact && slot == 8'(FactSlots - 1));
  assign window_advance = (state == StateSub && offset == 7'(window_period) - 7'sd1 && window != 4'd15);

  // Count the offset from the start of the next window alongside the offset itself
  logic signed [6:0] offset_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_now <= '0;
      window_next <= '0;
      timing_now <= '0;
      first_next <= '0;
      offset_ahead <= '0;
    end else if (window_reset) begin
      window_now <= window_params(5'd0);
      window_next <= window_params(5'd1);
      timing_now <= window_timing(5'd0);
      first_next <= window_timing(5'd1).first;
      offset_ahead <= -7'sd4 - 7'(window_timing(5'd0).period);
    end else if (window_advance) begin
      window_now <= window_next;
      window_next <= window_params({1'b0, window} + 5'd2);
      timing_now <= window_timing({1'b0, window} + 5'd1);
      first_next <= window_timing({1'b0, window} + 5'd2).first;
      offset_ahead <= -7'(window_timing({1'b0, window} + 5'd1).period);
    end else begin
      offset_ahead <= offset_ahead + 7'sd1;
    end
  end

  // Decode the factorization steps of the next slot: the pre-forms of the loop started six slots
  // earlier and the Y2 updates of the loop started thirteen slots earlier
  typedef struct packed {
    logic       valid;
    logic [2:0] column;
    logic [3:0] step;
    logic       parity;
  } fact_pos_t;

  function automatic fact_pos_t fact_position(input logic [7:0] slot_value, input int lag);
    fact_pos_t f;
    int        s;
    int        j;
    int        d;
    int        step;
    f = '0;
    s = int'(slot_value);
    j = -1;
    for (int l = 0; l < 7; l++) begin
      if (s - lag >= loop_start(l)) begin
        j = l;
      end
    end
    d = s - lag - loop_start(j);
    step = column_offset(j + 1) + d / 2;
    if (j >= 0 && d % 2 == 0 && step < 12) begin
      f.valid = 1'b1;
      f.column = 3'(j);
      f.step = 4'(step);
      f.parity = 1'((d / 2) % 2);
    end
    return f;
  endfunction

  // Build the step of every factorization slot at elaboration, entry t for slot t + 1
  typedef fact_pos_t [FactSlots-1:0] fact_list_t;

  function automatic fact_list_t fact_list(input int lag);
    fact_list_t steps;
    for (int t = 0; t < FactSlots; t++) begin
      steps[t] = fact_position(8'(t + 1), lag);
    end
    return steps;
  endfunction

  localparam fact_list_t FactPre = fact_list(6);
  localparam fact_list_t FactUpdate = fact_list(13);
  localparam fact_pos_t FactPreIdle = fact_position(8'd6, 6);
  localparam fact_pos_t FactUpdateIdle = fact_position(8'd6, 13);

  fact_pos_t fact_pre;
  fact_pos_t fact_update;

  // Look the steps up by slot, so the decode stays a shallow function of the slot bits
  always_ff @(posedge clk) begin
    fact_pos_t pre;
    fact_pos_t update;
    pre = FactPreIdle;
    update = FactUpdateIdle;
    if (state == StateFact) begin
      for (int t = 0; t < FactSlots; t++) begin
        if (slot == 8'(t)) begin
          pre = FactPre[t];
          update = FactUpdate[t];
        end
      end
    end
    if (!rst_n) begin
      fact_pre <= '0;
      fact_update <= '0;
    end else begin
      fact_pre <= pre;
      fact_update <= update;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= StateIdle;
      slot <= '0;
      rb <= '0;
      ws_base <= '0;
      cov_base <= '0;
      window <= '0;
      offset <= '0;
      pivot_slot <= '0;
      pivot_run <= 1'b0;
      drain <= '0;
      form_group <= '0;
      form_pos <= '0;
      num_rb <= '0;
      solve_busy <= 1'b0;
      solve_done <= 1'b0;
    end else begin
      solve_done <= 1'b0;
      slot <= slot + 8'd1;
      if (pivot_run) begin
        pivot_slot <= pivot_slot + 8'd1;
        pivot_run <= (pivot_slot != 8'(PivotLastStart));
      end
      case (state)
        StateIdle: begin
          if (solve_start) begin
            rb <= '0;
            ws_base <= '0;
            cov_base <= '0;
            num_rb <= cfg_num_rb;
            solve_busy <= 1'b1;
            if ({2'd0, est_count} < 12'd4) begin
              state <= StateZero;
              slot <= '0;
            end else begin
              state <= StateForm;
              slot <= 8'd4;
            end
          end
        end
        StateForm: begin
          // Count the five-slot groups of the full pass from slot 16
          if (slot == 8'd15) begin
            form_group <= '0;
            form_pos <= '0;
          end else if (form_pos == 3'd4) begin
            form_group <= form_group + 4'd1;
            form_pos <= '0;
          end else begin
            form_pos <= form_pos + 3'd1;
          end
          // Loop 0 reads d_0 six slots before its first lane operation, so it starts under formation
          if (slot == 8'(FormSlots - 7)) begin
            pivot_slot <= '0;
            pivot_run <= 1'b1;
          end
          if (slot == 8'(FormSlots - 1)) begin
            state <= StateFact;
            slot <= 8'd6;
          end
        end
        StateFact: begin
          if (slot == 8'(FactSlots - 1)) begin
            state <= StateSub;
            slot <= '0;
            window <= '0;
            offset <= -7'sd4;
          end
        end
        StateSub: begin
          if (offset == 7'(window_period) - 7'sd1 && window != 4'd15) begin
            window <= window + 4'd1;
            offset <= '0;
          end else begin
            offset <= offset + 7'sd1;
          end
          if (slot == 8'(SubSlots - 1)) begin
            state <= StateWeights;
            slot <= '0;
          end
        end
        StateWeights, StateZero: begin
          if ((state == StateWeights && slot == 8'(WeightSlots - 1)) || (state == StateZero && slot == 8'(ZeroSlots - 1))) begin
            if (rb_last) begin
              state <= StateDrain;
              slot <= '0;
              drain <= '0;
            end else begin
              rb <= rb + 8'd1;
              ws_base <= ws_base + 10'd5;
              if (rb[3:0] == 4'd15) begin
                cov_base <= cov_base + 8'd18;
              end
              if ({2'd0, est_count} < ({2'd0, rb, 2'd0} + 12'd8)) begin
                state <= StateZero;
                slot <= '0;
              end else begin
                state <= StateForm;
                slot <= 8'd4;
              end
            end
          end
        end
        StateDrain: begin
          drain <= drain + 5'd1;
          if (drain == 5'd4) begin
            state <= StateIdle;
            solve_busy <= 1'b0;
            solve_done <= 1'b1;
          end
        end
        default: state <= StateIdle;
      endcase
    end
  end

  // Decode substitution one cycle ahead of its issue, so the window decode has a cycle of its own. The
  // substitution phase is one slot longer to keep its distance to the weight phase.
  lane_desc_t [LANES-1:0] sub_next_lane;
  logic [5:0]             sub_next_shared;
  logic                   sub_next_ws_valid;
  logic [2:0]             sub_next_ws_word;
  lane_desc_t [LANES-1:0] sub_lane;
  logic [5:0]             sub_shared;
  logic                   sub_ws_valid;
  logic [2:0]             sub_ws_word;

  always_comb begin
    int           u;
    int           n;
    int           c;
    int           v;
    int           ww;
    int           uu;
    logic         active;
    int           first;
    window_t      win;
    window_slot_t decoded;
    u = int'(offset);
    win = '0;
    uu = 0;
    v = 0;
    active = 1'b0;
    first = 0;
    decoded = '0;
    sub_next_lane = '0;
    sub_next_shared = '0;
    sub_next_ws_valid = 1'b0;
    sub_next_ws_word = '0;
    if (state == StateSub && slot < 8'(SubSlots - 1)) begin
      // Operations of this window, and the early part of the next one
      for (n = 0; n < LANES; n++) begin
        for (c = 0; c < 4; c++) begin
          for (ww = 0; ww < 2; ww++) begin
            win = (ww == 0) ? window_now : window_next;
            first = (ww == 0) ? int'(timing_now.first) : int'($signed(first_next));
            uu = (ww == 0) ? u : int'(offset_ahead);
            active = (ww == 0) || (offset_ahead >= -7'sd4);
            v = uu - ((c == 3) ? 1 : 0);
            if (chain_lane(c) == n && active) begin
              decoded = window_op(win, v, c);
              if (decoded.op.valid) begin
                sub_next_lane[n].op = decoded.op;
              end
              // Operations on the shared port in one slot read the same entry, so their addresses are ORed
              if (decoded.op.valid && decoded.op.b_src == BShared) begin
                sub_next_shared = sub_next_shared | decoded.shared;
              end
              // H 2^10 of a forward row
              if (win.forward && uu == first + beam_bias_offset(c)) begin
                sub_next_lane[n].bias_valid = 1'b1;
                sub_next_lane[n].bias_src = BiasBeam;
                sub_next_lane[n].bias_reg = (c == 3);
                sub_next_lane[n].beam_load = 1'b1;
                sub_next_lane[n].beam_select = win.row;
                sub_next_ws_valid = 1'b1;
                sub_next_ws_word = 3'(c);
              end
              // Z of a back row, read two slots on
              if (win.scale_back && uu == -4 + ((c == 3) ? 1 : 0)) begin
                sub_next_lane[n].bias_valid = 1'b1;
                sub_next_lane[n].bias_src = BiasOwn;
                sub_next_lane[n].bias_reg = (c == 3);
                sub_next_lane[n].bias_addr = column_local(c, int'(win.scale_row));
                sub_next_lane[n].bias_round = 1'b1;
                sub_next_lane[n].bias_row = win.scale_row;
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_lane <= '0;
      sub_shared <= '0;
      sub_ws_valid <= 1'b0;
      sub_ws_word <= '0;
    end else begin
      sub_lane <= sub_next_lane;
      sub_shared <= sub_next_shared;
      sub_ws_valid <= sub_next_ws_valid;
      sub_ws_word <= sub_next_ws_word;
    end
  end

  // Generate the descriptor of the slot issued four cycles from now

  lane_desc_t   [LANES-1:0] gen_lane;
  common_desc_t             gen_common;
  logic [2:0]               gen_ws_word;

  always_comb begin
    int s;
    int g;
    int p;
    int n;
    int i;
    int k;
    int j;
    logic [5:0]  entry;
    logic [15:0] fact;
    int          c;
    int          v;
    logic [7:0]  diagonal_offset;
    logic [7:0]  bias_offset;
    logic [4:0]  store_offset;
    gen_common = '0;
    gen_ws_word = '0;
    gen_lane = '0;
    s = int'(slot);
    g = 0;
    p = 0;
    i = 0;
    k = 0;
    entry = '0;
    fact = '0;
    c = 0;
    v = 0;
    diagonal_offset = slot - 8'd4;
    bias_offset = slot - 8'd5;
    store_offset = slot[4:0] - 5'd12;
    case (state)
      StateForm: begin
        // Diagonal pass: F_ii for the block exponent
        if (s >= 4 && s < 16) begin
          g = int'(diagonal_offset[7:2]);
          p = int'(diagonal_offset[1:0]);
          gen_common.ws_valid = 1'b1;
          gen_ws_word = 3'(p);
          for (n = 0; n < 3; n++) begin
            i = n + 3 * g;
            if (i < 8) begin
              gen_lane[n].op.valid = 1'b1;
              gen_lane[n].op.own_addr = 6'(28 + i);
              gen_lane[n].op.b_src = BBeam;
              gen_lane[n].beam_load = 1'b1;
              gen_lane[n].beam_select = 3'(i);
              gen_lane[n].op.conj = 1'b1;
              gen_lane[n].op.first = (p == 0);
              gen_lane[n].op.bias = (p == 0);
              gen_lane[n].op.last = (p == 3);
              gen_lane[n].op.acc = 1'(g + 1);
              gen_lane[n].op.tag = {KindDiagonal, 5'd0};
            end
          end
        end
        if (s >= 5 && s < 17) begin
          g = int'(bias_offset[7:2]);
          n = int'(bias_offset[1:0]);
          i = n + 3 * g;
          if (n < 3 && i < 8) begin
            gen_lane[n].bias_valid = 1'b1;
            gen_lane[n].bias_src = BiasCovariance;
            gen_lane[n].bias_reg = 1'(g + 1);
            gen_common.cov_valid = 1'b1;
            gen_common.cov_entry = covariance_entry(i, i);
            gen_common.cov_diagonal = 1'b1;
          end
        end
        // Full pass: four products a lane, then the rounding pass of the previous entry
        if (s >= 19) begin
          g = (int'(form_pos) >= 3) ? int'(form_group) : int'(form_group) - 1;
          p = (int'(form_pos) >= 3) ? int'(form_pos) - 3 : int'(form_pos) + 2;
          if (p < 4 && g < 12) begin
            gen_common.ws_valid = 1'b1;
            gen_ws_word = 3'(p);
            for (n = 0; n < 3; n++) begin
              entry = BankPlaces[n][g[4:0]];
              gen_lane[n].op.valid = 1'b1;
              gen_lane[n].op.own_addr = 6'(28 + int'(entry[5:3]));
              gen_lane[n].op.b_src = BBeam;
              gen_lane[n].beam_load = 1'b1;
              gen_lane[n].beam_select = entry[2:0];
              gen_lane[n].op.conj = 1'b1;
              gen_lane[n].op.first = (p == 0);
              gen_lane[n].op.bias = (p == 0);
              gen_lane[n].op.acc = 1'(g);
            end
          end
          if (p == 4 && g >= 1 && g <= 12) begin
            for (n = 0; n < 3; n++) begin
              gen_lane[n].op.valid = 1'b1;
              gen_lane[n].op.flush = 1'b1;
              gen_lane[n].op.first = 1'b1;
              gen_lane[n].op.last = 1'b1;
              gen_lane[n].op.acc = 1'(g - 1);
              gen_lane[n].op.shift_mode = ShiftExponent;
              gen_lane[n].op.tag = {KindWrite, 5'(g - 1)};
            end
          end
        end
        if (s >= 16) begin
          g = int'(form_group);
          n = int'(form_pos);
          if (n < 3 && g < 12) begin
            entry = BankPlaces[n][g[4:0]];
            gen_lane[n].bias_valid = 1'b1;
            gen_lane[n].bias_src = BiasCovariance;
            gen_lane[n].bias_reg = 1'(g);
            gen_common.cov_valid = 1'b1;
            gen_common.cov_entry = covariance_entry(int'(entry[2:0]), int'(entry[5:3]));
            gen_common.cov_diagonal = (entry[5:3] == entry[2:0]);
          end
        end
      end
      StateFact: begin
        // Pre-forms at even slots, Y2 updates at odd slots; the loops' ranges never overlap, so
        // only the latest loop started six (or thirteen) slots ago can own this slot
        if (fact_pre.valid) begin
          j = int'(fact_pre.column);
          fact = fact_step(int'(fact_pre.step));
          k = int'(fact[15:12]);
          gen_common.shared_addr = a_global(k, j);
          for (n = 0; n < 3; n++) begin
            i = int'(fact[11 - 4 * n -: 4]);
            if (i < 8) begin
              gen_lane[n].op.valid = 1'b1;
              gen_lane[n].op.own_addr = row_local(i, j);
              gen_lane[n].op.b_src = BShared;
              gen_lane[n].op.conj = 1'b1;
              gen_lane[n].op.first = 1'b1;
              gen_lane[n].op.last = 1'b1;
              gen_lane[n].op.shift_mode = ShiftPivot;
              gen_lane[n].op.shift = 5'(j);
              gen_lane[n].op.tag = (i == k && k == j + 1) ? {KindPivot, 5'd0} : {KindNone, 5'd0};
            end
          end
        end
        if (fact_update.valid) begin
          j = int'(fact_update.column);
          fact = fact_step(int'(fact_update.step));
          k = int'(fact[15:12]);
          for (n = 0; n < 3; n++) begin
            i = int'(fact[11 - 4 * n -: 4]);
            if (i < 8 && !(i == k && k == j + 1)) begin
              gen_lane[n].op.valid = 1'b1;
              gen_lane[n].op.a_sel = ASelHeld;
              gen_lane[n].op.b_src = BPivot;
              gen_lane[n].op.neg = 1'b1;
              gen_lane[n].op.first = 1'b1;
              gen_lane[n].op.last = 1'b1;
              gen_lane[n].op.bias = 1'b1;
              gen_lane[n].op.acc = fact_update.parity;
              gen_lane[n].op.shift = 5'd27;
              gen_lane[n].op.tag = {KindWrite, 5'(row_local(i, k))};
              gen_lane[n].bias_valid = 1'b1;
              gen_lane[n].bias_src = BiasOwn;
              gen_lane[n].bias_reg = fact_update.parity;
              gen_lane[n].bias_addr = row_local(i, k);
            end
          end
        end
      end

      StateSub: begin
        gen_lane = sub_lane;
        gen_common.shared_addr = sub_shared;
        gen_common.ws_valid = sub_ws_valid;
        gen_ws_word = sub_ws_word;
      end
      StateWeights: begin
        begin
          for (n = 0; n < LANES; n++) begin
            for (c = 0; c < 4; c++) begin
              v = s - ((c == 3) ? 1 : 0);
              if (chain_lane(c) == n && v >= 0 && v < 16 && !v[0]) begin
                gen_lane[n].op.valid = 1'b1;
                gen_lane[n].op.own_addr = column_local(c, int'(v[3:1]));
                gen_lane[n].op.b_src = BPower;
                gen_lane[n].op.b_exp_table = 1'b1;
                gen_lane[n].op.b_exp = {2'd0, v[3:1]};
                gen_lane[n].op.first = 1'b1;
                gen_lane[n].op.last = 1'b1;
                gen_lane[n].op.shift_mode = ShiftWeight;
                gen_lane[n].op.tag = {KindWeight, 2'd0, v[1], 2'(c)};
              end
            end
          end
          // Exponent word first, then each word once its last weight has landed in the buffer
          gen_common.buffer_exponent = (s == 2);
          if (s == 3) begin
            gen_common.ws_valid = 1'b1;
            gen_common.ws_write = 1'b1;
            gen_ws_word = 3'd4;
          end
          if (s >= 12 && s <= 24 && store_offset[1:0] == 2'd0) begin
            gen_common.ws_valid = 1'b1;
            gen_common.ws_write = 1'b1;
            gen_ws_word = store_offset[4:2];
          end
        end
      end
      StateZero: begin
        gen_common.buffer_clear = (s == 0);
        if (s >= 1 && s <= 5) begin
          gen_common.ws_valid = 1'b1;
          gen_common.ws_write = 1'b1;
          gen_ws_word = 3'(s - 1);
        end
      end
      default: begin
      end
    endcase
    // Pivot loop starts
    for (j = 0; j < 8; j++) begin
      if (pivot_run && int'(pivot_slot) == loop_start(j)) begin
        gen_common.pivot_start = 1'b1;
        gen_common.pivot_index = 3'(j);
      end
    end
  end

  // Descriptor pipeline: stage 1 drives the weight-store and covariance requests, stage 2 the
  // register-file reads, stage 3 the lane issue, stage 4 the pivot start and the covariance bias
  // loads, stages 6 and 7 the own-port bias reads and loads

  // Pivot shifts z, from 0 to 28, and the back substitution's scale shifts z' = max(z, floor) and x = z' - z
  logic [4:0] shift_table [8];
  logic [4:0] row_scale [8];
  logic [4:0] row_extra [8];
  logic [4:0] weight_floor;

  lane_desc_t   [LANES-1:0] lane_1;
  lane_desc_t   [LANES-1:0] lane_2;
  lane_desc_t   [LANES-1:0] lane_3;
  common_desc_t             common_1;
  logic [5:0]               shared_addr_2;
  logic                     cov_odd_2;
  logic                     cov_diagonal_2;
  logic                     pivot_start_2;
  logic [2:0]               pivot_index_2;
  logic                     pivot_start_3;
  logic [2:0]               pivot_index_3;
  logic                     pivot_start_4;
  logic [2:0]               pivot_index_4;
  logic [LANES-1:0]         own_bias_4;
  logic [LANES-1:0]         own_bias_5;
  logic [LANES-1:0]         own_bias_6;
  logic [LANES-1:0]         own_bias_7;
  logic [LANES-1:0]         own_reg_4;
  logic [LANES-1:0]         own_reg_5;
  logic [LANES-1:0]         own_reg_6;
  logic [LANES-1:0]         own_reg_7;
  logic [LANES-1:0][5:0]    own_addr_4;
  logic [LANES-1:0][5:0]    own_addr_5;
  logic [LANES-1:0][5:0]    own_addr_6;
  logic [LANES-1:0]         own_round_4;
  logic [LANES-1:0]         own_round_5;
  logic [LANES-1:0]         own_round_6;
  logic [LANES-1:0][2:0]    own_row_4;
  logic [LANES-1:0][2:0]    own_row_5;
  logic [LANES-1:0][2:0]    own_row_6;
  logic [LANES-1:0][4:0]    own_shift_7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_1 <= '0;
      lane_2 <= '0;
      lane_3 <= '0;
      common_1 <= '0;
      pivot_start_2 <= 1'b0;
      pivot_start_3 <= 1'b0;
      pivot_start_4 <= 1'b0;
      own_bias_4 <= '0;
      own_bias_5 <= '0;
      own_bias_6 <= '0;
      own_bias_7 <= '0;
    end else begin
      lane_1 <= gen_lane;
      lane_2 <= lane_1;
      lane_3 <= lane_2;
      common_1 <= gen_common;
      pivot_start_2 <= common_1.pivot_start;
      pivot_start_3 <= pivot_start_2;
      pivot_start_4 <= pivot_start_3;
      for (int n = 0; n < LANES; n++) begin
        own_bias_4[n] <= lane_3[n].bias_valid && lane_3[n].bias_src == BiasOwn;
      end
      own_bias_5 <= own_bias_4;
      own_bias_6 <= own_bias_5;
      own_bias_7 <= own_bias_6;
    end
  end

  always_ff @(posedge clk) begin
    shared_addr_2 <= common_1.shared_addr;
    cov_odd_2 <= common_1.cov_entry[0];
    cov_diagonal_2 <= common_1.cov_diagonal;
    pivot_index_2 <= common_1.pivot_index;
    pivot_index_3 <= pivot_index_2;
    pivot_index_4 <= pivot_index_3;
    for (int n = 0; n < LANES; n++) begin
      own_reg_4[n] <= lane_3[n].bias_reg;
      own_addr_4[n] <= lane_3[n].bias_addr;
      own_round_4[n] <= lane_3[n].bias_round;
      own_row_4[n] <= lane_3[n].bias_row;
    end
    own_round_5 <= own_round_4;
    own_round_6 <= own_round_5;
    own_row_5 <= own_row_4;
    own_row_6 <= own_row_5;
    for (int n = 0; n < LANES; n++) begin
      own_shift_7[n] <= own_round_6[n] ? row_extra[own_row_6[n]] : 5'd0;
    end
    own_reg_5 <= own_reg_4;
    own_reg_6 <= own_reg_5;
    own_reg_7 <= own_reg_6;
    own_addr_5 <= own_addr_4;
    own_addr_6 <= own_addr_5;
  end

  // Weight-store and covariance requests

  assign ws_ce = common_1.ws_valid;
  assign ws_we = common_1.ws_write;
  assign cov_re = common_1.cov_valid;

  always_ff @(posedge clk) begin
    ws_addr <= ws_base + {7'd0, gen_ws_word};
    cov_addr <= cov_base + {3'd0, gen_common.cov_entry[5:1]};
  end

  // Covariance bias: 64 conj(C) plus 64 DIAG_LOAD on the diagonal, added one cycle after the read
  logic signed [31:0] cov_re_part;
  logic signed [31:0] cov_im_part;
  logic               cov_diagonal_3;
  logic signed [39:0] cov_bias_re;
  logic signed [39:0] cov_bias_im;

  always_ff @(posedge clk) begin
    cov_re_part <= cov_odd_2 ? cov_rdata[95:64] : cov_rdata[31:0];
    cov_im_part <= cov_odd_2 ? cov_rdata[127:96] : cov_rdata[63:32];
    cov_diagonal_3 <= cov_diagonal_2;
  end

  // Register the covariance bias and load it one cycle after the issue stage, so every bias reaches the
  // lanes straight from a register
  logic [LANES-1:0] cov_load_4;
  logic [LANES-1:0] cov_reg_4;

  always_ff @(posedge clk) begin
    cov_bias_re <= (40'(cov_re_part) + (cov_diagonal_3 ? {16'd0, cfg_diag_load} : 40'd0)) <<< 6;
    cov_bias_im <= (-40'(cov_im_part)) <<< 6;
    for (int n = 0; n < LANES; n++) begin
      cov_reg_4[n] <= lane_3[n].bias_reg;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_load_4 <= '0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        cov_load_4[n] <= lane_3[n].bias_valid && lane_3[n].bias_src == BiasCovariance;
      end
    end
  end

  // Register file and pivot unit

  logic [LANES-1:0]       rf_lane_write;
  logic [LANES-1:0][4:0]  rf_lane_addr;
  logic [LANES-1:0][5:0]  rf_read_addr;
  logic [LANES-1:0][59:0] rf_read_data;
  logic [LANES-1:0]       rf_beam_load;
  logic [LANES-1:0][2:0]  rf_beam_select;
  logic [LANES-1:0][59:0] rf_beam_data;
  logic [59:0]            rf_shared_data;
  logic [2:0]             pivot_read_index;
  logic signed [29:0]     pivot_read_data;
  logic                   pivot_write;
  logic [2:0]             pivot_write_addr;
  logic [29:0]            pivot_write_data;
  logic                   pivot_shift_valid;
  logic [4:0]             pivot_shift;
  logic                   pivot_clamp_d;
  logic                   pivot_y2_valid;
  logic [28:0]            pivot_y2;
  logic [2:0]             pivot_index;
  logic                   pivot_next_valid;
  logic signed [29:0]     pivot_next_value;
  logic                   pivot_busy;
  logic                   pivot_q_valid;
  logic [28:0]            pivot_q_value;

  for (genvar n = 0; n < LANES; n++) begin : g_port
    assign rf_read_addr[n] = own_bias_6[n] ? own_addr_6[n] : lane_2[n].op.own_addr;
    assign rf_beam_load[n] = lane_2[n].beam_load;
    assign rf_beam_select[n] = lane_2[n].beam_select;
    assign rf_lane_write[n] = res_valid[n] && !res_ext[n]
                              && (res_tag[n][7:5] == KindWrite || res_tag[n][7:5] == KindWriteFinal);
    assign rf_lane_addr[n] = res_tag[n][4:0];
  end

  always_comb begin
    if (pivot_y2_valid) begin
      pivot_write = 1'b1;
      pivot_write_addr = pivot_index;
      pivot_write_data = {1'b0, pivot_y2};
    end else begin
      pivot_write = pivot_next_valid;
      pivot_write_addr = pivot_index + 3'd1;
      pivot_write_data = pivot_next_value;
    end
  end

  irc_solve_rf #(
    .LANES (LANES)
  ) u_rf (
    .clk              (clk),
    .lane_write       (rf_lane_write),
    .lane_write_addr  (rf_lane_addr),
    .lane_write_data  (res_sat),
    .pivot_write      (pivot_write),
    .pivot_write_addr (pivot_write_addr),
    .pivot_write_data (pivot_write_data),
    .lane_read_addr   (rf_read_addr),
    .lane_read_data   (rf_read_data),
    .beam_load        (rf_beam_load),
    .beam_select      (rf_beam_select),
    .beam_data        (rf_beam_data),
    .shared_read_addr (shared_addr_2),
    .shared_read_data (rf_shared_data),
    .pivot_read_addr  (pivot_read_index),
    .pivot_read_data  (pivot_read_data),
    .ws_rdata         (ws_rdata)
  );

  always_comb begin
    pivot_q_valid = 1'b0;
    pivot_q_value = '0;
    for (int n = 0; n < LANES; n++) begin
      if (res_valid[n] && res_tag[n][7:5] == KindPivot) begin
        pivot_q_valid = 1'b1;
        pivot_q_value = res_sat[n][28:0];
      end
    end
  end

  irc_pivot u_pivot (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (pivot_start_4),
    .start_index (pivot_index_4),
    .start_next  (pivot_index_4 != 3'd7),
    .read_index  (pivot_read_index),
    .read_data   (pivot_read_data),
    .q_valid     (pivot_q_valid),
    .q_value     (pivot_q_value),
    .shift_valid (pivot_shift_valid),
    .shift       (pivot_shift),
    .clamp       (pivot_clamp_d),
    .y2_valid    (pivot_y2_valid),
    .y2          (pivot_y2),
    .index       (pivot_index),
    .next_valid  (pivot_next_valid),
    .next_value  (pivot_next_value),
    .busy        (pivot_busy)
  );

  // Write the pivot shifts and the scale shifts as each pivot's z arrives
  always_ff @(posedge clk) begin
    if (pivot_shift_valid) begin
      shift_table[pivot_index] <= pivot_shift;
      row_scale[pivot_index] <= (weight_floor > pivot_shift) ? weight_floor : pivot_shift;
      row_extra[pivot_index] <= (weight_floor > pivot_shift) ? weight_floor - pivot_shift : 5'd0;
    end
  end

  // Block exponent, weight scale and output exponent

  logic [5:0]  diagonal_bits;
  logic [4:0]  block_exponent;
  logic [5:0]  weight_bits;
  logic [5:0]  weight_shift;
  logic [4:0]  out_exponent;
  logic        out_clamped;
  logic        rb_begin;

  assign rb_begin = (state == StateForm && slot == 8'd4);

  // Re F_ii stays below 2^38 for any input widths (four s16 squares, 64 C_ii and 64 DIAG_LOAD)
  function automatic logic [5:0] bit_length(input logic [38:0] x);
    logic [5:0] length;
    length = '0;
    for (int b = 0; b < 39; b++) begin
      if (x[b]) begin
        length = 6'(b + 1);
      end
    end
    return length;
  endfunction

  // Bit length of a signed part after saturation to 30 bits, taken from the wide result: a part that
  // saturates has length 29 either way, which keeps the saturating compare out of this path
  function automatic logic [4:0] signed_length(input logic [61:0] x);
    logic [61:0] magnitude;
    logic [4:0]  length;
    magnitude = x[61] ? ~x : x;
    length = '0;
    for (int b = 0; b < 29; b++) begin
      if (magnitude[b]) begin
        length = 5'(b + 1);
      end
    end
    if (|magnitude[61:29]) begin
      length = 5'd29;
    end
    return length;
  endfunction

  // Take bit lengths of the lane results first, and their maximum in the next cycle
  logic [LANES-1:0]       diagonal_valid;
  logic [LANES-1:0][5:0]  diagonal_length;
  logic [LANES-1:0][1:0]  weight_valid;
  logic [LANES-1:0][11:0] weight_length;

  always_ff @(posedge clk) begin
    logic [2:0]  row;
    logic [61:0] part_value;
    for (int n = 0; n < LANES; n++) begin
      row = 3'(res_tag[n][4:0] - ((res_tag[n][4:0] >= 5'd20) ? 5'd20 : 5'd12));
      diagonal_valid[n] <= res_valid[n] && res_tag[n][7:5] == KindDiagonal;
      diagonal_length[n] <= bit_length(res_re[n][38:0]);
      for (int part = 0; part < 2; part++) begin
        part_value = (part == 0) ? res_re[n] : res_im[n];
        weight_valid[n][part] <= res_valid[n] && res_tag[n][7:5] == KindWriteFinal && part_value != 62'd0;
        weight_length[n][6 * part +: 6] <= {1'b0, signed_length(part_value)} + {1'b0, row_scale[row]};
      end
    end
  end

  // Reduce the candidates and the running maximum in a balanced tree
  localparam int Candidates = 2 * LANES + 1;

  function automatic logic [5:0] maximum(input logic [Candidates-1:0][5:0] values);
    logic [Candidates-1:0][5:0] level;
    level = values;
    for (int step = 1; step < Candidates; step = 2 * step) begin
      for (int i = 0; i + step < Candidates; i = i + 2 * step) begin
        if (level[i + step] > level[i]) begin
          level[i] = level[i + step];
        end
      end
    end
    return level[0];
  endfunction

  always_ff @(posedge clk) begin
    logic [Candidates-1:0][5:0] diagonal_candidates;
    logic [Candidates-1:0][5:0] weight_candidates;
    diagonal_candidates = '0;
    weight_candidates = '0;
    diagonal_candidates[2 * LANES] = diagonal_bits;
    weight_candidates[2 * LANES] = weight_bits;
    for (int n = 0; n < LANES; n++) begin
      diagonal_candidates[n] = diagonal_valid[n] ? diagonal_length[n] : 6'd0;
      for (int part = 0; part < 2; part++) begin
        weight_candidates[2 * n + part] = weight_valid[n][part] ? weight_length[n][6 * part +: 6] : 6'd0;
      end
    end
    if (rb_begin) begin
      diagonal_bits <= '0;
      weight_bits <= '0;
    end else begin
      diagonal_bits <= maximum(diagonal_candidates);
      weight_bits <= maximum(weight_candidates);
    end
    block_exponent <= (diagonal_bits > 6'd29) ? 5'(diagonal_bits - 6'd29) : 5'd0;
    weight_shift <= (weight_bits > 6'd15) ? weight_bits - 6'd15 : 6'd0;
  end

  // Floor of the back substitution's scale shift: 9 + e_r - p, clamped to 0 to 27, with p = floor((bitlen(DIAG_LOAD)
  // - 1) / 2), or 0 at DIAG_LOAD 0
  function automatic logic [3:0] load_half_bits(input logic [23:0] x);
    logic [3:0] half;
    half = '0;
    for (int b = 1; b < 24; b++) begin
      if (x[b]) begin
        half = 4'(b / 2);
      end
    end
    return half;
  endfunction

  always_ff @(posedge clk) begin
    logic signed [6:0] floor_value;
    floor_value = 7'sd9 + $signed({2'd0, block_exponent}) - $signed({3'd0, load_half_bits(cfg_diag_load)});
    weight_floor <= (floor_value < 7'sd0) ? 5'd0 : (floor_value > 7'sd27) ? 5'd27 : floor_value[4:0];
  end

  always_comb begin
    logic signed [7:0] exponent;
    exponent = 8'sd40 + $signed({3'd0, block_exponent}) - $signed({2'd0, weight_shift}) - $signed({3'd0, cfg_out_shift});
    out_clamped = (exponent < 8'sd0) || (exponent > 8'sd31);
    out_exponent = (exponent < 8'sd0) ? 5'd0 : (exponent > 8'sd31) ? 5'd31 : exponent[4:0];
  end

  // Weight word buffer

  function automatic logic [15:0] sat16(input logic [61:0] x);
    if ($signed(x) > 62'sd32767) begin
      return 16'h7fff;
    end else if ($signed(x) < -62'sd32768) begin
      return 16'h8000;
    end
    return x[15:0];
  endfunction

  logic [255:0] buffer;

  always_ff @(posedge clk) begin
    if (common_1.buffer_clear) begin
      buffer <= '0;
    end else if (common_1.buffer_exponent) begin
      buffer <= {251'd0, out_exponent};
    end else begin
      // Write each word at a constant offset. Yosys writes a variable-offset write back as a part select
      // with a negative index, which Verilator misreads in the mutant runs.
      for (int n = 0; n < LANES; n++) begin
        for (int part = 0; part < 8; part++) begin
          if (res_valid[n] && res_tag[n][7:5] == KindWeight && res_tag[n][2:0] == 3'(part)) begin
            buffer[32 * part +: 32] <= {sat16(res_im[n]), sat16(res_re[n])};
          end
        end
      end
    end
  end

  assign ws_wdata = buffer;
  assign pivot_clamp = pivot_clamp_d | (common_1.buffer_exponent & out_clamped);

  // Look up each weight pass's power of two a stage ahead of the issue. The lanes round by at most 31 bits, so
  // a weight shift over 31 takes its excess off the power of 2^z, and a row whose power runs out rounds to
  // zero at 31 bits as it does at the full shift.
  logic [3:0]            weight_excess;
  logic [LANES-1:0][4:0] power_3;
  logic [LANES-1:0][4:0] back_shift_3;
  logic [4:0]            last_scale_shift;

  assign weight_excess = (weight_bits > 6'd46) ? 4'(weight_bits - 6'd46) : 4'd0;

  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      logic [4:0] power;
      power = row_scale[lane_2[n].op.b_exp[2:0]];
      if (!lane_2[n].op.b_exp_table) begin
        power_3[n] <= lane_2[n].op.b_exp;
      end else if (power > 5'(weight_excess)) begin
        power_3[n] <= power - 5'(weight_excess);
      end else begin
        power_3[n] <= 5'd0;
      end
      // A back term of row i with W of row k: 30 - z'_k + x_i, from 2 to 30 since z'_k >= floor >= x_i
      back_shift_3[n] <= 5'd30 - row_scale[lane_2[n].op.shift[2:0]] + row_extra[lane_2[n].op.row];
    end
    last_scale_shift <= 5'd27 - row_extra[7];
  end

  // Lane issue

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      sol_valid[n] = lane_3[n].op.valid;
      sol_a_sel[n] = lane_3[n].op.a_sel;
      sol_a[n] = rf_read_data[n];
      sol_conj[n] = lane_3[n].op.conj;
      sol_neg[n] = lane_3[n].op.neg;
      sol_first[n] = lane_3[n].op.first;
      sol_last[n] = lane_3[n].op.last;
      sol_acc[n] = lane_3[n].op.acc;
      sol_bias[n] = lane_3[n].op.bias;
      sol_flush[n] = lane_3[n].op.flush;
      sol_tag[n] = lane_3[n].op.tag;
      case (lane_3[n].op.shift_mode)
        ShiftPivot: sol_shift[n] = 5'd30 - shift_table[lane_3[n].op.shift[2:0]];
        ShiftExponent: sol_shift[n] = block_exponent;
        ShiftWeight: sol_shift[n] = weight_shift[5] ? 5'd31 : weight_shift[4:0];
        ShiftBack: sol_shift[n] = back_shift_3[n];
        ShiftLastScale: sol_shift[n] = last_scale_shift;
        ShiftLastRound: sol_shift[n] = row_extra[7];
        ShiftLiteral: sol_shift[n] = lane_3[n].op.shift;
        default: sol_shift[n] = lane_3[n].op.shift;
      endcase
      case (lane_3[n].op.b_src)
        BBeam: sol_b[n] = rf_beam_data[n];
        BPivot: sol_b[n] = {31'd0, pivot_y2};
        BPower: sol_b[n] = lane_3[n].op.b_zero ? 60'd0 : {30'd0, 30'd1 << power_3[n]};
        default: sol_b[n] = rf_shared_data;
      endcase
    end
  end

  // Bias loads: beam at the issue stage, covariance one slot later, own port four slots later
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      logic signed [39:0] beam_re;
      logic signed [39:0] beam_im;
      beam_re = 40'($signed(rf_beam_data[n][29:0])) <<< 10;
      beam_im = 40'($signed(rf_beam_data[n][59:30])) <<< 10;
      bias_load[n] = '0;
      bias_value[n] = {cov_bias_im, cov_bias_re};
      bias_shift[n] = own_bias_7[n] ? own_shift_7[n] : 5'd0;
      if (own_bias_7[n]) begin
        bias_load[n] = own_reg_7[n] ? 2'b10 : 2'b01;
        bias_value[n] = {40'($signed(rf_read_data[n][59:30])), 40'($signed(rf_read_data[n][29:0]))};
      end else if (cov_load_4[n]) begin
        bias_load[n] = cov_reg_4[n] ? 2'b10 : 2'b01;
      end else if (lane_3[n].bias_valid && lane_3[n].bias_src == BiasBeam) begin
        bias_load[n] = lane_3[n].bias_reg ? 2'b10 : 2'b01;
        bias_value[n] = {beam_im, beam_re};
      end
    end
  end

  // Check only after the first reset, because every register holds an arbitrary value until then
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The schedule shares the lane ports without collisions
  for (genvar n = 0; n < LANES; n++) begin : g_check
    own_port_shared: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(own_bias_6[n] && lane_2[n].op.valid && lane_2[n].op.a_sel == ASelOwn));

    bias_load_single: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(own_bias_7[n] && cov_load_4[n]) && !((own_bias_7[n] || cov_load_4[n])
        && lane_3[n].bias_valid && lane_3[n].bias_src == BiasBeam));
  end

  pivot_port_single: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(pivot_y2_valid && pivot_next_valid));

  // test_se and res_ext reach every lane through the clock gates and result kinds
  logic unused;
  assign unused = test_se ^ pivot_busy ^ (|res_ext);

endmodule
