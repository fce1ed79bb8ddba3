// added to the core-access decode of the apb slave: reads of LEVEL_SHIFT and CAPACITY cross to the core
module csr_access_gates (
  input  logic [11:2] apb_paddr,
  input  logic        apb_pwrite,
  input  logic        core_access_before,
  output logic        core_access
);

  logic config_select;

  assign config_select = (apb_paddr[11:2] == 10'h004) | (apb_paddr[11:5] == 7'h01);
  assign core_access = core_access_before | (!apb_pwrite & config_select);

endmodule
