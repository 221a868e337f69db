include = ["signoff/aou.limits.toml", "signoff/aou_bumps.toml", "signoff/aou_common.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/results/asap7/aou/base/1_2_yosys.v"
odb = "build/eco/results/asap7/aou/base/6_final.odb"
gds = "build/eco/results/asap7/aou/base/6_final.gds"

# release 1.1 against the routed 1.0 top
[frozen]
start = "build/aou/results/asap7/aou/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_receive.run_count*", "u_receive.run_hold*"]
reason = "the forward-progress guard adds six flops to the clock tree, on the leaf that clocks the rx_ready register"

[[fault]]
patch = "tests/faults/eco_guard_off.patch"
build = "make eco-src"
fails = "bench"

[[goal]]
figure = "bench_woken_wait_max_cycles"
max = 5074

# the 1.0 slice, routed
[[macro]]
name = "aou_slice"
lef = "build/aou_slice/abstract/aou_slice.lef"
gds = "build/aou_slice/results/asap7/aou_slice/base/6_final.gds"
lib = { slow = "build/aou_slice/abstract/aou_slice_slow.lib", typical = "build/aou_slice/abstract/aou_slice_typ.lib", fast = "build/aou_slice/abstract/aou_slice_fast.lib" }
