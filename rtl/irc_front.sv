// Sample stream front end

module irc_front (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_se,

  input  logic         cfg_received,
  input  logic         hold,
  input  logic [7:0]   cfg_num_rb,
  input  logic [3:0]   cfg_forget_k,
  input  logic [23:0]  cfg_diag_load,
  input  logic [4:0]   cfg_out_shift,

  input  logic [255:0] smp_data,
  input  logic [1:0]   smp_tag,
  input  logic         smp_last,
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic         layer_out,

  output logic         head_valid,
  output logic [1:0]   head_tag,
  output logic         head_last,
  output logic         head_guard_drop,
  output logic         layers_pending_any,
  input  logic         take,

  input  logic         weights_valid,
  input  logic [7:0]   weights_rb,

  output logic [255:0] bcast_data,
  output logic         guard_start,
  output logic [3:0]   guard_subband,
  output logic         est_write,
  output logic [9:0]   est_word,
  output logic         est_slot_start,
  output logic         est_accept,
  output logic [9:0]   est_count,
  output logic         data_start,
  output logic         data_zero,
  output logic         data_last,
  output logic [7:0]   data_rb,

  output logic [7:0]   num_rb,
  output logic [3:0]   forget_k,
  output logic [23:0]  diag_load,
  output logic [4:0]   out_shift,

  output logic         flag_reserved_tag,
  output logic         flag_guard_length,
  output logic         flag_data_no_weights,
  output logic         flag_config_clamp
);

  localparam logic [1:0] TAG_GUARD = 2'd0;
  localparam logic [1:0] TAG_EST = 2'd1;
  localparam logic [1:0] TAG_DATA = 2'd2;
  localparam logic [1:0] TAG_RESERVED = 2'd3;

  logic         ready_q;
  logic         accept_in;
  logic         head_free;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [255:0] skid_data;
  logic [1:0]   skid_tag;
  logic         skid_last;
  logic [255:0] head_data;
  logic         skid_boundary;
  logic         head_boundary;
  logic [1:0]   in_tag;
  logic         in_boundary;
  logic         boundary_next;
  logic [2:0]   layers_pending;
  logic [2:0]   layers_pending_next;

  logic [1:0]   prev_tag;
  logic         prev_last;
  logic         take_guard;
  logic         take_est;
  logic         take_data;
  logic         guard_symbol_start;
  logic         data_symbol_start;
  logic         apply_config;
  logic [7:0]   num_rb_clamped;
  logic [3:0]   forget_k_clamped;
  logic         num_rb_out_of_range;
  logic         forget_k_out_of_range;

  logic [7:0]   guard_rb;
  logic [3:0]   guard_pos;
  logic         guard_over;
  logic [7:0]   guard_rb_taken;
  logic [7:0]   num_rb_guard_taken;
  logic [7:0]   num_rb_est_taken;
  logic [7:0]   guard_rb_now;
  logic [3:0]   guard_pos_now;

  logic [7:0]   data_rb_q;
  logic [3:0]   data_pos;
  logic [3:0]   data_pos_now;

  logic [7:0]   est_rb;
  logic [1:0]   est_pos;
  logic         est_over;
  logic         est_symbol_start;
  logic [7:0]   est_rb_taken;
  logic [9:0]   est_word_q;
  logic [7:0]   est_rb_now;
  logic [1:0]   est_pos_now;
  logic [9:0]   est_word_now;
  logic         est_drop;

  // Mark an incoming first beat of a phase, and the slot's last estimate beat
  assign in_boundary = (smp_tag != TAG_RESERVED) & ((smp_tag != in_tag) | ((smp_tag == TAG_EST) & smp_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tag <= TAG_RESERVED;
    end else if (accept_in && smp_tag != TAG_RESERVED) begin
      in_tag <= smp_tag;
    end
  end

  // Count data beats taken whose layer beat has not left. An estimate beat waits in the buffer until the count is
  // zero, so it never overwrites weights that a data beat still uses. A data beat queued behind the estimate beat
  // is not counted, because it cannot leave before the estimate beat is taken.
  assign layers_pending_next = layers_pending + {2'd0, take_data} - {2'd0, layer_out};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layers_pending <= 3'd0;
      layers_pending_any <= 1'b0;
    end else begin
      layers_pending <= layers_pending_next;
      layers_pending_any <= (layers_pending_next != 3'd0);
    end
  end

  // Input skid buffer with a registered ready. Ready stays low while a marked beat waits, so the next
  // phase is not accepted while the last one drains, folds or solves. The synchronized reset also holds it low at
  // the edge at which that reset acts.
  assign smp_ready = ready_q & rst_n;
  assign accept_in = smp_valid & smp_ready;
  assign head_free = ~head_valid | take;
  assign skid_valid_next = skid_valid ? ~head_free : (accept_in & ~head_free);

  always_comb begin
    if (head_free) begin
      boundary_next = skid_valid ? skid_boundary : (accept_in & in_boundary);
    end else begin
      boundary_next = head_boundary | (skid_valid ? skid_boundary : (accept_in & in_boundary));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      head_boundary <= 1'b0;
      skid_boundary <= 1'b0;
    end else begin
      ready_q <= cfg_received & ~hold & ~skid_valid_next & ~boundary_next;
      skid_valid <= skid_valid_next;
      if (head_free) begin
        head_valid <= skid_valid | accept_in;
        head_boundary <= skid_valid ? skid_boundary : (accept_in & in_boundary);
      end
      if (accept_in) begin
        skid_boundary <= in_boundary;
      end
    end
  end

  // Load the beat registers through clock gates, which need no reset because they hold data only
  logic head_clk;
  logic skid_clk;

  irc_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_free & (skid_valid | accept_in)),
    .test_enable (test_se),
    .gated_clk   (head_clk)
  );

  irc_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (accept_in),
    .test_enable (test_se),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_data <= skid_data;
      head_tag <= skid_tag;
      head_last <= skid_last;
    end else begin
      head_data <= smp_data;
      head_tag <= smp_tag;
      head_last <= smp_last;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= smp_data;
    skid_tag <= smp_tag;
    skid_last <= smp_last;
  end

  // Decode the taken beat
  assign take_guard = take & (head_tag == TAG_GUARD);
  assign take_est = take & (head_tag == TAG_EST);
  assign take_data = take & (head_tag == TAG_DATA);

  assign guard_symbol_start = (prev_tag != TAG_GUARD) | prev_last;
  assign data_symbol_start = (prev_tag != TAG_DATA) | prev_last;
  assign est_slot_start = take_est & ((prev_tag != TAG_EST) | prev_last);

  // Remember the last beat that was not reserved
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_tag <= TAG_RESERVED;
      prev_last <= 1'b0;
    end else if (take & (head_tag != TAG_RESERVED)) begin
      prev_tag <= head_tag;
      prev_last <= head_last;
    end
  end

  // Apply the pending configuration at a slot start
  assign apply_config = (take_guard & (prev_tag != TAG_GUARD))
                      | (take_est & (prev_tag != TAG_GUARD) & (prev_tag != TAG_EST));

  assign num_rb_out_of_range = (cfg_num_rb == 8'd0) | (cfg_num_rb > 8'd137);
  assign forget_k_out_of_range = (cfg_forget_k == 4'd0) | (cfg_forget_k > 4'd8);

  always_comb begin
    num_rb_clamped = cfg_num_rb;
    if (cfg_num_rb == 8'd0) begin
      num_rb_clamped = 8'd1;
    end else if (cfg_num_rb > 8'd137) begin
      num_rb_clamped = 8'd137;
    end
    forget_k_clamped = cfg_forget_k;
    if (cfg_forget_k == 4'd0) begin
      forget_k_clamped = 4'd1;
    end else if (cfg_forget_k > 4'd8) begin
      forget_k_clamped = 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      num_rb <= 8'd137;
      forget_k <= 4'd4;
      diag_load <= 24'h000100;
      out_shift <= 5'd12;
    end else if (apply_config) begin
      num_rb <= num_rb_clamped;
      forget_k <= forget_k_clamped;
      diag_load <= cfg_diag_load;
      out_shift <= cfg_out_shift;
    end
  end

  assign flag_config_clamp = apply_config & (num_rb_out_of_range | forget_k_out_of_range);

  // Count guard subcarriers within the symbol
  assign guard_rb_now = guard_symbol_start ? 8'd0 : guard_rb;
  assign guard_pos_now = guard_symbol_start ? 4'd0 : guard_pos;
  assign head_guard_drop = ~guard_symbol_start & guard_over;
  assign guard_subband = guard_rb_now[7:4];

  always_comb begin
    guard_rb_taken = guard_rb_now;
    if (guard_pos_now == 4'd11 && guard_rb_now != 8'hFF) begin
      guard_rb_taken = guard_rb_now + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_rb <= 8'd0;
      guard_pos <= 4'd0;
    end else if (take_guard) begin
      guard_rb <= guard_rb_taken;
      if (guard_pos_now == 4'd11) begin
        guard_pos <= 4'd0;
      end else begin
        guard_pos <= guard_pos_now + 4'd1;
      end
    end
  end

  // Keep the drop compares in registers, since the clock gate of the broadcast register waits on them. Each compare
  // is formed ahead of the take from the values that the take will load.
  assign num_rb_guard_taken = (prev_tag != TAG_GUARD) ? num_rb_clamped : num_rb;
  assign num_rb_est_taken = ((prev_tag != TAG_GUARD) & (prev_tag != TAG_EST)) ? num_rb_clamped : num_rb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_over <= 1'b0;
      est_over <= 1'b0;
    end else if (take_guard) begin
      guard_over <= guard_rb_taken >= num_rb_guard_taken;
      est_over <= est_rb >= num_rb_guard_taken;
    end else if (take_est) begin
      guard_over <= guard_rb >= num_rb_est_taken;
      est_over <= est_rb_taken >= num_rb_est_taken;
    end
  end

  assign guard_start = take_guard & ~head_guard_drop;
  assign flag_guard_length = take_guard & head_guard_drop;

  // Count data subcarriers within the symbol
  assign data_rb = data_symbol_start ? 8'd0 : data_rb_q;
  assign data_pos_now = data_symbol_start ? 4'd0 : data_pos;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_rb_q <= 8'd0;
      data_pos <= 4'd0;
    end else if (take_data) begin
      if (data_pos_now == 4'd11) begin
        data_pos <= 4'd0;
        if (data_rb != 8'hFF) begin
          data_rb_q <= data_rb + 8'd1;
        end else begin
          data_rb_q <= data_rb;
        end
      end else begin
        data_pos <= data_pos_now + 4'd1;
        data_rb_q <= data_rb;
      end
    end
  end

  assign data_zero = ~weights_valid | (data_rb >= num_rb) | (data_rb >= weights_rb);
  assign data_last = head_last;
  assign data_start = take_data;
  assign flag_data_no_weights = take_data & data_zero;

  // Count estimate beats of the slot and place them at word 5r + l
  assign est_symbol_start = (prev_tag != TAG_EST) | prev_last;
  assign est_rb_now = est_symbol_start ? 8'd0 : est_rb;
  assign est_pos_now = est_symbol_start ? 2'd0 : est_pos;
  assign est_word_now = est_symbol_start ? 10'd0 : est_word_q;
  assign est_drop = ~est_symbol_start & est_over;

  always_comb begin
    est_rb_taken = est_rb_now;
    if (est_pos_now == 2'd3 && est_rb_now != 8'hFF) begin
      est_rb_taken = est_rb_now + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_rb <= 8'd0;
      est_pos <= 2'd0;
      est_word_q <= 10'd0;
      est_count <= 10'd0;
      est_write <= 1'b0;
    end else begin
      est_write <= take_est & ~est_drop;
      if (take_est) begin
        est_pos <= est_pos_now + 2'd1;
        est_rb <= est_rb_taken;
        if (est_pos_now == 2'd3) begin
          est_word_q <= est_word_now + 10'd2;
        end else begin
          est_word_q <= est_word_now + 10'd1;
        end
        if (est_slot_start) begin
          est_count <= 10'd1;
        end else if (est_count != 10'h3FF) begin
          est_count <= est_count + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_est) begin
      est_word <= est_word_now;
    end
  end

  // Load the broadcast register with every beat that goes on
  logic bcast_clk;

  irc_clock_gate u_gate_bcast (
    .clk         (clk),
    .enable      (guard_start | take_data | (take_est & ~est_drop)),
    .test_enable (test_se),
    .gated_clk   (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    bcast_data <= head_data;
  end

  assign flag_reserved_tag = take & (head_tag == TAG_RESERVED);
  assign est_accept = accept_in & (smp_tag == TAG_EST);

  // Check only after the first reset, because every register holds an arbitrary value until then
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that the registered compares follow their counters
  guard_over_matches: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) guard_over == (guard_rb >= num_rb));
  est_over_matches: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) est_over == (est_rb >= num_rb));

  // Check that an estimate beat is taken only after every layer beat has left
  estimate_after_layers: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) take_est |-> !layers_pending_any);

endmodule
