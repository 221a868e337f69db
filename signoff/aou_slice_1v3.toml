include = ["signoff/aou_slice.limits.toml", "signoff/aou_slice_common.toml"]
design = "designs/aou_slice.json"

# release 1.3: the routed 1.0 slice with spare clusters added
# (flow/aou_slice/eco_spare.tcl). its logic is the 1.0 synthesis.
[files]
synth = "build/aou_slice/results/asap7/aou_slice/base/1_2_yosys.v"
odb = "build/slice_1v3/results/asap7/aou_slice/base/6_final.odb"
gds = "build/slice_1v3/results/asap7/aou_slice/base/6_final.gds"

[frozen]
start = "build/aou_slice/results/asap7/aou_slice/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare clusters are added, each with a scan flop that is stitched between two flops of the nearest chain and clocked from its successor's leaf"
