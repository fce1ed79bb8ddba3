module msd
  import msd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  presetn,

  input  logic [LINKS-1:0]      im_valid,
  input  logic [LINKS*48-1:0]   im_desc,
  output logic [LINKS-1:0]      im_ready,

  output logic [15:0]           mm_valid,
  output logic [767:0]          mm_desc,
  output logic [63:0]           mm_src,
  output logic [127:0]          mm_copy,
  output logic [319:0]          mm_link,
  output logic [15:0]           mm_link_valid,
  output logic [7:0]            mm_rel_valid,
  output logic [159:0]          mm_rel_ptr,
  output logic [63:0]           mm_rel_class,
  output logic [31:0]           mm_rel_src,
  output logic [23:0]           mm_rel_om,
  input  logic [15:0]           mm_credit,
  input  logic [63:0]           om_credit,

  input  logic [11:0]           apb_paddr,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [CHAINS-1:0]     scan_in,
  output logic [CHAINS-1:0]     scan_out
);

  localparam int NL = IMS * LANES;

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  msd_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .rst_n_out (core_rst_n)
  );

  msd_reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .rst_n_out (apb_rst_n)
  );

  // chains are stitched in layout
  assign scan_out = '0;

  // control and status
  logic                          core_ready;
  logic                          clear_done;
  logic [IMS-1:0]                bank_clear_done;
  logic [MMS*OCC_W-1:0]          capacity;
  logic [2:0]                    level_shift;
  logic [1:0]                    read_kind;
  logic [5:0]                    read_index;
  logic [MMS*32-1:0]             mm_read;
  logic [MMS*7-1:0]              residue_span;
  logic [MMS*5-1:0]              residue_queued;
  logic [LINKS-1:0]              err_class;
  logic [LINKS-1:0]              err_fanout;
  logic [NL*WORD_W-1:0]          qs_word;
  logic [IMS*WORD_W-1:0]         queue_words;
  logic [NL-1:0]                 qs_done;
  logic [NL-1:0]                 qa_req;
  logic [NL-1:0]                 qa_hold;
  logic [NL-1:0]                 qa_issued;
  logic [1:0]                    qa_op;
  logic [CLASS_W-1:0]            qa_class;

  assign clear_done = &bank_clear_done;

  msd_csr #(
    .LANES (LANES)
  ) u_csr (
    .pclk           (pclk),
    .prst_n         (apb_rst_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .clear_done     (clear_done),
    .read_kind      (read_kind),
    .read_index     (read_index),
    .mm_read        (mm_read),
    .err_class      (err_class),
    .err_fanout     (err_fanout),
    .queue_words    (queue_words),
    .qs_done        (qs_done),
    .qa_req         (qa_req),
    .qa_hold        (qa_hold),
    .qa_op          (qa_op),
    .qa_class       (qa_class),
    .capacity       (capacity),
    .level_shift    (level_shift),
    .core_ready     (core_ready)
  );

  // broadcast from the MM counters
  logic [MMS*LEVEL_W-1:0]  level;
  logic [MMS-1:0]          space;
  logic [MMS-1:0]          rspace;
  logic [MMS*OMS-1:0]      credit_ok;

  // allocator
  logic [NL-1:0]           token;
  logic [2:0]              rotation;
  logic [NL-1:0]           req_valid;
  logic [NL*3-1:0]         req_first;
  logic [NL*MMS-1:0]       req_cover;
  logic [2*MMS-1:0]        gnt_valid;
  logic [2*MMS*4-1:0]      gnt_lane;

  msd_alloc #(
    .NL (NL)
  ) u_alloc (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .core_ready (core_ready),
    .qa_hold    (qa_hold),
    .space      (space),
    .rspace     (rspace),
    .level      (level),
    .token      (token),
    .rotation   (rotation),
    .req_valid  (req_valid),
    .req_first  (req_first),
    .req_cover  (req_cover),
    .gnt_valid  (gnt_valid),
    .gnt_lane   (gnt_lane)
  );

  // input ports
  logic [LINKS-1:0]        link_token;
  logic [LINKS-1:0]        accept;
  logic [LINKS-1:0]        lk_valid;
  logic [LINKS*DESC_W-1:0] lk_desc;

  for (genvar link = 0; link < LINKS; link++) begin : g_in
    msd_in_port u_in_port (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .im_valid   (im_valid[link]),
      .im_desc    (im_desc[DESC_W*link +: DESC_W]),
      .im_ready   (im_ready[link]),
      .token      (link_token[link]),
      .core_ready (core_ready),
      .accept     (accept[link]),
      .lk_valid   (lk_valid[link]),
      .lk_desc    (lk_desc[DESC_W*link +: DESC_W])
    );
  end

  // links to lanes
  logic [NL-1:0]           lane_accept;
  logic [NL*DESC_W-1:0]    lane_in_desc;
  logic [NL-1:0]           lane_valid;
  logic [NL*DESC_W-1:0]    lane_desc;
  logic [NL*4-1:0]         lane_link;
  logic [NL-1:0]           lane_err_class;

  if (LANES == 2) begin : g_two_lanes
    assign link_token = token;
    assign lane_accept = accept;
    assign lane_in_desc = im_desc;
    assign lane_valid = lk_valid;
    assign lane_desc = lk_desc;
    assign err_class = lane_err_class;

    for (genvar lane = 0; lane < NL; lane++) begin : g_link
      assign lane_link[4*lane +: 4] = 4'(lane);
    end
  end else begin : g_one_lane
    // one lane takes the two links of its IM on alternate cycles
    logic phase;
    logic [IMS-1:0] error_link;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        phase <= 1'b0;
      end else begin
        phase <= ~phase;
      end
    end

    for (genvar im = 0; im < IMS; im++) begin : g_im
      assign link_token[2*im] = token[im] & ~phase;
      assign link_token[2*im+1] = token[im] & phase;
      assign lane_accept[im] = accept[2*im] | accept[2*im+1];
      assign lane_in_desc[DESC_W*im +: DESC_W] = accept[2*im+1] ? im_desc[DESC_W*(2*im+1) +: DESC_W] : im_desc[DESC_W*2*im +: DESC_W];
      assign lane_valid[im] = lk_valid[2*im] | lk_valid[2*im+1];
      assign lane_desc[DESC_W*im +: DESC_W] = lk_valid[2*im+1] ? lk_desc[DESC_W*(2*im+1) +: DESC_W] : lk_desc[DESC_W*2*im +: DESC_W];
      assign lane_link[4*im +: 4] = {3'(im), lk_valid[2*im+1]};

      always_ff @(posedge clk) begin
        error_link[im] <= lk_valid[2*im+1];
      end

      assign err_class[2*im] = lane_err_class[im] & ~error_link[im];
      assign err_class[2*im+1] = lane_err_class[im] & error_link[im];
    end
  end

  // pick lanes
  logic [NL-1:0]           qs_valid;
  logic [NL*2-1:0]         qs_op;
  logic [NL*CLASS_W-1:0]   qs_class;
  logic [NL*PTR_W-1:0]     qs_ptr;
  logic [NL*OMS-1:0]       qs_fanout;
  logic [NL*LINK_W-1:0]    qs_link;
  logic [NL-1:0]           qs_link_valid;
  logic [NL*DESC_W-1:0]    bus_desc;
  logic [NL*LINK_W-1:0]    bus_link;
  logic [NL-1:0]           bus_link_valid;
  logic [NL*4-1:0]         bus_src;

  for (genvar lane = 0; lane < NL; lane++) begin : g_lane
    msd_pick_lane #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .test_mode      (test_mode),
      .in_accept      (lane_accept[lane]),
      .in_desc        (lane_in_desc[DESC_W*lane +: DESC_W]),
      .lk_valid       (lane_valid[lane]),
      .lk_desc        (lane_desc[DESC_W*lane +: DESC_W]),
      .lk_link        (lane_link[4*lane +: 4]),
      .level          (level),
      .space          (space),
      .rspace         (rspace),
      .credit_ok      (credit_ok),
      .rotation       (rotation),
      .qa_req         (qa_req[lane]),
      .qa_op          (qa_op),
      .qa_class       (qa_class),
      .qa_issued      (qa_issued[lane]),
      .qs_valid       (qs_valid[lane]),
      .qs_op          (qs_op[2*lane +: 2]),
      .qs_class       (qs_class[CLASS_W*lane +: CLASS_W]),
      .qs_ptr         (qs_ptr[PTR_W*lane +: PTR_W]),
      .qs_fanout      (qs_fanout[OMS*lane +: OMS]),
      .qs_link        (qs_link[LINK_W*lane +: LINK_W]),
      .qs_link_valid  (qs_link_valid[lane]),
      .req_valid      (req_valid[lane]),
      .req_first      (req_first[3*lane +: 3]),
      .req_cover      (req_cover[MMS*lane +: MMS]),
      .bus_desc       (bus_desc[DESC_W*lane +: DESC_W]),
      .bus_link       (bus_link[LINK_W*lane +: LINK_W]),
      .bus_link_valid (bus_link_valid[lane]),
      .bus_src        (bus_src[4*lane +: 4]),
      .err_class      (lane_err_class[lane])
    );
  end

  // queue state, one unit per IM
  for (genvar im = 0; im < IMS; im++) begin : g_queue
    localparam int FIRST = LANES * im;
    logic [1:0] mismatch;

    msd_queue_state #(
      .LANES (LANES)
    ) u_queue (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .qs_valid      (qs_valid[FIRST +: LANES]),
      .qs_op         (qs_op[2*FIRST +: 2*LANES]),
      .qs_class      (qs_class[CLASS_W*FIRST +: CLASS_W*LANES]),
      .qs_ptr        (qs_ptr[PTR_W*FIRST +: PTR_W*LANES]),
      .qs_fanout     (qs_fanout[OMS*FIRST +: OMS*LANES]),
      .qs_link       (qs_link[LINK_W*FIRST +: LINK_W*LANES]),
      .qs_link_valid (qs_link_valid[FIRST +: LANES]),
      .qs_word       (qs_word[WORD_W*FIRST +: WORD_W*LANES]),
      .qs_done       (qs_done[FIRST +: LANES]),
      .qs_mismatch   (mismatch),
      .clear_done    (bank_clear_done[im])
    );

    // a queue update always matches its link's parity, so the bank names the link
    assign err_fanout[2*im +: 2] = mismatch;

    // queue answer, registered next to the banks so that the csr only ORs the IMs
    logic [WORD_W-1:0] answer_next;
    logic [WORD_W-1:0] answer;

    always_comb begin
      answer_next = '0;
      for (int j = 0; j < LANES; j++) begin
        answer_next = answer_next | (qs_word[WORD_W*(FIRST+j) +: WORD_W] & {WORD_W{qa_req[FIRST+j]}});
      end
    end

    always_ff @(posedge clk) begin
      answer <= answer_next;
    end

    assign queue_words[WORD_W*im +: WORD_W] = answer;
  end

  // MM side
  logic [MMS*2-1:0]            sel_valid;
  logic [MMS*2*OMS-1:0]        sel_fanout;
  logic [MMS*2*OMS-1:0]        copy;
  logic [MMS*OMS-1:0]          rel_take;
  logic [MMS*OMS-1:0]          credit_release_ok;
  logic [MMS*2-1:0]            ins_valid;
  logic [MMS*2*RES_DATA_W-1:0] ins_data;
  logic [MMS*2*OMS-1:0]        ins_mask;
  logic [MMS-1:0]              res_write_enable;
  logic [MMS*6-1:0]            res_write_addr;
  logic [MMS*RES_DATA_W-1:0]   res_write_data;
  logic [MMS-1:0]              res_read_enable;
  logic [MMS*6-1:0]            res_read_addr;
  logic [MMS*RES_DATA_W-1:0]   res_read_data;
  logic [MMS-1:0]              res_turn;


  for (genvar mm = 0; mm < MMS; mm++) begin : g_mm
    msd_mm_port #(
      .NL (NL)
    ) u_port (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .test_mode      (test_mode),
      .bus_desc       (bus_desc),
      .bus_link       (bus_link),
      .bus_link_valid (bus_link_valid),
      .bus_src        (bus_src),
      .gnt_valid      (gnt_valid[2*mm +: 2]),
      .gnt_lane       (gnt_lane[8*mm +: 8]),
      .copy           (copy[2*OMS*mm +: 2*OMS]),
      .sel_valid      (sel_valid[2*mm +: 2]),
      .sel_fanout     (sel_fanout[2*OMS*mm +: 2*OMS]),
      .mm_valid       (mm_valid[2*mm +: 2]),
      .mm_desc        (mm_desc[2*DESC_W*mm +: 2*DESC_W]),
      .mm_src         (mm_src[8*mm +: 8]),
      .mm_copy        (mm_copy[2*OMS*mm +: 2*OMS]),
      .mm_link        (mm_link[2*LINK_W*mm +: 2*LINK_W]),
      .mm_link_valid  (mm_link_valid[2*mm +: 2]),
      .ins_valid      (ins_valid[2*mm +: 2]),
      .ins_data       (ins_data[2*RES_DATA_W*mm +: 2*RES_DATA_W]),
      .ins_mask       (ins_mask[2*OMS*mm +: 2*OMS])
    );

    msd_mm_counters #(
      .MM (mm)
    ) u_counters (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .core_ready        (core_ready),
      .mm_credit         (mm_credit[2*mm +: 2]),
      .om_credit         (om_credit[OMS*mm +: OMS]),
      .sel_valid         (sel_valid[2*mm +: 2]),
      .sel_fanout        (sel_fanout[2*OMS*mm +: 2*OMS]),
      .rel_take          (rel_take[OMS*mm +: OMS]),
      .capacity          (capacity[OCC_W*mm +: OCC_W]),
      .level_shift       (level_shift),
      .copy              (copy[2*OMS*mm +: 2*OMS]),
      .level             (level[LEVEL_W*mm +: LEVEL_W]),
      .space             (space[mm]),
      .credit_ok         (credit_ok[OMS*mm +: OMS]),
      .credit_release_ok (credit_release_ok[OMS*mm +: OMS]),
      .read_kind         (read_kind),
      .read_index        (read_index),
      .residue_span      (residue_span[7*mm +: 7]),
      .residue_queued    (residue_queued[5*mm +: 5]),
      .read_value        (mm_read[32*mm +: 32])
    );

    msd_residue u_residue (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .test_mode         (test_mode),
      .sel_valid         (sel_valid[2*mm +: 2]),
      .ins_valid         (ins_valid[2*mm +: 2]),
      .ins_data          (ins_data[2*RES_DATA_W*mm +: 2*RES_DATA_W]),
      .ins_mask          (ins_mask[2*OMS*mm +: 2*OMS]),
      .credit_release_ok (credit_release_ok[OMS*mm +: OMS]),
      .turn              (res_turn[mm]),
      .read_data         (res_read_data[RES_DATA_W*mm +: RES_DATA_W]),
      .write_enable      (res_write_enable[mm]),
      .write_addr        (res_write_addr[6*mm +: 6]),
      .write_data        (res_write_data[RES_DATA_W*mm +: RES_DATA_W]),
      .read_enable       (res_read_enable[mm]),
      .read_addr         (res_read_addr[6*mm +: 6]),
      .rel_take          (rel_take[OMS*mm +: OMS]),
      .mm_rel_valid      (mm_rel_valid[mm]),
      .mm_rel_ptr        (mm_rel_ptr[PTR_W*mm +: PTR_W]),
      .mm_rel_class      (mm_rel_class[CLASS_W*mm +: CLASS_W]),
      .mm_rel_src        (mm_rel_src[4*mm +: 4]),
      .mm_rel_om         (mm_rel_om[3*mm +: 3]),
      .rspace            (rspace[mm]),
      .span              (residue_span[7*mm +: 7]),
      .queued            (residue_queued[5*mm +: 5])
    );
  end

  // residue macros, one per MM pair
  for (genvar pair = 0; pair < MMS / 2; pair++) begin : g_res_ram
    msd_residue_ram u_res_ram (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .write_enable (res_write_enable[2*pair +: 2]),
      .write_addr   (res_write_addr[12*pair +: 12]),
      .write_data   (res_write_data[2*RES_DATA_W*pair +: 2*RES_DATA_W]),
      .read_enable  (res_read_enable[2*pair +: 2]),
      .read_addr    (res_read_addr[12*pair +: 12]),
      .read_data    (res_read_data[2*RES_DATA_W*pair +: 2*RES_DATA_W]),
      .turn         (res_turn[2*pair +: 2])
    );
  end

endmodule
