include = ["signoff/aou_slice.limits.toml", "signoff/aou_slice_common.toml"]
design = "designs/aou_slice.json"

# metal-only trial on a copy of the 1.3 slice (flow/lib/spare_trial.tcl). its
# logic is still the 1.0 synthesis.
[files]
synth = "build/aou_slice/results/asap7/aou_slice/base/1_2_yosys.v"
odb = "build/trial_slice/results/asap7/aou_slice/base/6_final.odb"
gds = "build/trial_slice/results/asap7/aou_slice/base/6_final.gds"

[frozen]
start = "build/slice_1v3/results/asap7/aou_slice/base/6_final.odb"
keep = ["base_layers", "logic", "ports", "pins", "outline", "clock_tree"]
reason = "a metal-only change: two unused spare inverters of one cluster are wired in series into one net, so every cell, fill included, keeps its master and place, and the inverter pair leaves the logic as it was"
