include = ["signoff/aou.limits.toml", "signoff/aou_bumps.toml", "signoff/aou_common.toml"]
design = "build/eco/src/design.json"

# release 1.3: the routed 1.2 top with spare clusters added
# (flow/aou/eco_spare.tcl), over the 1.3 slice. its logic is the 1.1
# synthesis of the patched sources.
[files]
synth = "build/eco/results/asap7/aou/base/1_2_yosys.v"
odb = "build/top_1v3/results/asap7/aou/base/6_final.odb"
gds = "build/top_1v3/results/asap7/aou/base/6_final.gds"

[frozen]
start = "build/north/results/asap7/aou/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare clusters are added, each with a scan flop that is stitched between two flops of the nearest chain of its own clock and clocked from its successor's leaf"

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
