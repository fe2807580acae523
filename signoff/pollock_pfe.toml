include = "signoff/pollock_pfe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/pollock_pfe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pollock_pfe/base/6_final.odb"
gds = "build/flow/results/asap7/pollock_pfe/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
