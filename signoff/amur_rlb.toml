include = "signoff/amur_rlb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/amur_rlb/synth.v"
odb = "build/amur_rlb/final.odb"
gds = "build/amur_rlb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amur_rlb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amur_rlb.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x34"
