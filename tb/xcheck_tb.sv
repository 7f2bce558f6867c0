// Four-state reset testbench

`timescale 1ns/1ps

module xcheck_tb;

  // Both resets at the minimum lengths of the specification
  localparam int CORE_RESET_EDGES = 16;
  localparam int AHB_RESET_EDGES = 8;
  localparam int CORE_EDGES = 420;

  // Core outputs are judged after the fourth clk edge with rst_n low: two synchronizer stages, one edge for the
  // synchronous reset and one for a registered output
  localparam int CORE_SETTLE_EDGES = 4;

  // The AHB domain uses ahb_hresetn directly, so its registers reset at the first hclk edge
  localparam int AHB_SETTLE_EDGES = 1;

  // Read NUM_RB in the first hclk cycle after the AHB reset, then ID, and STATUS once the configuration has reached
  // the core. The address register resets to ID, so the first read is of another register.
  localparam int NUM_RB_READ_EDGE = AHB_RESET_EDGES + 1;
  localparam int ID_READ_EDGE = AHB_RESET_EDGES + 12;
  localparam int STATUS_READ_EDGE = AHB_RESET_EDGES + 140;

  localparam logic [31:0] BLOCK_ID = 32'h4952_4301;
  localparam logic [31:0] NUM_RB_RESET = 32'd137;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_NUM_RB = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h020;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ahb_hresetn = 1'b0;

  logic [255:0] smp_data;
  logic [1:0]   smp_tag;
  logic         smp_last;
  logic         lyr_ready;
  logic [271:0] dl_in;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;

  wire  [15:0]  scan_out;
  wire          smp_ready;
  wire  [127:0] lyr_data;
  wire          lyr_last;
  wire          lyr_valid;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire  [271:0] dl_out;

  irc dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .test_se       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .smp_data      (smp_data),
    .smp_tag       (smp_tag),
    .smp_last      (smp_last),
    .smp_valid     (1'b0),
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
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .dl_in         (dl_in),
    .dl_out        (dl_out)
  );

  // Drive the clocks at 1017 ps and 2500 ps
  always begin
    #0.508 clk = 1'b1;
    #0.509 clk = 1'b0;
  end

  always begin
    #1.25 hclk = ~hclk;
  end

  int core_edges = 0;
  int ahb_edges = 0;
  int core_checked = 0;
  int ahb_checked = 0;
  int ready_cycles = 0;
  int errors = 0;
  int unknown [6] = '{0, 0, 0, 0, 0, 0};
  string names [6] = '{"smp_ready", "lyr_valid", "lyr_last", "scan_out", "ahb_hreadyout", "ahb_hresp"};
  bit read_num_rb = 1'b0;
  bit read_id = 1'b0;
  bit read_status = 1'b0;
  bit status_checked = 1'b0;

  // Count an unknown output and report its first few cycles
  task automatic check_known(input int output_index, input bit known, input string clock, input int edges);
    if (!known) begin
      unknown[output_index]++;
      if (unknown[output_index] <= 3) begin
        $display("xcheck: %s unknown after %s edge %0d", names[output_index], clock, edges);
      end
    end
  endtask

  // Change core inputs between edges, with random data and no valid beat
  always @(negedge clk) begin
    smp_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    smp_tag <= 2'($urandom);
    smp_last <= 1'($urandom);
    lyr_ready <= 1'($urandom);
    dl_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (core_edges == CORE_RESET_EDGES) begin
      rst_n <= 1'b1;
      $display("xcheck: rst_n released after %0d clk edges", core_edges);
    end
  end

  // Judge the core outputs in the middle of each clk cycle
  always @(posedge clk) begin
    core_edges++;
    #0.25;
    if (core_edges > CORE_SETTLE_EDGES) begin
      core_checked++;
      check_known(0, !$isunknown(smp_ready), "clk", core_edges);
      check_known(1, !$isunknown(lyr_valid), "clk", core_edges);
      check_known(2, !$isunknown(lyr_last), "clk", core_edges);
      check_known(3, !$isunknown(scan_out), "clk", core_edges);
      if (smp_ready === 1'b1) ready_cycles++;
    end
  end

  // Drive the address phase of a word read
  task automatic ahb_read(input logic [11:0] address);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
  endtask

  // Hold the AHB bus idle with random fields, except for the three reads
  always @(negedge hclk) begin
    if (ahb_edges == AHB_RESET_EDGES) begin
      ahb_hresetn <= 1'b1;
      $display("xcheck: ahb_hresetn released after %0d hclk edges", ahb_edges);
    end
    ahb_hsel <= 1'($urandom);
    ahb_haddr <= 12'($urandom);
    ahb_htrans <= {1'b0, 1'($urandom)};
    ahb_hwrite <= 1'($urandom);
    ahb_hsize <= 3'($urandom);
    ahb_hburst <= 3'($urandom);
    ahb_hprot <= 4'($urandom);
    ahb_hwdata <= $urandom;
    case (ahb_edges + 1)
      NUM_RB_READ_EDGE: ahb_read(ADDR_NUM_RB);
      ID_READ_EDGE: ahb_read(ADDR_ID);
      STATUS_READ_EDGE: ahb_read(ADDR_STATUS);
      default: ;
    endcase
  end

  // Judge the AHB outputs in the middle of each hclk cycle, and the read data of a data phase
  always @(posedge hclk) begin
    ahb_edges++;
    read_num_rb = (ahb_edges == NUM_RB_READ_EDGE);
    read_id = (ahb_edges == ID_READ_EDGE);
    read_status = (ahb_edges == STATUS_READ_EDGE);
    #0.6;
    if (read_num_rb) begin
      if (ahb_hrdata !== NUM_RB_RESET) begin
        $display("xcheck: NUM_RB read %h in the first cycle after the AHB reset, expected %h", ahb_hrdata, NUM_RB_RESET);
        errors++;
      end else begin
        $display("xcheck: NUM_RB read %h in the first cycle after the AHB reset", ahb_hrdata);
      end
    end
    if (read_id) begin
      if (ahb_hrdata !== BLOCK_ID) begin
        $display("xcheck: ID read %h, expected %h", ahb_hrdata, BLOCK_ID);
        errors++;
      end else begin
        $display("xcheck: ID read %h", ahb_hrdata);
      end
    end
    if (read_status) begin
      status_checked = 1'b1;
      if ($isunknown(ahb_hrdata)) begin
        $display("xcheck: STATUS read %b has unknown bits", ahb_hrdata);
        errors++;
      end else begin
        $display("xcheck: STATUS read %h", ahb_hrdata);
      end
    end
    if (ahb_edges > AHB_SETTLE_EDGES) begin
      ahb_checked++;
      check_known(4, !$isunknown(ahb_hreadyout), "hclk", ahb_edges);
      check_known(5, !$isunknown(ahb_hresp), "hclk", ahb_edges);
    end
  end

  // Sum up after the last cycle
  initial begin
    $display("xcheck: clk 1017 ps, hclk 2500 ps, %0d clk edges", CORE_EDGES);
    wait (core_edges == CORE_EDGES);
    #0.5;
    $display("xcheck: checked %0d clk cycles after clk edge %0d and %0d hclk cycles after hclk edge %0d",
             core_checked, CORE_SETTLE_EDGES, ahb_checked, AHB_SETTLE_EDGES);
    $display("xcheck: smp_ready high in %0d clk cycles", ready_cycles);
    if (!status_checked) begin
      $display("xcheck: the STATUS read did not complete");
      errors++;
    end
    for (int i = 0; i < 6; i++) begin
      $display("xcheck: %s unknown in %0d cycles", names[i], unknown[i]);
      errors += unknown[i];
    end
    if (errors == 0) begin
      $display("xcheck: bench PASS");
    end else begin
      $display("xcheck: bench FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
