// Layer output stage

module irc_out_stage #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_se,

  input  logic         part_valid,
  input  logic [35:0]  part_value,
  input  logic [2:0]   part_position,
  input  logic         part_end,
  input  logic [4:0]   part_exponent,
  input  logic         part_zero,
  input  logic         part_last,

  input  logic         reserve,
  output logic         credit_ok,
  output logic         busy,
  output logic         sat_pulse,

  output logic [127:0] lyr_data,
  output logic         lyr_last,
  output logic         lyr_valid,
  input  logic         lyr_ready
);

  // Reserve an output place for every subcarrier from its start until lyr_ready takes its beat. Three places
  // (four at four lanes) keep the data engine from waiting while lyr_ready is high.
  localparam int CAPACITY = (LANES == 4) ? 4 : 3;
  localparam int DEPTH = CAPACITY - 1;
  localparam int POINTER_BITS = (DEPTH > 2) ? 2 : 1;

  typedef struct packed {
    logic [2:0] position;
    logic       finish;
    logic       zero;
    logic       last;
  } tag_t;

  logic        valid1;
  logic        valid2;
  logic        valid3;
  tag_t        tag1;
  tag_t        tag2;
  tag_t        tag3;
  logic [35:0] value1;
  logic [4:0]  exponent1;
  logic [35:0] shifted2;
  logic        round2;
  logic        sticky2;
  logic [35:0] rounded3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= part_valid;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  // Register the part
  always_ff @(posedge clk) begin
    value1 <= part_value;
    exponent1 <= part_exponent;
    tag1 <= {part_position, part_end, part_zero, part_last};
  end

  // Shift by E and keep the round and sticky bits
  logic [35:0] low_mask;

  assign low_mask = ((36'd1 << exponent1) - 36'd1) >> 1;

  always_ff @(posedge clk) begin
    shifted2 <= $signed(value1) >>> exponent1;
    round2 <= (exponent1 != 5'd0) & value1[{1'b0, exponent1} - 6'd1];
    sticky2 <= |(value1 & low_mask);
    tag2 <= tag1;
  end

  // Round to nearest even
  always_ff @(posedge clk) begin
    rounded3 <= shifted2 + {35'd0, round2 & (sticky2 | shifted2[0])};
    tag3 <= tag2;
  end

  // Saturate to s16
  logic        over;
  logic        under;
  logic [15:0] result;
  logic        saturated;
  logic        beat_saturated;

  assign over = ~rounded3[35] & (rounded3[34:15] != 20'd0);
  assign under = rounded3[35] & (rounded3[34:15] != 20'hFFFFF);
  assign saturated = ~tag3.zero & (over | under);

  always_comb begin
    if (tag3.zero) begin
      result = 16'd0;
    end else if (over) begin
      result = 16'h7FFF;
    end else if (under) begin
      result = 16'h8000;
    end else begin
      result = rounded3[15:0];
    end
  end

  // Count a beat once when any part saturates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_saturated <= 1'b0;
      sat_pulse <= 1'b0;
    end else begin
      sat_pulse <= valid3 & tag3.finish & (beat_saturated | saturated);
      if (valid3) begin
        beat_saturated <= ~tag3.finish & (beat_saturated | saturated);
      end
    end
  end

  // Place the parts straight into the queue entry and commit it with the last part
  logic [128:0] queue [DEPTH];
  logic [POINTER_BITS-1:0] queue_write;
  logic [POINTER_BITS-1:0] queue_read;
  logic [1:0]   queue_count;
  logic         queue_commit;
  logic         queue_pop;
  logic         output_pop;
  logic [2:0]   reserved;

  assign queue_commit = valid3 & tag3.finish;
  assign queue_pop = (queue_count != 2'd0) & (~lyr_valid | lyr_ready);
  assign output_pop = lyr_valid & lyr_ready;

  always_ff @(posedge clk) begin
    // Write each part at a constant offset. Yosys writes a variable-offset write back as a part select
    // with a negative index, which Verilator misreads in the mutant runs.
    for (int part = 0; part < 8; part++) begin
      if (valid3 & (tag3.position == 3'(part))) begin
        queue[queue_write][16*part +: 16] <= result;
      end
    end
    if (queue_commit) begin
      queue[queue_write][128] <= tag3.last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= 2'd0;
      lyr_valid <= 1'b0;
      lyr_last <= 1'b0;
      reserved <= 3'd0;
    end else begin
      if (queue_commit) begin
        queue_write <= (queue_write == POINTER_BITS'(DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == POINTER_BITS'(DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + {1'b0, queue_commit} - {1'b0, queue_pop};
      if (queue_pop) begin
        lyr_valid <= 1'b1;
        lyr_last <= queue[queue_read][128];
      end else if (lyr_ready) begin
        lyr_valid <= 1'b0;
      end
      reserved <= reserved + {2'd0, reserve} - {2'd0, output_pop};
    end
  end

  logic output_clk;

  irc_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (test_se),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    lyr_data <= queue[queue_read][127:0];
  end

  // Check only after the first reset, because every register holds an arbitrary value until then
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that the reservation keeps the queue from overflowing
  queue_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) queue_commit |-> (queue_count < 2'(DEPTH)) | queue_pop);

  assign credit_ok = (reserved < 3'(CAPACITY));
  assign busy = (reserved != 3'd0);

endmodule
