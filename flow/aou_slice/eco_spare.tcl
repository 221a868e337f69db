# release 1.3: spare clusters on the routed 1.0 slice
# a grid of four columns by three rows over the core. each grid cell is
# 28.3 by 24.8 um, so no logic cell lies more than 26.6 um from its cell's
# centre, which leaves about 3 um of the 30 um rule for legalization.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc

set spare_regions [list [list 0.432 0.54 113.616 75.06 4 3]]

# the slice's worst hold endpoints
set spare_keep_off [list *cmp_bucket_q*]

source $::env(AOU_FLOW)/lib/spare_stage.tcl
