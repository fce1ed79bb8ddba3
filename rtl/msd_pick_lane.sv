module msd_pick_lane
  import msd_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  input  logic                     in_accept,
  input  logic [DESC_W-1:0]        in_desc,
  input  logic                     lk_valid,
  input  logic [DESC_W-1:0]        lk_desc,
  input  logic [3:0]               lk_link,

  input  logic [MMS*LEVEL_W-1:0]   level,
  input  logic [MMS-1:0]           space,
  input  logic [MMS-1:0]           rspace,
  input  logic [MMS*OMS-1:0]       credit_ok,
  input  logic [2:0]               rotation,

  input  logic                     qa_req,
  input  logic [1:0]               qa_op,
  input  logic [CLASS_W-1:0]       qa_class,
  output logic                     qa_issued,

  output logic                     qs_valid,
  output logic [1:0]               qs_op,
  output logic [CLASS_W-1:0]       qs_class,
  output logic [PTR_W-1:0]         qs_ptr,
  output logic [OMS-1:0]           qs_fanout,
  input  logic [LINK_W-1:0]        qs_link,
  input  logic                     qs_link_valid,

  output logic                     req_valid,
  output logic [2:0]               req_first,
  output logic [MMS-1:0]           req_cover,

  output logic [DESC_W-1:0]        bus_desc,
  output logic [LINK_W-1:0]        bus_link,
  output logic                     bus_link_valid,
  output logic [3:0]               bus_src,

  output logic                     err_class
);

  localparam int MARK_W = $clog2(MARK_WINDOW + 1);

  if (LANES != 1 && LANES != 2) begin : g_lanes_check
    $error("msd_pick_lane: LANES must be 1 or 2");
  end

  // view registers
  // open is formed one gate ahead of its register to keep the AND out of the pick loop
  logic [MMS*LEVEL_W-1:0] view_level;
  logic [MMS-1:0]         view_open;
  logic [MMS*OMS-1:0]     view_credit;

  always_ff @(posedge clk) begin
    view_level <= level;
    view_open <= space & rspace;
    view_credit <= credit_ok;
  end

  // copy of the fields the pick reads, loaded with the link register
  // the link register sits at the input pins, far from the pick, so the copy keeps that wire out of the pick loop
  logic           pick_valid;
  logic [OMS-1:0] pick_fanout;
  logic           pick_bank;
  logic           pick_class_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= in_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (in_accept) begin
      pick_fanout <= in_desc[FANOUT_LSB +: OMS];
      pick_bank <= in_desc[CLASS_LSB];
    end
  end

  assign pick_class_ok = pick_bank == lk_link[0];

  // descriptor fields of the link register, for the queue operation and the stages
  logic [OMS-1:0]     fanout;
  logic [CLASS_W-1:0] desc_class;
  logic               class_ok;

  assign fanout = lk_desc[FANOUT_LSB +: OMS];
  assign desc_class = lk_desc[CLASS_LSB +: CLASS_W];
  assign class_ok = desc_class[0] == lk_link[0];

  // own marks
  // mark_base counts the marks of the last five picks, and mark_history[0] holds the newest
  // mark_above is kept equal to mark_base + 1, which lets both sums below start from registers
  logic [MMS-1:0]     pick;
  logic [MMS-1:0]     mark_add;
  logic [MMS-1:0]     mark_history [MARK_WINDOW];
  logic [MARK_W-1:0]  mark_base [MMS];
  logic [MARK_W-1:0]  mark_above [MMS];
  logic [MARK_W-1:0]  mark_count [MMS];
  logic [MARK_W-1:0]  mark_base_next [MMS];

  assign mark_add = pick & {MMS{pick_valid}};

  always_comb begin
    for (int m = 0; m < MMS; m++) begin
      mark_count[m] = mark_history[0][m] ? mark_base[m] + 1'b1 : mark_base[m];
      mark_base_next[m] = mark_history[MARK_WINDOW-1][m] ? mark_count[m] - 1'b1 : mark_count[m];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < MARK_WINDOW; k++) begin
        mark_history[k] <= '0;
      end
      for (int m = 0; m < MMS; m++) begin
        mark_base[m] <= '0;
        mark_above[m] <= MARK_W'(1);
      end
    end else begin
      mark_history[0] <= mark_add;
      for (int k = 1; k < MARK_WINDOW; k++) begin
        mark_history[k] <= mark_history[k-1];
      end
      for (int m = 0; m < MMS; m++) begin
        mark_base[m] <= mark_base_next[m];
        mark_above[m] <= mark_base_next[m] + 1'b1;
      end
    end
  end

  // effective levels
  // the newest mark only selects between the two sums
  logic [LEVEL_W:0]   base_sum [MMS];
  logic [LEVEL_W:0]   raised_sum [MMS];
  logic [LEVEL_W-1:0] base_effective [MMS];
  logic [LEVEL_W-1:0] raised_effective [MMS];
  logic [LEVEL_W-1:0] effective [MMS];

  always_comb begin
    for (int m = 0; m < MMS; m++) begin
      base_sum[m] = {1'b0, view_level[LEVEL_W*m +: LEVEL_W]} + (LEVEL_W + 1)'(mark_base[m]);
      raised_sum[m] = {1'b0, view_level[LEVEL_W*m +: LEVEL_W]} + (LEVEL_W + 1)'(mark_above[m]);
      base_effective[m] = base_sum[m][LEVEL_W] ? {LEVEL_W{1'b1}} : base_sum[m][LEVEL_W-1:0];
      raised_effective[m] = raised_sum[m][LEVEL_W] ? {LEVEL_W{1'b1}} : raised_sum[m][LEVEL_W-1:0];
      effective[m] = mark_history[0][m] ? raised_effective[m] : base_effective[m];
    end
  end

  // cover check
  logic [MMS-1:0] covering;

  always_comb begin
    for (int m = 0; m < MMS; m++) begin
      covering[m] = view_open[m] & ~|(pick_fanout & ~view_credit[OMS*m +: OMS]);
    end
  end

  // rotation order
  logic [2:0]     start;
  logic [MMS-1:0] from_start;

  assign start = 3'(LANE) + rotation;

  always_comb begin
    for (int m = 0; m < MMS; m++) begin
      from_start[m] = 3'(m) >= start;
    end
  end

  // pairwise order, ahead[i][j] for i < j
  // levels are compared first, and cover and open, which settle later, steer two muxes
  logic [MMS-1:0] ahead [MMS];

  for (genvar i = 0; i < MMS; i++) begin : g_row
    for (genvar j = 0; j < MMS; j++) begin : g_col
      if (i < j) begin : g_pair
        logic first_by_index;
        logic level_first;
        logic open_first;

        assign first_by_index = from_start[i] | ~from_start[j];
        assign level_first = (effective[i] < effective[j]) | ((effective[i] == effective[j]) & first_by_index);
        assign open_first = view_open[i] == view_open[j] ? level_first : view_open[i];
        assign ahead[i][j] = covering[i] == covering[j] ? open_first : covering[i];
      end else begin : g_unused
        assign ahead[i][j] = 1'b0;
      end
    end
  end

  // one-hot pick
  always_comb begin
    for (int m = 0; m < MMS; m++) begin
      pick[m] = 1'b1;
      for (int n = 0; n < MMS; n++) begin
        if (n > m) begin
          pick[m] = pick[m] & ahead[m][n];
        end else if (n < m) begin
          pick[m] = pick[m] & ~ahead[n][m];
        end
      end
    end
  end

  logic [2:0] pick_index;

  always_comb begin
    pick_index = '0;
    for (int m = 0; m < MMS; m++) begin
      pick_index = pick_index | (pick[m] ? 3'(m) : 3'd0);
    end
  end

  // request to the allocator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      err_class <= 1'b0;
    end else begin
      req_valid <= pick_valid;
      err_class <= pick_valid & ~pick_class_ok;
    end
  end

  always_ff @(posedge clk) begin
    req_first <= pick_index;
    req_cover <= covering;
  end

  // queue operation
  logic access;
  logic access_sent;

  assign access = ~lk_valid & qa_req & ~access_sent;
  assign qs_valid = (lk_valid & class_ok) | access;
  assign qs_op = lk_valid ? OP_DISPATCH : qa_op;
  assign qs_class = lk_valid ? desc_class : qa_class;
  assign qs_ptr = lk_desc[PTR_W-1:0];
  assign qs_fanout = fanout;

  // the request stays high until the word returns, so one issue per request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_sent <= 1'b0;
      qa_issued <= 1'b0;
    end else begin
      access_sent <= qa_req & (access_sent | access);
      qa_issued <= access;
    end
  end

  // descriptor stages
  logic [4:1] stage_valid;
  logic [5:1] stage_load;
  logic [5:1] stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], lk_valid};
    end
  end

  assign stage_load = {stage_valid, lk_valid};

  for (genvar s = 1; s <= 5; s++) begin : g_stage_gate
    msd_icg stage_gate (
      .clk(clk),
      .enable(stage_load[s]),
      .test_enable(test_mode),
      .gated_clk(stage_clk[s])
    );
  end

  logic [DESC_W-1:0] stage1_desc;
  logic [3:0]        stage1_src;
  logic              stage1_class_ok;
  logic [DESC_W-1:0] stage2_desc;
  logic [3:0]        stage2_src;
  logic              stage2_class_ok;
  logic [DESC_W-1:0] stage3_desc;
  logic [3:0]        stage3_src;
  logic [LINK_W-1:0] stage3_link;
  logic              stage3_link_valid;
  logic [DESC_W-1:0] stage4_desc;
  logic [3:0]        stage4_src;
  logic [LINK_W-1:0] stage4_link;
  logic              stage4_link_valid;

  always_ff @(posedge stage_clk[1]) begin
    stage1_desc <= lk_desc;
    stage1_src <= lk_link;
    stage1_class_ok <= class_ok;
  end

  always_ff @(posedge stage_clk[2]) begin
    stage2_desc <= stage1_desc;
    stage2_src <= stage1_src;
    stage2_class_ok <= stage1_class_ok;
  end

  // link response of the queue word, registered by queue_state at E2
  always_ff @(posedge stage_clk[3]) begin
    stage3_desc <= stage2_desc;
    stage3_src <= stage2_src;
    stage3_link <= qs_link;
    stage3_link_valid <= qs_link_valid & stage2_class_ok;
  end

  always_ff @(posedge stage_clk[4]) begin
    stage4_desc <= stage3_desc;
    stage4_src <= stage3_src;
    stage4_link <= stage3_link;
    stage4_link_valid <= stage3_link_valid;
  end

  // bundle on the lane bus
  always_ff @(posedge stage_clk[5]) begin
    bus_desc <= stage4_desc;
    bus_src <= stage4_src;
    bus_link <= stage4_link;
    bus_link_valid <= stage4_link_valid;
  end

endmodule
