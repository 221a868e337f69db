package aou_fault_pkg;

  // fault kinds
  localparam int FAULT_NONE = 0;
  localparam int FAULT_DATA_STUCK_0 = 1;
  localparam int FAULT_DATA_STUCK_1 = 2;
  localparam int FAULT_MASK_ALWAYS = 3;

  // a model applies the fault when its path contains both strings
  string fault_scope = "";
  string fault_macro = "";
  int fault_kind = FAULT_NONE;
  int fault_bit = 0;

endpackage
