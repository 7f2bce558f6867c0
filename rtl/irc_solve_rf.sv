// Solve scratch register file

module irc_solve_rf #(
  parameter int LANES = 3
) (
  input  logic                    clk,
  // lane write ports, each into its own bank
  input  logic [LANES-1:0]        lane_write,
  input  logic [LANES-1:0][4:0]   lane_write_addr,
  input  logic [LANES-1:0][59:0]  lane_write_data,
  // pivot write port, diagonal entries
  input  logic                    pivot_write,
  input  logic [2:0]              pivot_write_addr,
  input  logic [29:0]             pivot_write_data,
  // lane read ports: 0 to 11 lower-triangle rows, 12 to 27 H/Z/W columns, 28 to 35 weight-store beams
  input  logic [LANES-1:0][5:0]   lane_read_addr,
  output logic [LANES-1:0][59:0]  lane_read_data,
  // beam registers for the second operand of matrix formation
  input  logic [LANES-1:0]        beam_load,
  input  logic [LANES-1:0][2:0]   beam_select,
  output logic [LANES-1:0][59:0]  beam_data,
  // shared read port over the lower triangle
  input  logic [5:0]              shared_read_addr,
  output logic [59:0]             shared_read_data,
  // pivot read port
  input  logic [2:0]              pivot_read_addr,
  output logic [29:0]             pivot_read_data,
  input  logic [255:0]            ws_rdata
);

  // Lane that owns row i of the lower triangle, and the entry's place in that lane's bank
  function automatic int row_lane(input int i);
    return (i == 7 || i == 3) ? 0 : (i == 6 || i == 4) ? 1 : 2;
  endfunction

  function automatic int row_local(input int i, input int k);
    case (i)
      7: return (k < 4) ? 2 * k + 1 : k + 4;
      3: return 2 * k;
      6: return (k < 5) ? 2 * k + 1 : k + 5;
      4: return 2 * k;
      5: return (k == 0) ? 3 : (k == 1) ? 6 : (k == 2) ? 8 : k + 6;
      2: return (k == 0) ? 2 : (k == 1) ? 5 : 7;
      1: return (k == 0) ? 1 : 4;
      default: return 0;
    endcase
  endfunction

  // Lane and bank place of column c (a layer) of H/Z/W
  function automatic int column_lane(input int c);
    return (c < 3) ? c : (LANES > 3) ? 3 : 0;
  endfunction

  function automatic int column_base(input int c);
    return (c == 3 && LANES == 3) ? 20 : 12;
  endfunction

  localparam int AEntries = 36;

  logic signed [29:0] a_re [AEntries];
  logic signed [29:0] a_im [AEntries];
  logic signed [29:0] x_re [32];
  logic signed [29:0] x_im [32];

  // Write the lower triangle; the diagonal keeps its real part only
  for (genvar i = 0; i < 8; i++) begin : g_row
    for (genvar k = 0; k <= i; k++) begin : g_entry
      localparam int E = i * (i + 1) / 2 + k;
      localparam int Lane = row_lane(i);
      localparam int Local = row_local(i, k);

      logic lane_hit;

      assign lane_hit = lane_write[Lane] && lane_write_addr[Lane] == 5'(Local);

      if (i == k) begin : g_diagonal
        logic pivot_hit;

        assign pivot_hit = pivot_write && pivot_write_addr == 3'(i);

        always_ff @(posedge clk) begin
          if (pivot_hit) begin
            a_re[E] <= pivot_write_data;
          end else if (lane_hit) begin
            a_re[E] <= lane_write_data[Lane][29:0];
          end
        end

        assign a_im[E] = '0;
      end else begin : g_off_diagonal
        always_ff @(posedge clk) begin
          if (lane_hit) begin
            a_re[E] <= lane_write_data[Lane][29:0];
            a_im[E] <= lane_write_data[Lane][59:30];
          end
        end
      end
    end
  end

  // Write H/Z/W, column c row i at index 8c + i
  for (genvar c = 0; c < 4; c++) begin : g_column
    for (genvar i = 0; i < 8; i++) begin : g_entry
      localparam int Lane = column_lane(c);
      localparam int Local = column_base(c) + i;

      always_ff @(posedge clk) begin
        if (lane_write[Lane] && lane_write_addr[Lane] == 5'(Local)) begin
          x_re[8 * c + i] <= lane_write_data[Lane][29:0];
          x_im[8 * c + i] <= lane_write_data[Lane][59:30];
        end
      end
    end
  end

  // Select beams at their 16-bit width and sign-extend after the register
  function automatic logic [59:0] extend(input logic [31:0] beam);
    return {{14{beam[31]}}, beam[31:16], {14{beam[15]}}, beam[15:0]};
  endfunction

  // Lane read ports, one-hot AND-OR over the lane's own bank
  for (genvar n = 0; n < LANES; n++) begin : g_lane_port
    logic [59:0] data;
    logic [31:0] beam_word;
    logic [31:0] beam_held;

    always_comb begin
      data = '0;
      for (int i = 0; i < 8; i++) begin
        for (int k = 0; k <= i; k++) begin
          if (row_lane(i) == n && n < 3) begin
            data |= (lane_read_addr[n] == 6'(row_local(i, k))) ? {a_im[i * (i + 1) / 2 + k], a_re[i * (i + 1) / 2 + k]} : '0;
          end
        end
      end
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 8; i++) begin
          if (column_lane(c) == n) begin
            data |= (lane_read_addr[n] == 6'(column_base(c) + i)) ? {x_im[8 * c + i], x_re[8 * c + i]} : '0;
          end
        end
      end
      beam_word = '0;
      for (int b = 0; b < 8; b++) begin
        beam_word |= (lane_read_addr[n] == 6'(28 + b)) ? ws_rdata[32 * b +: 32] : '0;
      end
      data |= (lane_read_addr[n] >= 6'd28) ? extend(beam_word) : '0;
    end

    always_ff @(posedge clk) begin
      lane_read_data[n] <= data;
      if (beam_load[n]) begin
        beam_held <= ws_rdata[32 * beam_select[n] +: 32];
      end
    end

    assign beam_data[n] = extend(beam_held);
  end

  // Shared and pivot read ports
  logic [59:0] shared;
  logic [29:0] diagonal;

  always_comb begin
    shared = '0;
    for (int e = 0; e < AEntries; e++) begin
      shared |= (shared_read_addr == 6'(e)) ? {a_im[e], a_re[e]} : '0;
    end
    diagonal = '0;
    for (int i = 0; i < 8; i++) begin
      diagonal |= (pivot_read_addr == 3'(i)) ? a_re[i * (i + 1) / 2 + i] : '0;
    end
  end

  always_ff @(posedge clk) begin
    shared_read_data <= shared;
    pivot_read_data <= diagonal;
  end

endmodule
