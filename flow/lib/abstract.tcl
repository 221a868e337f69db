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

# constraints without driving cells
# write_timing_model counts a port's driving cell into every arc of the view,
# and the top times the slice's inputs from its own drivers.
set sdc $::env(RESULTS_DIR)/$stage.sdc
if { ![file exists $sdc] } {
  set sdc $::env(RESULTS_DIR)/2_floorplan.sdc
}
set stream [open $sdc]
set lines [split [read $stream] \n]
close $stream
set sdc $::env(OBJECTS_DIR)/abstract_$corner.sdc
set stream [open $sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $stream
read_sdc $sdc
source $::env(LAYER_PARASITICS_FILE)

# the top derates this block's arcs along with its own cells, so the global
# derate is taken out here. the memory derate stays.
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0

# parasitics extracted from the routed slice, estimated before routing
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] } {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
