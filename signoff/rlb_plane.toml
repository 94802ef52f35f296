include = "signoff/rlb_plane.limits.toml"
design = "designs/rlb_plane.json"

[files]
synth = "build/rlb_plane/synth.v"
odb = "build/rlb_plane/final.odb"
gds = "build/rlb_plane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rlb_plane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlb_plane.shift.sdc"]
