# slews again after timing repair
# gate cloning in timing repair loads the scan enable nets after the stage's
# own slew repair, and their extracted slew came out up to 467 ps against the
# 320 ps limit, about 40% above the global route estimate. the slews are
# repaired once more here with that margin.
estimate_parasitics -global_routing
repair_design -slew_margin 40 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# setup again, without cloning or buffer removal, which would undo the
# repaired nets
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_gate_cloning -skip_buffer_removal -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance
write_guides $::env(RESULTS_DIR)/route.guide
