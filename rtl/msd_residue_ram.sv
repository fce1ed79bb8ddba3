module msd_residue_ram
  import msd_pkg::*;
#(
  localparam int ADDR_W = $clog2(RES_ENTRIES)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              write_enable,
  input  logic [2*ADDR_W-1:0]     write_addr,
  input  logic [2*RES_DATA_W-1:0] write_data,
  input  logic [1:0]              read_enable,
  input  logic [2*ADDR_W-1:0]     read_addr,
  output logic [2*RES_DATA_W-1:0] read_data,
  output logic [1:0]              turn
);

  localparam logic [2*RES_DATA_W-1:0] LOWER_HALF = {{RES_DATA_W{1'b0}}, {RES_DATA_W{1'b1}}};

  logic                    phase;
  logic                    macro_read_enable;
  logic [ADDR_W-1:0]       macro_read_addr;
  logic                    macro_write_enable;
  logic [ADDR_W-1:0]       macro_write_addr;
  logic [2*RES_DATA_W-1:0] macro_write_mask;

  // turns, the even engine on phase 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign turn = {phase, ~phase};

  // request mux
  assign macro_read_enable = rst_n & (phase ? read_enable[1] : read_enable[0]);
  assign macro_read_addr = phase ? read_addr[ADDR_W +: ADDR_W] : read_addr[0 +: ADDR_W];
  assign macro_write_enable = rst_n & (phase ? write_enable[1] : write_enable[0]);
  assign macro_write_addr = phase ? write_addr[ADDR_W +: ADDR_W] : write_addr[0 +: ADDR_W];

  // both halves carry their own engine's data, so the mask alone picks the writer
  assign macro_write_mask = phase ? ~LOWER_HALF : LOWER_HALF;

  msd_rf_64x64 u_macro (
    .clk          (clk),
    .read_enable  (macro_read_enable),
    .read_addr    (macro_read_addr),
    .read_data    (read_data),
    .write_enable (macro_write_enable),
    .write_addr   (macro_write_addr),
    .write_data   (write_data),
    .write_mask   (macro_write_mask)
  );

endmodule
