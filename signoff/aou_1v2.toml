include = ["signoff/aou.limits.toml", "signoff/aou_bumps.toml", "signoff/aou_common.toml"]
design = "build/eco/src/design.json"

# release 1.2: the 1.1 top with its top row removed (flow/aou/eco_north.tcl).
# the netlist is 1.1's less that row's taps and fill, so synthesis of the
# patched 1.1 sources is the reference for equivalence
[files]
synth = "build/eco/results/asap7/aou/base/1_2_yosys.v"
odb = "build/north/results/asap7/aou/base/6_final.odb"
gds = "build/north/results/asap7/aou/base/6_final.gds"

# release 1.2 against the routed 1.1 top. outline (die and core) is not
# kept: the stored core follows the rows and ends one row below the north
# edge. the die is held by the locked die-area goal, the frozen pins and
# their order, and the read-back of the views against the outline.
[frozen]
start = "build/eco/results/asap7/aou/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "placement", "clock_tree"]
except = ["u_desc_ram_0.u_clock_gate.clock_delay_12850", "u_desc_ram_1.u_clock_gate.clock_delay_12851"]
reason = "the top row, which reached the north die edge, is removed, and the two clock delay buffers of the descriptor macros' clock gates that stood in it are moved two rows down (0.54 um) into free sites. the row's seven tap cells and its fill are deleted with it; they are physical-only cells, which frozen does not compare, and naming them here failed as exceptions that match no change"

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
