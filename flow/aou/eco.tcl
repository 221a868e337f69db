# the routed repair is the same at both levels
source $::env(AOU_FLOW)/aou_slice/eco.tcl
