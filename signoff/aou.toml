include = ["signoff/aou.limits.toml", "signoff/aou_bumps.toml", "signoff/aou_common.toml"]
design = "design.json"

[files]
synth = "build/aou/results/asap7/aou/base/1_2_yosys.v"
odb = "build/aou/results/asap7/aou/base/6_final.odb"
gds = "build/aou/results/asap7/aou/base/6_final.gds"
