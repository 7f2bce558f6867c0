// Pivot loop trace of the testbench runs

module pivot_tb;

  irc_tb bench ();

  // Pivot unit handshake and solve control
  wire       clk = bench.clk;
  wire       solve_start = bench.dut.u_core.u_compute.u_solve.solve_start;
  wire       solve_done = bench.dut.u_core.u_compute.u_solve.solve_done;
  wire [7:0] rb = bench.dut.u_core.u_compute.u_solve.rb;
  wire       start = bench.dut.u_core.u_compute.u_solve.u_pivot.start;
  wire [2:0] start_index = bench.dut.u_core.u_compute.u_solve.u_pivot.start_index;
  wire       busy = bench.dut.u_core.u_compute.u_solve.u_pivot.busy;
  wire       operand_valid = bench.dut.u_core.u_compute.u_solve.u_pivot.q_valid;
  wire       y2_valid = bench.dut.u_core.u_compute.u_solve.u_pivot.y2_valid;
  wire       next_valid = bench.dut.u_core.u_compute.u_solve.u_pivot.next_valid;
  wire [2:0] index = bench.dut.u_core.u_compute.u_solve.u_pivot.index;

  int cycle = 0;

  // Print each event with the clk cycle in which it is high
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (solve_start) begin
      $display("pivot_trace: %0d solve", cycle);
    end
    if (start) begin
      $display("pivot_trace: %0d start %0d %0d", cycle, rb, start_index);
    end
    if (operand_valid && busy) begin
      $display("pivot_trace: %0d operand", cycle);
    end
    if (y2_valid) begin
      $display("pivot_trace: %0d y2 %0d", cycle, index);
    end
    if (next_valid) begin
      $display("pivot_trace: %0d next %0d", cycle, index + 3'd1);
    end
    if (solve_done) begin
      $display("pivot_trace: %0d done", cycle);
    end
  end

endmodule
