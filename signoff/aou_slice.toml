include = ["signoff/aou_slice.limits.toml", "signoff/aou_slice_common.toml"]
design = "designs/aou_slice.json"

[files]
synth = "build/aou_slice/results/asap7/aou_slice/base/1_2_yosys.v"
odb = "build/aou_slice/results/asap7/aou_slice/base/6_final.odb"
gds = "build/aou_slice/results/asap7/aou_slice/base/6_final.gds"
