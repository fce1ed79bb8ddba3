// channel order of the apb slave: a configuration transfer ahead of a waiting core access
// The registers' outputs are inverted (QN).
module csr_order_gates (
  input  logic start_access_before,
  input  logic start_config_before,
  input  logic request_n,
  input  logic acknowledge_sync_n,
  input  logic access_wait_n,
  input  logic config_pending_n,
  input  logic loaded_sync_n,
  output logic start_access,
  output logic start_config
);

  logic channel_idle;
  logic config_wanted;

  assign channel_idle = request_n & acknowledge_sync_n;
  assign config_wanted = !config_pending_n | loaded_sync_n;
  assign start_access = start_access_before & !config_wanted;
  assign start_config = start_config_before | (channel_idle & !access_wait_n & config_wanted);

endmodule
