module msd_mm_port
  import msd_pkg::*;
#(
  parameter int NL = 16,
  localparam int SRC_W = 4,
  localparam int LANE_W = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic [NL*DESC_W-1:0]       bus_desc,
  input  logic [NL*LINK_W-1:0]       bus_link,
  input  logic [NL-1:0]              bus_link_valid,
  input  logic [NL*SRC_W-1:0]        bus_src,
  input  logic [1:0]                 gnt_valid,
  input  logic [2*LANE_W-1:0]        gnt_lane,
  input  logic [2*OMS-1:0]           copy,
  output logic [1:0]                 sel_valid,
  output logic [2*OMS-1:0]           sel_fanout,
  output logic [1:0]                 mm_valid,
  output logic [2*DESC_W-1:0]        mm_desc,
  output logic [2*SRC_W-1:0]         mm_src,
  output logic [2*OMS-1:0]           mm_copy,
  output logic [2*LINK_W-1:0]        mm_link,
  output logic [1:0]                 mm_link_valid,
  output logic [1:0]                 ins_valid,
  output logic [2*RES_DATA_W-1:0]    ins_data,
  output logic [2*OMS-1:0]           ins_mask
);

  logic [NL-1:0]     lane_select [2];
  logic [DESC_W-1:0] pick_desc [2];
  logic [LINK_W-1:0] pick_link [2];
  logic [SRC_W-1:0]  pick_src [2];
  logic              pick_link_valid [2];
  logic [1:0]        port_clk;

  for (genvar k = 0; k < 2; k++) begin : g_port
    logic [DESC_W-1:0] desc_reg;
    logic [LINK_W-1:0] link_reg;
    logic [SRC_W-1:0]  src_reg;

    // lane select, one-hot from the registered grant
    for (genvar l = 0; l < NL; l++) begin : g_decode
      assign lane_select[k][l] = gnt_valid[k] & (gnt_lane[k*LANE_W +: LANE_W] == LANE_W'(l));
    end

    always_comb begin
      pick_desc[k] = '0;
      pick_link[k] = '0;
      pick_src[k] = '0;
      pick_link_valid[k] = 1'b0;
      for (int l = 0; l < NL; l++) begin
        pick_desc[k] |= bus_desc[l*DESC_W +: DESC_W] & {DESC_W{lane_select[k][l]}};
        pick_link[k] |= bus_link[l*LINK_W +: LINK_W] & {LINK_W{lane_select[k][l]}};
        pick_src[k] |= bus_src[l*SRC_W +: SRC_W] & {SRC_W{lane_select[k][l]}};
        pick_link_valid[k] |= bus_link_valid[l] & lane_select[k][l];
      end
    end

    // to the counters and the residue engine
    assign sel_fanout[k*OMS +: OMS] = pick_desc[k][FANOUT_LSB +: OMS];
    assign ins_mask[k*OMS +: OMS] = pick_desc[k][FANOUT_LSB +: OMS] & ~copy[k*OMS +: OMS];
    assign ins_valid[k] = |ins_mask[k*OMS +: OMS];
    assign ins_data[k*RES_DATA_W +: RES_DATA_W] = {pick_src[k], pick_desc[k][CLASS_LSB +: CLASS_W], pick_desc[k][PTR_W-1:0]};

    // output data registers
    msd_icg u_icg (
      .clk         (clk),
      .enable      (gnt_valid[k]),
      .test_enable (test_mode),
      .gated_clk   (port_clk[k])
    );

    always_ff @(posedge port_clk[k]) begin
      desc_reg <= pick_desc[k];
      link_reg <= pick_link[k];
      src_reg <= pick_src[k];
    end

    assign mm_desc[k*DESC_W +: DESC_W] = desc_reg;
    assign mm_link[k*LINK_W +: LINK_W] = link_reg;
    assign mm_src[k*SRC_W +: SRC_W] = src_reg;

  end

  assign sel_valid = gnt_valid;

  // output control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mm_valid <= '0;
      mm_copy <= '0;
      mm_link_valid <= '0;
    end else begin
      mm_valid <= gnt_valid;
      mm_copy <= copy;
      mm_link_valid <= {pick_link_valid[1], pick_link_valid[0]};
    end
  end

endmodule
