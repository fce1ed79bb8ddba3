module msd_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic arst_n_sync;
  logic rst_q;

  // raw reset sampled as data, both edges synchronous
  msd_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(arst_n),
    .q(arst_n_sync)
  );

  // reset tree driver
  always_ff @(posedge clk) begin
    rst_q <= arst_n_sync;
  end

  // scan controls the reset tree directly
  assign rst_n_out = test_mode ? arst_n : rst_q;

endmodule
