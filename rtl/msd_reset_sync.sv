module msd_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n_out
);

  logic arst_n_sync;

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

  // reset tree driver; in test its value is loaded through the scan chain like any other flop
  always_ff @(posedge clk) begin
    rst_n_out <= arst_n_sync;
  end

endmodule
