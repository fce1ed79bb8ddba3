// Read data of the apb slave for a read of LEVEL_SHIFT or CAPACITY, now a core access. The 1.0 gates of
// prdata_reg[9:0] load the slave's copy for these addresses without looking at the core-access decode, so their
// next state is replaced for them. The registers' outputs are inverted (QN).
module csr_read_data_gates (
  input  logic [11:2] apb_paddr,
  input  logic        apb_pwrite,
  input  logic        apb_psel,
  input  logic        rst_n_out_n,
  input  logic        taken_n,
  input  logic        ready_sync_n,
  input  logic        access_wait_n,
  input  logic        request_n,
  input  logic        acknowledge_sync_n,
  input  logic        access_active_n,
  input  logic        response_ok_n,
  input  logic        xfer_write_n,
  input  logic [9:0]  response_data_n,
  input  logic [9:0]  prdata_n,
  input  logic [9:0]  prdata_next_before,
  output logic [9:0]  prdata_next
);

  logic       config_read;
  logic       setup;
  logic       answer;
  logic       cleared;
  logic [9:0] value;

  assign config_read = !apb_pwrite & ((apb_paddr[11:2] == 10'h004) | (apb_paddr[11:5] == 7'h01));
  assign setup = apb_psel & taken_n;
  assign answer = !request_n & !acknowledge_sync_n;
  assign cleared = ready_sync_n & (setup | !access_wait_n);

  always_comb begin
    value = ~prdata_n;
    if (cleared) begin
      value = '0;
    end
    if (answer & !access_active_n) begin
      value = (!response_ok_n & xfer_write_n) ? ~response_data_n : '0;
    end
    if (rst_n_out_n) begin
      value = '0;
    end
  end

  assign prdata_next = config_read ? value : prdata_next_before;

endmodule
