# one corner per session, or the fast view gets the slow clock-to-output
set corner $::env(ABSTRACT_CORNER)
set stage $::env(ABSTRACT_STAGE)
set views $::env(ABSTRACT_DIR)
file mkdir $views

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
source $::env(LAYER_PARASITICS_FILE)

# the top derates this block's arcs along with its own cells, so the global
# derate is taken out here. the memory derate stays.
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0

estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
