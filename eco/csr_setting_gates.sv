// The settings in use join the MMs' read values at read_value. The registers' outputs are inverted (QN).
module csr_setting_gates (
  input  logic [1:0]  read_kind_n,
  input  logic [5:0]  read_index_n,
  input  logic [79:0] capacity_n,
  input  logic [2:0]  level_shift_n,
  input  logic [9:0]  read_data,
  output logic [9:0]  read_value_next
);

  logic [1:0]  read_kind;
  logic [5:0]  read_index;
  logic [79:0] capacity;
  logic [2:0]  level_shift;
  logic [9:0]  config_value;

  assign read_kind = ~read_kind_n;
  assign read_index = ~read_index_n;
  assign capacity = ~capacity_n;
  assign level_shift = ~level_shift_n;

  always_comb begin
    config_value = '0;
    if (read_kind == 2'd0 && read_index == 6'h04) begin
      config_value[2:0] = level_shift;
    end
    if (read_kind == 2'd0 && read_index[5:3] == 3'd1) begin
      config_value = capacity[10*read_index[2:0] +: 10];
    end
  end

  assign read_value_next = read_data | config_value;

endmodule
