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

# Port budgets beyond the locked ones
[[timing.port]]
name = "rel_tready"
input_ns = [0.060, 0.341]

[[timing.port]]
name = "spill_tready"
input_ns = [0.060, 0.470]

[[timing.port]]
name = "scan_*"
input_ns = [0.040, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.040, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In shift mode the tester's budgets are those of the functional ports, at a 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.060, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The hardened partition; its views come from the partition's own flow
[[macro]]
name = "rlb_plane"
