include = "signoff/rlb_plane.limits.toml"
design = "designs/rlb_plane.json"

[files]
synth = "build/rlb_plane/synth.v"
odb = "build/rlb_plane/final.odb"
gds = "build/rlb_plane/final.gds"

# SRAMs of the top, which the bench instantiates around the partition
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x34"

# Scan flops are swapped in and stitched by the flow, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop but the reset synchronisers' for a scan flop and stitches the chains after global placement"

[[mode]]
name = "func"
sdc = ["constraints/rlb_plane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlb_plane.shift.sdc"]

# Port budgets of the partition, against the clock of each port's domain
[[timing.port]]
name = "rx_t*"
input_ns = [0.060, 0.512]

[[timing.port]]
name = "cell_*"
output_ns = [0.0, 0.640]

[[timing.port]]
name = "scan_*"
input_ns = [0.040, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
input_ns = [0.040, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
