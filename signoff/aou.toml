include = ["signoff/aou.limits.toml", "signoff/aou_bumps.toml", "signoff/aou_common.toml"]
design = "design.json"

[files]
synth = "build/aou/results/asap7/aou/base/1_2_yosys.v"
odb = "build/aou/results/asap7/aou/base/6_final.odb"
gds = "build/aou/results/asap7/aou/base/6_final.gds"

# the 1.0 slice, routed
[[macro]]
name = "aou_slice"
lef = "build/aou_slice/abstract/aou_slice.lef"
gds = "build/aou_slice/results/asap7/aou_slice/base/6_final.gds"
lib = { slow = "build/aou_slice/abstract/aou_slice_slow.lib", typical = "build/aou_slice/abstract/aou_slice_typ.lib", fast = "build/aou_slice/abstract/aou_slice_fast.lib" }

# the forward-progress guard, whose loss the progress case of the hot run must see
[[fault]]
patch = "tests/faults/guard_off.patch"
fails = "bench"

[[goal]]
figure = "bench_woken_wait_max_cycles"
max = 5074
