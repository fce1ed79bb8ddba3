`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int WALK = 64;
  localparam int PAYLOAD = 320;
  localparam int MAX_REPORTS = 3;

  // shift clock, 5 ns on both domains
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always begin
    #2.5;
    clk = ~clk;
    pclk = ~pclk;
  end

  // test inputs held for shift, functional inputs idle
  logic              rst_n = 1'b1;
  logic              presetn = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [15:0]       im_valid = '0;
  logic [767:0]      im_desc = '0;
  logic [15:0]       mm_credit = '0;
  logic [63:0]       om_credit = '0;
  logic [11:0]       apb_paddr = '0;
  logic              apb_psel = 1'b0;
  logic              apb_penable = 1'b0;
  logic              apb_pwrite = 1'b0;
  logic [31:0]       apb_pwdata = '0;

  wire [CHAINS-1:0] scan_out;
  wire [15:0]       im_ready;
  wire [15:0]       mm_valid;
  wire [767:0]      mm_desc;
  wire [63:0]       mm_src;
  wire [127:0]      mm_copy;
  wire [319:0]      mm_link;
  wire [15:0]       mm_link_valid;
  wire [7:0]        mm_rel_valid;
  wire [159:0]      mm_rel_ptr;
  wire [63:0]       mm_rel_class;
  wire [31:0]       mm_rel_src;
  wire [23:0]       mm_rel_om;
  wire [31:0]       apb_prdata;
  wire              apb_pready;
  wire              apb_pslverr;

  msd dut (.*);

  int length [CHAINS];
  bit inversion [CHAINS];
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int mismatches [CHAINS];

  // chain list from the netlist: one line "chain length inversion" per chain
  task automatic read_chains(string path);
    int file;
    int chain;
    int chain_length;
    int chain_inversion;
    int lines;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan-sim FAIL: cannot open the chain list %s", path);
    end
    lines = 0;
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inversion) == 3) begin
      if (chain != lines || chain_length < 1 || chain_inversion > 1) begin
        $fatal(1, "scan-sim FAIL: bad chain list line %0d: %0d %0d %0d", lines, chain, chain_length, chain_inversion);
      end
      length[chain] = chain_length;
      inversion[chain] = chain_inversion[0];
      lines++;
    end
    $fclose(file);
    if (lines != CHAINS) begin
      $fatal(1, "scan-sim FAIL: the chain list has %0d chains, not %0d", lines, CHAINS);
    end
  endtask

  // A walking one, then a walking zero, at an offset of its own on each chain, then random bits.
  task automatic make_patterns(int shifts);
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = new[shifts];
      for (int t = 0; t < shifts; t++) begin
        if (t < WALK) begin
          pattern[k][t] = (t % 16) == (k % 16);
        end else if (t < 2 * WALK) begin
          pattern[k][t] = (t % 16) != (k % 16);
        end else begin
          pattern[k][t] = $urandom_range(1);
        end
      end
    end
  endtask

  string chain_list;
  int longest;
  int shifts;
  int flops;
  int failed_chains;
  int total_checked;

  initial begin
    if (!$value$plusargs("chains=%s", chain_list)) begin
      $fatal(1, "scan-sim FAIL: no +chains=FILE");
    end
    read_chains(chain_list);
    longest = 0;
    flops = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = length[k] > longest ? length[k] : longest;
      flops += length[k];
    end
    shifts = longest + PAYLOAD;
    make_patterns(shifts);

    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = pattern[k][0];
    end

    // After shift edge e, the last flop of a chain of length L holds the bit that entered at edge e - L, inverted
    // once for every flop and inverter on the way.
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (edge_count >= length[k]) begin
          logic expected;
          expected = pattern[k][edge_count - length[k]] ^ inversion[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (mismatches[k] < MAX_REPORTS) begin
              $display("chain %0d: after shift %0d scan_out is %b, expected %b (bit %0d of the pattern)",
                       k, edge_count, scan_out[k], expected, edge_count - length[k]);
            end
            mismatches[k]++;
          end
        end
        if (edge_count < shifts) begin
          scan_in[k] = pattern[k][edge_count];
        end
      end
    end

    failed_chains = 0;
    total_checked = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d  length %5d  inversion %0d  checked %4d  mismatches %4d", k, length[k], inversion[k],
               checked[k], mismatches[k]);
      total_checked += checked[k];
      if (mismatches[k] != 0 || checked[k] < PAYLOAD) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $fatal(1, "scan-sim FAIL: %0d of %0d chains, %0d flops", failed_chains, CHAINS, flops);
    end
    $display("scan-sim PASS: %0d chains, %0d flops, %0d shifts, %0d bits checked", CHAINS, flops, shifts,
             total_checked);
    $finish;
  end

endmodule
