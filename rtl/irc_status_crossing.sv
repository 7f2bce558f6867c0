// Status crossing to the AHB clock

module irc_status_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  phase,
  input  logic        configured,
  input  logic [16:0] solve_cycles,
  input  logic [5:0]  flags,
  input  logic [15:0] sat_count,
  input  logic [15:0] clamp_count,

  input  logic        hclk,
  input  logic        ahb_hresetn,
  output logic [2:0]  reg_phase,
  output logic        reg_configured,
  output logic [16:0] reg_solve_cycles,
  output logic [5:0]  reg_flags,
  output logic [15:0] reg_sat_count,
  output logic [15:0] reg_clamp_count
);

  logic        req;
  logic        ack;
  logic [58:0] hold;
  logic        ack_seen;
  logic        idle;
  logic        req_seen;
  logic        core_running;
  logic        capture;
  logic        ahb_reset_released;
  logic        ahb_running;

  // Synchronize the AHB side into clk
  irc_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_seen)
  );

  // Register the AHB reset in hclk before it crosses, since the port's input budget leaves no time for a path
  // from the pin into the core
  always_ff @(posedge hclk) begin
    ahb_reset_released <= ahb_hresetn;
  end

  irc_sync u_ahb_reset_sync (
    .clk (clk),
    .d   (ahb_reset_released),
    .q   (ahb_running)
  );

  assign idle = ~req & ~ack_seen;

  // Request whenever the handshake is idle. Drop the request while the AHB side is in reset, so that the status is
  // sampled again and no word held from before that reset is captured after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else begin
      req <= ahb_running & (idle | (req & ~ack_seen));
    end
  end

  // Sample the status only while idle
  always_ff @(posedge clk) begin
    if (rst_n & idle) begin
      hold <= {phase, configured, solve_cycles, flags, sat_count, clamp_count};
    end
  end

  // Synchronize the core side into hclk
  irc_sync u_req_sync (
    .clk (hclk),
    .d   (req),
    .q   (req_seen)
  );

  irc_sync u_core_reset_sync (
    .clk (hclk),
    .d   (rst_n),
    .q   (core_running)
  );

  assign capture = core_running & req_seen & ~ack;

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ack <= 1'b0;
    end else begin
      ack <= core_running & req_seen;
    end
  end

  // Capture on every request, and show reset values while the core is in reset
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn || !core_running) begin
      reg_phase <= 3'd0;
      reg_configured <= 1'b0;
      reg_solve_cycles <= 17'd0;
      reg_flags <= 6'd0;
      reg_sat_count <= 16'd0;
      reg_clamp_count <= 16'd0;
    end else if (capture) begin
      reg_phase <= hold[58:56];
      reg_configured <= hold[55];
      reg_solve_cycles <= hold[54:38];
      reg_flags <= hold[37:32];
      reg_sat_count <= hold[31:16];
      reg_clamp_count <= hold[15:0];
    end
  end

endmodule
