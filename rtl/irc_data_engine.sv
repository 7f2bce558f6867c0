// Data combining engine

module irc_data_engine #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_se,

  input  logic                data_phase,
  input  logic                weights_valid,
  input  logic [7:0]          weights_rb,
  input  logic [7:0]          num_rb,
  input  logic [7:0]          data_rb,
  input  logic                start,
  input  logic                start_zero,
  input  logic                start_last,
  output logic                ready,
  output logic                busy,

  output logic [LANES-1:0]    ext_valid,
  output logic [LANES*3-1:0]  ext_beam,
  output logic [LANES*30-1:0] ext_b_re,
  output logic [LANES*30-1:0] ext_b_im,
  output logic [LANES-1:0]    ext_first,
  output logic [LANES-1:0]    ext_last,
  output logic [LANES-1:0]    ext_acc,
  output logic [LANES*8-1:0]  ext_tag,

  input  logic                res_enable,
  input  logic [LANES-1:0]    res_valid,
  input  logic [LANES*36-1:0] res_re,
  input  logic [LANES*36-1:0] res_im,
  // Only the accumulator bit and the done bit of lane 0 come back in the tags
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES*8-1:0]  res_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                ws_ce,
  output logic [9:0]          ws_addr,
  input  logic [255:0]        ws_rdata,

  input  logic                credit_ok,
  output logic                part_valid,
  output logic [35:0]         part_value,
  output logic [2:0]          part_position,
  output logic                part_end,
  output logic [4:0]          part_exponent,
  output logic                part_zero,
  output logic                part_last
);

  localparam int STEPS = (LANES == 4) ? 8 : 11;
  localparam logic [3:0] LAST_STEP = 4'(STEPS - 1);

  // Lane operations by step as {done, last, first, acc, weight slot[3:0], beam[2:0], valid}, padded to 16 steps
  function automatic logic [16*LANES*12-1:0] op_table();
    logic [16*LANES*12-1:0] table_bits;
    logic [7:0] layer3_beams [3];
    int step;
    int first3;
    int last3;
    table_bits = '0;
    layer3_beams[0] = 8'b0001_0101;
    layer3_beams[1] = 8'b1100_1000;
    layer3_beams[2] = 8'b0010_0010;
    for (int n = 0; n < LANES; n++) begin
      step = 0;
      first3 = 8;
      last3 = 0;
      if (LANES == 3) begin
        for (int b = 7; b >= 0; b--) begin
          if (layer3_beams[n][b]) begin
            first3 = b;
          end
        end
        for (int b = 0; b < 8; b++) begin
          if (layer3_beams[n][b]) begin
            last3 = b;
          end
        end
      end
      for (int b = 0; b < 8; b++) begin
        table_bits[(step*LANES+n)*12 +: 12] = {(n == 0) && (step == STEPS - 1), b == 7, b == 0, 1'b0,
                                               1'(b / 2 % 2), 1'(b % 2), 2'(n), 3'(b), 1'b1};
        step++;
        if (LANES == 3 && layer3_beams[n][b]) begin
          table_bits[(step*LANES+n)*12 +: 12] = {(n == 0) && (step == STEPS - 1), b == last3, b == first3, 1'b1,
                                                 1'(b / 2 % 2), 1'(b % 2), 2'd3, 3'(b), 1'b1};
          step++;
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [16*LANES*12-1:0] OPS = op_table();

  // Weight slots that each lane ever reads, so that its weight mux has only those inputs
  function automatic logic [LANES*16-1:0] used_slots();
    logic [LANES*16-1:0] used;
    logic [3:0] slot;
    used = '0;
    for (int step = 0; step < 16; step++) begin
      for (int n = 0; n < LANES; n++) begin
        slot = OPS[(step*LANES+n)*12+4 +: 4];
        if (OPS[(step*LANES+n)*12]) begin
          used[n*16 + int'(slot)] = 1'b1;
        end
      end
    end
    return used;
  endfunction

  localparam logic [LANES*16-1:0] USED = used_slots();

  // Weight store reads by step (0 none, 1 word 2 to A, 2 word 3 to B, 3 next E, 4 next word 0 to A, 5 next word 1 to B)
  localparam logic [3*16-1:0] FETCH_3 = {15'd0, 3'd5, 3'd0, 3'd4, 3'd0, 3'd3, 3'd0, 3'd2, 3'd0, 3'd1, 3'd0, 3'd0};
  localparam logic [3*16-1:0] FETCH_4 = {24'd0, 3'd5, 3'd0, 3'd4, 3'd3, 3'd2, 3'd0, 3'd1, 3'd0};
  localparam logic [3*16-1:0] FETCH = (LANES == 4) ? FETCH_4 : FETCH_3;

  localparam logic [2:0] FETCH_NONE = 3'd0;
  localparam logic [2:0] FETCH_NEXT_E = 3'd3;
  localparam logic [2:0] FETCH_NEXT_W0 = 3'd4;
  localparam logic [2:0] FETCH_NEXT_W1 = 3'd5;

  localparam logic [1:0] DEST_A = 2'd0;
  localparam logic [1:0] DEST_B = 2'd1;
  localparam logic [1:0] DEST_E = 2'd2;

  logic         issuing;
  logic [3:0]   step;
  logic [3:0]   step_next;
  logic         issue_continues;
  logic         primed;
  logic [1:0]   prime_count;
  logic         prime_begin;
  logic [2:0]   fetch;
  logic         fetch_enable;
  logic [9:0]   fetch_address;
  logic [1:0]   fetch_dest;
  logic [9:0]   next_base;
  logic         next_ok;
  logic [9:0]   current_base;
  logic         current_zero;
  logic         load;
  logic [1:0]   load_dest;
  logic [1:0]   read_dest;
  logic [255:0] weights_a;
  logic [255:0] weights_b;
  logic [4:0]   exponent_next;
  logic [1:0]   inflight;
  logic         done_pending;

  // Accept a subcarrier when the words are fetched and the output has room
  assign ready = data_phase & credit_ok & ((issuing & (step == LAST_STEP)) | (~issuing & primed));
  assign issue_continues = start | (issuing & (step != LAST_STEP));
  assign step_next = start ? 4'd0 : step + 4'd1;
  assign prime_begin = data_phase & ~issuing & ~primed & (prime_count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      step <= 4'd0;
      primed <= 1'b0;
      prime_count <= 2'd0;
    end else begin
      issuing <= issue_continues;
      step <= issue_continues ? step_next : 4'd0;
      if (!data_phase || start) begin
        primed <= 1'b0;
      end else if ((issuing && step == LAST_STEP) || prime_count == 2'd2) begin
        primed <= 1'b1;
      end
      if (!data_phase || prime_count == 2'd2) begin
        prime_count <= 2'd0;
      end else if (prime_count != 2'd0 || prime_begin) begin
        prime_count <= prime_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_base <= next_base;
      current_zero <= start_zero;
    end
  end

  // Fetch the weight words one cycle ahead of their use
  assign next_base = {data_rb, 2'd0} + {2'd0, data_rb};
  assign next_ok = weights_valid & (data_rb < num_rb) & (data_rb < weights_rb);

  // Leave the start of a subcarrier out of the read address. No table has a read at step 0, so a start
  // only holds the read enable low.
  always_comb begin
    fetch = FETCH_NONE;
    if (issuing && step != LAST_STEP) begin
      fetch = FETCH[3*(step + 4'd1) +: 3];
    end else if (prime_begin) begin
      fetch = FETCH_NEXT_E;
    end else if (prime_count == 2'd1) begin
      fetch = FETCH_NEXT_W0;
    end else if (prime_count == 2'd2) begin
      fetch = FETCH_NEXT_W1;
    end
  end

  always_comb begin
    fetch_enable = 1'b0;
    fetch_address = next_base;
    fetch_dest = DEST_A;
    case (fetch)
      3'd1: begin
        fetch_enable = ~current_zero;
        fetch_address = current_base + 10'd2;
        fetch_dest = DEST_A;
      end
      3'd2: begin
        fetch_enable = ~current_zero;
        fetch_address = current_base + 10'd3;
        fetch_dest = DEST_B;
      end
      3'd3: begin
        fetch_enable = next_ok;
        fetch_address = next_base + 10'd4;
        fetch_dest = DEST_E;
      end
      3'd4: begin
        fetch_enable = next_ok;
        fetch_address = next_base;
        fetch_dest = DEST_A;
      end
      3'd5: begin
        fetch_enable = next_ok;
        fetch_address = next_base + 10'd1;
        fetch_dest = DEST_B;
      end
      default: begin
        fetch_enable = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ws_ce <= 1'b0;
      load <= 1'b0;
    end else begin
      ws_ce <= fetch_enable & ~start;
      load <= ws_ce;
    end
  end

  always_ff @(posedge clk) begin
    ws_addr <= fetch_address;
    read_dest <= fetch_dest;
    load_dest <= read_dest;
  end

  // Register the weight words as they leave the macros, each word register behind its own clock gate
  logic weights_a_clk;
  logic weights_b_clk;

  irc_clock_gate u_gate_weights_a (
    .clk         (clk),
    .enable      (load & (load_dest == DEST_A)),
    .test_enable (test_se),
    .gated_clk   (weights_a_clk)
  );

  irc_clock_gate u_gate_weights_b (
    .clk         (clk),
    .enable      (load & (load_dest == DEST_B)),
    .test_enable (test_se),
    .gated_clk   (weights_b_clk)
  );

  always_ff @(posedge weights_a_clk) begin
    weights_a <= ws_rdata;
  end

  always_ff @(posedge weights_b_clk) begin
    weights_b <= ws_rdata;
  end

  always_ff @(posedge clk) begin
    if (load && load_dest == DEST_E) begin
      exponent_next <= ws_rdata[4:0];
    end
  end

  // Register the lane operand selects
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic [11:0] op_next;
    logic        op_valid;
    logic [2:0]  op_beam;
    logic        op_acc;
    logic        op_first;
    logic        op_last;
    logic        op_done;
    logic [31:0] candidate [16];
    logic [31:0] weight;

    assign op_next = OPS[(32'(step_next) * LANES + n) * 12 +: 12];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op_valid <= 1'b0;
      end else begin
        op_valid <= issue_continues & op_next[0];
      end
    end

    always_ff @(posedge clk) begin
      op_beam <= op_next[3:1];
      op_acc <= op_next[8];
      op_first <= op_next[9];
      op_last <= op_next[10];
      op_done <= op_next[11];
    end

    // Select the weight with a one-hot register over the used slots only
    for (genvar k = 0; k < 16; k++) begin : g_slot
      if (USED[n*16 + k]) begin : g_used
        logic pick;

        always_ff @(posedge clk) begin
          pick <= (op_next[7:4] == 4'(k));
        end

        if (k >= 8) begin : g_b
          assign candidate[k] = pick ? weights_b[32*(k-8) +: 32] : 32'd0;
        end else begin : g_a
          assign candidate[k] = pick ? weights_a[32*k +: 32] : 32'd0;
        end
      end else begin : g_unused
        assign candidate[k] = 32'd0;
      end
    end

    always_comb begin
      weight = 32'd0;
      for (int k = 0; k < 16; k++) begin
        weight = weight | candidate[k];
      end
    end

    assign ext_valid[n] = op_valid;
    assign ext_beam[3*n +: 3] = op_beam;
    assign ext_b_re[30*n +: 30] = {{14{weight[15]}}, weight[15:0]};
    assign ext_b_im[30*n +: 30] = {{14{weight[31]}}, weight[31:16]};
    assign ext_acc[n] = op_acc;
    assign ext_first[n] = op_first;
    assign ext_last[n] = op_last;
    assign ext_tag[8*n +: 8] = {6'd0, op_done, op_acc};
  end

  // Keep exponent, zero and last of each subcarrier until its results are in
  logic [6:0] info [2];
  logic       info_write;
  logic       info_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_write <= 1'b0;
      info_read <= 1'b0;
      inflight <= 2'd0;
    end else begin
      if (start) begin
        info_write <= ~info_write;
      end
      if (done_pending) begin
        info_read <= ~info_read;
      end
      inflight <= inflight + {1'b0, start} - {1'b0, done_pending};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      info[info_write] <= {exponent_next, start_zero, start_last};
    end
  end

  // Register the lane results where they arrive, before any sum or select
  logic [LANES-1:0] arrived;
  logic [LANES-1:0] arrived_split;
  logic             arrived_done;
  logic [35:0]      arrived_re [LANES];
  logic [35:0]      arrived_im [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= '0;
      arrived_done <= 1'b0;
    end else begin
      arrived <= {LANES{res_enable}} & res_valid;
      arrived_done <= res_enable & res_valid[0] & res_tag[1];
    end
  end

  for (genvar n = 0; n < LANES; n++) begin : g_arrive
    always_ff @(posedge clk) begin
      arrived_split[n] <= res_tag[8*n];
      arrived_re[n] <= res_re[36*n +: 36];
      arrived_im[n] <= res_im[36*n +: 36];
    end
  end

  // Collect the own-layer result of each lane
  logic [35:0] own_re [LANES];
  logic [35:0] own_im [LANES];

  for (genvar n = 0; n < LANES; n++) begin : g_collect
    logic        own_clk;
    logic [35:0] result_re;
    logic [35:0] result_im;

    irc_clock_gate u_gate_own (
      .clk         (clk),
      .enable      (arrived[n] & ~arrived_split[n]),
      .test_enable (test_se),
      .gated_clk   (own_clk)
    );

    always_ff @(posedge own_clk) begin
      result_re <= arrived_re[n];
      result_im <= arrived_im[n];
    end

    assign own_re[n] = result_re;
    assign own_im[n] = result_im;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
    end else begin
      done_pending <= arrived_done;
    end
  end

  // Send the four layers one part a cycle, layer 3 first, so that every result register still holds this
  // subcarrier. The next subcarrier overwrites the layer-3 sum 7 cycles and the own layers 9 cycles after done.
  logic        serial_busy;
  logic [2:0]  serial_count;
  logic [2:0]  serial_index;
  logic [6:0]  serial_info;
  logic [35:0] layer3_re;
  logic [35:0] layer3_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serial_busy <= 1'b0;
      serial_count <= 3'd0;
    end else if (done_pending) begin
      serial_busy <= 1'b1;
      serial_count <= 3'd1;
    end else if (serial_busy) begin
      if (serial_count == 3'd7) begin
        serial_busy <= 1'b0;
      end
      serial_count <= serial_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (done_pending) begin
      serial_info <= info[info_read];
    end
  end

  assign serial_index = done_pending ? 3'd0 : serial_count;

  always_comb begin
    case (serial_index)
      3'd0: part_value = layer3_re;
      3'd1: part_value = layer3_im;
      3'd2: part_value = own_re[0];
      3'd3: part_value = own_im[0];
      3'd4: part_value = own_re[1];
      3'd5: part_value = own_im[1];
      3'd6: part_value = own_re[2];
      default: part_value = own_im[2];
    endcase
  end

  assign part_valid = done_pending | serial_busy;
  assign part_position = (serial_index[2:1] == 2'd0) ? {2'd3, serial_index[0]} : serial_index - 3'd2;
  assign part_end = (serial_index == 3'd7);
  assign part_exponent = done_pending ? info[info_read][6:2] : serial_info[6:2];
  assign part_zero = done_pending ? info[info_read][1] : serial_info[1];
  assign part_last = done_pending ? info[info_read][0] : serial_info[0];

  // Sum the split layer across the lanes as the results arrive
  // Check only after the first reset, because every register holds an arbitrary value until then
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  if (LANES == 4) begin : g_four
    assign layer3_re = own_re[3];
    assign layer3_im = own_im[3];
  end else begin : g_three
    logic        fresh;
    logic [2:0]  adding;
    logic [35:0] term_re [3];
    logic [35:0] term_im [3];
    logic [35:0] base_re;
    logic [35:0] base_im;
    logic        arriving;

    for (genvar n = 0; n < 3; n++) begin : g_term
      assign adding[n] = arrived[n] & arrived_split[n];
      assign term_re[n] = adding[n] ? arrived_re[n] : 36'd0;
      assign term_im[n] = adding[n] ? arrived_im[n] : 36'd0;
    end

    assign arriving = |adding;
    assign base_re = fresh ? 36'd0 : layer3_re;
    assign base_im = fresh ? 36'd0 : layer3_im;

    // Start a new sum with the first split result after layer 3 has been sent
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fresh <= 1'b1;
      end else if (arriving) begin
        fresh <= 1'b0;
      end else if (serial_busy && serial_count == 3'd1) begin
        fresh <= 1'b1;
      end
    end

    logic layer3_clk;

    irc_clock_gate u_gate_layer3 (
      .clk         (clk),
      .enable      (arriving),
      .test_enable (test_se),
      .gated_clk   (layer3_clk)
    );

    always_ff @(posedge layer3_clk) begin
      layer3_re <= base_re + term_re[0] + term_re[1] + term_re[2];
      layer3_im <= base_im + term_im[0] + term_im[1] + term_im[2];
    end

    // Check that the next subcarrier leaves the layer-3 sum alone until both parts are sent
    layer3_kept: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) done_pending |-> !arriving);
  end

  // Check that no own-layer result is overwritten before its two parts are sent
  for (genvar n = 0; n < 3; n++) begin : g_own_check
    own_kept: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                               (part_valid & (serial_index < 3'(2 * n + 3)))
                               |-> !(arrived[n] & !arrived_split[n]));
  end

  assign busy = issuing | (inflight != 2'd0) | done_pending | serial_busy;

endmodule
