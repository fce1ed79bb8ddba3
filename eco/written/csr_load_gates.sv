// A setting of the core takes the transfer's value only when its flag is set or the core has loaded nothing since
// its reset. Otherwise the setting's own value stands in for the transfer's at the load, so the load keeps it.
// The registers' outputs are inverted (QN).
module csr_load_gates (
  input  logic        config_loaded_n,
  input  logic [8:0]  xfer_written_n,
  input  logic [82:0] xfer_settings_n,
  input  logic [82:0] setting_n,
  output logic [82:0] xfer_load
);

  logic [8:0] take;

  assign take = {9{config_loaded_n}} | ~xfer_written_n;

  // In the 1.1 netlist the gates of CAPACITY[0][8] and CAPACITY[5][8] (bits 11 and 61) read the held value
  // inverted, so those two bits leave inverted.
  for (genvar bit_index = 0; bit_index < 83; bit_index++) begin : load
    localparam int SETTING = bit_index < 3 ? 0 : 1 + (bit_index - 3) / 10;
    localparam bit INVERTED = bit_index == 11 || bit_index == 61;
    assign xfer_load[bit_index] = (take[SETTING] ? !xfer_settings_n[bit_index] : !setting_n[bit_index]) ^ INVERTED;
  end

endmodule
