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

# The hardened partition, with the routed views of its own flow
[[macro]]
name = "rlb_plane"
lef = "build/rlb_plane/views/rlb_plane.lef"
gds = "build/rlb_plane/final.gds"
lib = { SS = "build/rlb_plane/views/rlb_plane_ss.lib", TT = "build/rlb_plane/views/rlb_plane_tt.lib", FF = "build/rlb_plane/views/rlb_plane_ff.lib" }

# Scan flops are swapped in and stitched by the flow, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop but the reset synchronisers' for a scan flop and stitches the top's chains after global placement"

# Feed points of the supplies
# The chip's M8 straps are taken to cross the die every 54 um from y = 27 um, each landing on every M7 strap of
# its net, rather than feeding the straps over their whole length. The points follow the M7 straps' 10.8 um pitch
# from the core's west edge (VSS at 2.08 um, VDD at 2.816 um) and must be written again if the die changes width.
[power]
sources.VDD = [
  ["M7", 2.816, 27], ["M7", 13.616, 27], ["M7", 24.416, 27], ["M7", 35.216, 27], ["M7", 46.016, 27], ["M7", 56.816, 27], ["M7", 67.616, 27], ["M7", 78.416, 27],
  ["M7", 89.216, 27], ["M7", 100.016, 27], ["M7", 110.816, 27], ["M7", 121.616, 27], ["M7", 132.416, 27], ["M7", 143.216, 27], ["M7", 154.016, 27], ["M7", 164.816, 27],
  ["M7", 175.616, 27], ["M7", 186.416, 27], ["M7", 197.216, 27], ["M7", 208.016, 27], ["M7", 218.816, 27], ["M7", 229.616, 27], ["M7", 240.416, 27], ["M7", 251.216, 27],
  ["M7", 262.016, 27], ["M7", 272.816, 27], ["M7", 283.616, 27], ["M7", 294.416, 27], ["M7", 305.216, 27], ["M7", 316.016, 27], ["M7", 326.816, 27], ["M7", 337.616, 27],
  ["M7", 348.416, 27], ["M7", 359.216, 27], ["M7", 370.016, 27], ["M7", 380.816, 27], ["M7", 391.616, 27], ["M7", 402.416, 27], ["M7", 413.216, 27], ["M7", 424.016, 27],
  ["M7", 2.816, 81], ["M7", 13.616, 81], ["M7", 24.416, 81], ["M7", 35.216, 81], ["M7", 46.016, 81], ["M7", 56.816, 81], ["M7", 67.616, 81], ["M7", 78.416, 81],
  ["M7", 89.216, 81], ["M7", 100.016, 81], ["M7", 110.816, 81], ["M7", 121.616, 81], ["M7", 132.416, 81], ["M7", 143.216, 81], ["M7", 154.016, 81], ["M7", 164.816, 81],
  ["M7", 175.616, 81], ["M7", 186.416, 81], ["M7", 197.216, 81], ["M7", 208.016, 81], ["M7", 218.816, 81], ["M7", 229.616, 81], ["M7", 240.416, 81], ["M7", 251.216, 81],
  ["M7", 262.016, 81], ["M7", 272.816, 81], ["M7", 283.616, 81], ["M7", 294.416, 81], ["M7", 305.216, 81], ["M7", 316.016, 81], ["M7", 326.816, 81], ["M7", 337.616, 81],
  ["M7", 348.416, 81], ["M7", 359.216, 81], ["M7", 370.016, 81], ["M7", 380.816, 81], ["M7", 391.616, 81], ["M7", 402.416, 81], ["M7", 413.216, 81], ["M7", 424.016, 81],
  ["M7", 2.816, 135], ["M7", 13.616, 135], ["M7", 24.416, 135], ["M7", 35.216, 135], ["M7", 46.016, 135], ["M7", 56.816, 135], ["M7", 67.616, 135], ["M7", 78.416, 135],
  ["M7", 89.216, 135], ["M7", 100.016, 135], ["M7", 110.816, 135], ["M7", 121.616, 135], ["M7", 132.416, 135], ["M7", 143.216, 135], ["M7", 154.016, 135], ["M7", 164.816, 135],
  ["M7", 175.616, 135], ["M7", 186.416, 135], ["M7", 197.216, 135], ["M7", 208.016, 135], ["M7", 218.816, 135], ["M7", 229.616, 135], ["M7", 240.416, 135], ["M7", 251.216, 135],
  ["M7", 262.016, 135], ["M7", 272.816, 135], ["M7", 283.616, 135], ["M7", 294.416, 135], ["M7", 305.216, 135], ["M7", 316.016, 135], ["M7", 326.816, 135], ["M7", 337.616, 135],
  ["M7", 348.416, 135], ["M7", 359.216, 135], ["M7", 370.016, 135], ["M7", 380.816, 135], ["M7", 391.616, 135], ["M7", 402.416, 135], ["M7", 413.216, 135], ["M7", 424.016, 135],
  ["M7", 2.816, 189], ["M7", 13.616, 189], ["M7", 24.416, 189], ["M7", 35.216, 189], ["M7", 46.016, 189], ["M7", 56.816, 189], ["M7", 67.616, 189], ["M7", 78.416, 189],
  ["M7", 89.216, 189], ["M7", 100.016, 189], ["M7", 110.816, 189], ["M7", 121.616, 189], ["M7", 132.416, 189], ["M7", 143.216, 189], ["M7", 154.016, 189], ["M7", 164.816, 189],
  ["M7", 175.616, 189], ["M7", 186.416, 189], ["M7", 197.216, 189], ["M7", 208.016, 189], ["M7", 218.816, 189], ["M7", 229.616, 189], ["M7", 240.416, 189], ["M7", 251.216, 189],
  ["M7", 262.016, 189], ["M7", 272.816, 189], ["M7", 283.616, 189], ["M7", 294.416, 189], ["M7", 305.216, 189], ["M7", 316.016, 189], ["M7", 326.816, 189], ["M7", 337.616, 189],
  ["M7", 348.416, 189], ["M7", 359.216, 189], ["M7", 370.016, 189], ["M7", 380.816, 189], ["M7", 391.616, 189], ["M7", 402.416, 189], ["M7", 413.216, 189], ["M7", 424.016, 189],
]
sources.VSS = [
  ["M7", 2.08, 27], ["M7", 12.88, 27], ["M7", 23.68, 27], ["M7", 34.48, 27], ["M7", 45.28, 27], ["M7", 56.08, 27], ["M7", 66.88, 27], ["M7", 77.68, 27],
  ["M7", 88.48, 27], ["M7", 99.28, 27], ["M7", 110.08, 27], ["M7", 120.88, 27], ["M7", 131.68, 27], ["M7", 142.48, 27], ["M7", 153.28, 27], ["M7", 164.08, 27],
  ["M7", 174.88, 27], ["M7", 185.68, 27], ["M7", 196.48, 27], ["M7", 207.28, 27], ["M7", 218.08, 27], ["M7", 228.88, 27], ["M7", 239.68, 27], ["M7", 250.48, 27],
  ["M7", 261.28, 27], ["M7", 272.08, 27], ["M7", 282.88, 27], ["M7", 293.68, 27], ["M7", 304.48, 27], ["M7", 315.28, 27], ["M7", 326.08, 27], ["M7", 336.88, 27],
  ["M7", 347.68, 27], ["M7", 358.48, 27], ["M7", 369.28, 27], ["M7", 380.08, 27], ["M7", 390.88, 27], ["M7", 401.68, 27], ["M7", 412.48, 27], ["M7", 423.28, 27],
  ["M7", 2.08, 81], ["M7", 12.88, 81], ["M7", 23.68, 81], ["M7", 34.48, 81], ["M7", 45.28, 81], ["M7", 56.08, 81], ["M7", 66.88, 81], ["M7", 77.68, 81],
  ["M7", 88.48, 81], ["M7", 99.28, 81], ["M7", 110.08, 81], ["M7", 120.88, 81], ["M7", 131.68, 81], ["M7", 142.48, 81], ["M7", 153.28, 81], ["M7", 164.08, 81],
  ["M7", 174.88, 81], ["M7", 185.68, 81], ["M7", 196.48, 81], ["M7", 207.28, 81], ["M7", 218.08, 81], ["M7", 228.88, 81], ["M7", 239.68, 81], ["M7", 250.48, 81],
  ["M7", 261.28, 81], ["M7", 272.08, 81], ["M7", 282.88, 81], ["M7", 293.68, 81], ["M7", 304.48, 81], ["M7", 315.28, 81], ["M7", 326.08, 81], ["M7", 336.88, 81],
  ["M7", 347.68, 81], ["M7", 358.48, 81], ["M7", 369.28, 81], ["M7", 380.08, 81], ["M7", 390.88, 81], ["M7", 401.68, 81], ["M7", 412.48, 81], ["M7", 423.28, 81],
  ["M7", 2.08, 135], ["M7", 12.88, 135], ["M7", 23.68, 135], ["M7", 34.48, 135], ["M7", 45.28, 135], ["M7", 56.08, 135], ["M7", 66.88, 135], ["M7", 77.68, 135],
  ["M7", 88.48, 135], ["M7", 99.28, 135], ["M7", 110.08, 135], ["M7", 120.88, 135], ["M7", 131.68, 135], ["M7", 142.48, 135], ["M7", 153.28, 135], ["M7", 164.08, 135],
  ["M7", 174.88, 135], ["M7", 185.68, 135], ["M7", 196.48, 135], ["M7", 207.28, 135], ["M7", 218.08, 135], ["M7", 228.88, 135], ["M7", 239.68, 135], ["M7", 250.48, 135],
  ["M7", 261.28, 135], ["M7", 272.08, 135], ["M7", 282.88, 135], ["M7", 293.68, 135], ["M7", 304.48, 135], ["M7", 315.28, 135], ["M7", 326.08, 135], ["M7", 336.88, 135],
  ["M7", 347.68, 135], ["M7", 358.48, 135], ["M7", 369.28, 135], ["M7", 380.08, 135], ["M7", 390.88, 135], ["M7", 401.68, 135], ["M7", 412.48, 135], ["M7", 423.28, 135],
  ["M7", 2.08, 189], ["M7", 12.88, 189], ["M7", 23.68, 189], ["M7", 34.48, 189], ["M7", 45.28, 189], ["M7", 56.08, 189], ["M7", 66.88, 189], ["M7", 77.68, 189],
  ["M7", 88.48, 189], ["M7", 99.28, 189], ["M7", 110.08, 189], ["M7", 120.88, 189], ["M7", 131.68, 189], ["M7", 142.48, 189], ["M7", 153.28, 189], ["M7", 164.08, 189],
  ["M7", 174.88, 189], ["M7", 185.68, 189], ["M7", 196.48, 189], ["M7", 207.28, 189], ["M7", 218.08, 189], ["M7", 228.88, 189], ["M7", 239.68, 189], ["M7", 250.48, 189],
  ["M7", 261.28, 189], ["M7", 272.08, 189], ["M7", 282.88, 189], ["M7", 293.68, 189], ["M7", 304.48, 189], ["M7", 315.28, 189], ["M7", 326.08, 189], ["M7", 336.88, 189],
  ["M7", 347.68, 189], ["M7", 358.48, 189], ["M7", 369.28, 189], ["M7", 380.08, 189], ["M7", 390.88, 189], ["M7", 401.68, 189], ["M7", 412.48, 189], ["M7", 423.28, 189],
]

# Clock-domain crossings

# Core reset synchronizer
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.meta_reg", "u_core_reset.g_copies.settled_reg", "rst_reg", "rst_*_reg"]
reason = "core_rst_n is asynchronous and, among the top's own registers, reaches only its reset synchronizer: two stages, then one copy for each unit that is released from the second stage, so every copy asserts at once and falls on the third core_clk edge after the rise"

# Shift mode has no reset bypass, and the reset synchronizer stays out of the chains
[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["core_rst_n"]
to = ["u_core_reset.meta_reg", "u_core_reset.g_copies.settled_reg", "rst_reg", "rst_*_reg"]
reason = "in shift core_rst_n still reaches only the top's reset synchronizer, whose flops are plain and outside the scan chains, so the tester releases the top through the same stages as in func"

# Partition reset pins
# Sign-off sees a partition as its timing view, so the synchronizers behind these pins are judged at the partition's level.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "plane*_rst_n"]
to = ["u_plane*.core_rst_n", "u_plane*.plane_rst_n"]
reason = "each partition takes core_rst_n and its own plane reset only into reset synchronizers, one clocked by core_clk and one by its plane clock for each reset, which assert at once and release two edges after the rise; the partition's own crossing check verifies them as resets"
