// Weight store

module irc_weight_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         ce,
  input  logic         we,
  input  logic [9:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,

  input  logic         valid_clear,
  input  logic         valid_set,
  input  logic [7:0]   num_rb,
  output logic         valid,
  output logic [7:0]   valid_rb
);

  logic [255:0] macro_rdata [3];
  logic [1:0]   read_select;

  // Place word w in macro w / 256 at address w mod 256
  for (genvar m = 0; m < 3; m++) begin : g_macro
    irc_weight_ram u_ram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (ce & (addr[9:8] == 2'(m))),
      .we        (we),
      .addr      (addr[7:0]),
      .wdata     (wdata),
      .rdata     (macro_rdata[m])
    );
  end

  // Select the read word with the registered macro index
  always_ff @(posedge clk) begin
    if (ce & ~we) begin
      read_select <= addr[9:8];
    end
  end

  always_comb begin
    case (read_select)
      2'd1: rdata = macro_rdata[1];
      2'd2: rdata = macro_rdata[2];
      default: rdata = macro_rdata[0];
    endcase
  end

  // Clear at the first estimate beat of a slot and set when its solve ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (valid_clear) begin
      valid <= 1'b0;
    end else if (valid_set) begin
      valid <= 1'b1;
    end
  end

  // Keep the largest NUM_RB solved since reset, below which every RB's words have been written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_rb <= 8'd0;
    end else if (valid_set && num_rb > valid_rb) begin
      valid_rb <= num_rb;
    end
  end

endmodule
