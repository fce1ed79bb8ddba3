// Written flags of the apb slave and their held copy in the transfer. The registers' outputs are inverted (QN).
module csr_written_gates (
  input  logic [11:2] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic        pready_n,
  input  logic        rst_n_out_n,
  input  logic        start_config,
  input  logic [8:0]  written_n,
  input  logic [8:0]  xfer_written_n,
  output logic [8:0]  written_next,
  output logic [8:0]  xfer_written_next
);

  logic       write;
  logic [8:0] select;
  logic [8:0] written;

  assign write = apb_psel & apb_penable & !pready_n & !rst_n_out_n & apb_pwrite;
  assign written = ~written_n;

  assign select[0] = apb_paddr[11:2] == 10'h004;
  for (genvar m = 0; m < 8; m++) begin : capacity
    assign select[m + 1] = apb_paddr[11:2] == 10'h008 + 10'(m);
  end

  assign written_next = rst_n_out_n ? '0 : ((written & {9{!start_config}}) | ({9{write}} & select));
  assign xfer_written_next = start_config ? written : ~xfer_written_n;

endmodule
