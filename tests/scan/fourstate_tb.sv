`timescale 1ns / 1ps

module fourstate_tb #(
  parameter int LANES = 2
);

  localparam realtime CLK_HALF = 0.476ns;
  localparam realtime PCLK_HALF = 5ns;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int APB_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 700;
  localparam int APB_TIMEOUT = 50;
  localparam int MAX_REPORTS = 10;

  // The reset flop asserts two or three edges after its port falls, and the domain's flops reset at the edge after,
  // so every output is checked from the fifth edge of its clock on.
  localparam int FIRST_CHECKED_EDGE = 5;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #CLK_HALF clk = ~clk;

  initial begin
    #3.1ns;
    forever #PCLK_HALF pclk = ~pclk;
  end

  // idle inputs, functional mode
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [16:0]   scan_in = '0;
  logic [15:0]   im_valid = '0;
  logic [767:0]  im_desc = '0;
  logic [15:0]   mm_credit = '0;
  logic [63:0]   om_credit = '0;
  logic [11:0]   apb_paddr = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [31:0]   apb_pwdata = '0;

  wire [16:0]    scan_out;
  wire [15:0]    im_ready;
  wire [15:0]    mm_valid;
  wire [767:0]   mm_desc;
  wire [63:0]    mm_src;
  wire [127:0]   mm_copy;
  wire [319:0]   mm_link;
  wire [15:0]    mm_link_valid;
  wire [7:0]     mm_rel_valid;
  wire [159:0]   mm_rel_ptr;
  wire [63:0]    mm_rel_class;
  wire [31:0]    mm_rel_src;
  wire [23:0]    mm_rel_om;
  wire [31:0]    apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;

  msd #(
    .LANES(LANES)
  ) dut (.*);

  int clk_edges;
  int pclk_edges;
  int clk_checked;
  int pclk_checked;
  int unknown;
  int errors;

  always @(posedge clk) clk_edges++;
  always @(posedge pclk) pclk_edges++;

  task automatic check_known(string name, logic [31:0] value, string domain, int edge_count);
    if ($isunknown(value)) begin
      if (unknown < MAX_REPORTS) begin
        $display("%t: %s is %0b after %s edge %0d", $realtime, name, value, domain, edge_count);
      end
      unknown++;
    end
  endtask

  // one-bit controls of the clk domain
  always @(negedge clk) begin
    if (clk_edges >= FIRST_CHECKED_EDGE) begin
      check_known("im_ready", 32'(im_ready), "clk", clk_edges);
      check_known("mm_valid", 32'(mm_valid), "clk", clk_edges);
      check_known("mm_link_valid", 32'(mm_link_valid), "clk", clk_edges);
      check_known("mm_rel_valid", 32'(mm_rel_valid), "clk", clk_edges);
      check_known("scan_out", 32'(scan_out), "clk", clk_edges);
      clk_checked++;
    end
  end

  // handshake of the pclk domain, and read data whenever a read completes
  always @(negedge pclk) begin
    if (pclk_edges >= FIRST_CHECKED_EDGE) begin
      check_known("apb_pready", 32'(apb_pready), "pclk", pclk_edges);
      check_known("apb_pslverr", 32'(apb_pslverr), "pclk", pclk_edges);
      if (apb_psel & apb_penable & apb_pready & !apb_pwrite) begin
        check_known("apb_prdata", apb_prdata, "pclk", pclk_edges);
      end
      pclk_checked++;
    end
  end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    if (apb_pready !== 1'b1) begin
      $display("%t: no apb_pready within %0d cycles for address 0x%03h", $realtime, APB_TIMEOUT, address);
      errors++;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b0, address, '0, read_data, error);
    if (error !== 1'b0 || read_data !== expected) begin
      $display("%t: %s read 0x%08h, error %b, expected 0x%08h", $realtime, name, read_data, error, expected);
      errors++;
    end
  endtask

  logic [31:0] status;
  logic status_error;
  int polls;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.2ns rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #1ns presetn = 1'b1;
      end
    join

    // first access in the cycle after the APB reset, then wait for the core
    expect_read(12'h000, 32'h4D53_4401, "ID");
    polls = 0;
    do begin
      apb_access(1'b0, 12'h004, '0, status, status_error);
      polls++;
    end while (status[0] !== 1'b1 && polls < 40);
    if (status[0] !== 1'b1) begin
      $display("%t: STATUS[0] still 0 after %0d reads", $realtime, polls);
      errors++;
    end

    // core accesses once the core is ready
    expect_read(12'h100, 32'd0, "OCCUPANCY[0]");
    expect_read(12'h200, 32'd32, "CREDIT[0][0]");
    expect_read(12'h320, 32'd0, "ERROR");
    apb_access(1'b1, 12'h010, 32'd4, status, status_error);
    expect_read(12'h010, 32'd4, "LEVEL_SHIFT");

    while (clk_edges < CORE_RESET_CYCLES + RUN_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);

    if (unknown != 0 || errors != 0) begin
      $fatal(1, "fourstate FAIL: %0d unknown control values, %0d access errors", unknown, errors);
    end
    $display("fourstate PASS: %0d clk and %0d pclk cycles checked, core ready after %0d status reads", clk_checked,
             pclk_checked, polls);
    $finish;
  end

endmodule
