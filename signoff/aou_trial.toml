include = ["signoff/aou.limits.toml", "signoff/aou_bumps.toml", "signoff/aou_common.toml"]
design = "build/eco/src/design.json"

# metal-only trial on a copy of the 1.3 top (flow/lib/spare_trial.tcl), over
# the 1.3 slice. its logic is still the 1.1 synthesis of the patched sources.
[files]
synth = "build/eco/results/asap7/aou/base/1_2_yosys.v"
odb = "build/trial_top/results/asap7/aou/base/6_final.odb"
gds = "build/trial_top/results/asap7/aou/base/6_final.gds"

[frozen]
start = "build/top_1v3/results/asap7/aou/base/6_final.odb"
keep = ["base_layers", "logic", "ports", "pins", "outline", "clock_tree"]
reason = "a metal-only change: two unused spare inverters of one cluster are wired in series into one net, so every cell, fill included, keeps its master and place, and the inverter pair leaves the logic as it was"

# the 1.3 slice, with its spare clusters, and its own sign-off run
[[macro]]
name = "aou_slice"
lef = "build/slice_1v3/abstract/aou_slice.lef"
gds = "build/slice_1v3/results/asap7/aou_slice/base/6_final.gds"
lib = { slow = "build/slice_1v3/abstract/aou_slice_slow.lib", typical = "build/slice_1v3/abstract/aou_slice_typ.lib", fast = "build/slice_1v3/abstract/aou_slice_fast.lib" }
report = "build/signoff/aou_slice_1v3/report.json"

[[fault]]
patch = "tests/faults/eco_guard_off.patch"
build = "make eco-src"
fails = "bench"

[[goal]]
figure = "bench_woken_wait_max_cycles"
max = 5074
