module msd_in_port
  import msd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              im_valid,
  input  logic [DESC_W-1:0] im_desc,
  output logic              im_ready,
  input  logic              token,
  input  logic              core_ready,
  output logic              accept,
  output logic              lk_valid,
  output logic [DESC_W-1:0] lk_desc
);

  logic ready_reg;

  // ready one cycle after the token
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= token & core_ready;
    end
  end

  // low from the edge at which the reset flop asserts
  assign im_ready = ready_reg & rst_n;

  assign accept = im_valid & im_ready;

  // link register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= 1'b0;
    end else begin
      lk_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      lk_desc <= im_desc;
    end
  end

endmodule
