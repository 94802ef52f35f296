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

# Clock-domain crossings

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.meta_reg", "core_rst_reg", "u_core_hold.meta_reg", "core_hold_reg"]
reason = "core_rst_n is asynchronous and reaches only the two reset synchronizers, one clocked by core_clk and one by plane_clk, which assert at once and release two edges after the rise in their own clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["plane_rst_n"]
to = ["u_plane_reset.meta_reg", "plane_rst_reg", "u_plane_cut.meta_reg", "plane_cut_reg"]
reason = "plane_rst_n sets two reset synchronizers at once and each releases two edges after the rise in its own clock: plane_rst_reg resets the plane side, and plane_cut_reg resets only the FIFO read side, its write pointer synchronizer, the acknowledgment and the cell packer, which it holds for at least the minimum reset length, so a register that takes the assertion one edge late is reset at the next edge; of these only the packer's cell valid, a single bit over whole fields, reaches admission"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["plane_rst_n"]
to = ["u_admit_reset.meta_reg", "admit_reset_reg"]
stages = 4
reason = "admission takes the plane cut into its packet state, so its copy is a reset synchronizer of its own whose output is sampled only by the two-flop synchronizer u_admit_sync (u_admit_sync.meta_reg, admit_cut_reg); admission sees the cut assert on a core_clk edge, two or three edges after the fall, and release two edges after the synchronizer does"

# Shift mode has no reset bypass, and the reset synchronizers stay out of the chains
[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["core_rst_n", "plane_rst_n"]
to = ["u_core_reset.meta_reg", "core_rst_reg", "u_core_hold.meta_reg", "core_hold_reg", "u_plane_reset.meta_reg", "plane_rst_reg", "u_plane_cut.meta_reg", "plane_cut_reg", "u_admit_reset.meta_reg", "admit_reset_reg"]
reason = "in shift the raw resets still reach only the five reset synchronizers, which are plain flops outside the scan chains, so the tester releases every domain through the same two stages as in func"

# FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_write_gray_sync.d[*]_reg"]
to = ["u_fifo.u_write_gray_sync.meta[*]_reg"]
reason = "the FIFO write pointer leaves a plane_clk register in Gray code and changes one bit per push, so the two core_clk stages give either the old or the new count; a plane or core reset clears it two plane cycles after the read side and this synchronizer enter reset, and for at least the specification's minimum reset length before they leave it"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray[*]_reg", "u_fifo.read_count[3]_reg"]
to = ["u_fifo.u_read_gray_sync.meta[*]_reg"]
gated_by = ["plane_side_rst_reg"]
reason = "the FIFO read pointer leaves a core_clk register in Gray code (bit 3 is read_count[3], which synthesis shares) and changes one bit per pop, so the two plane_clk stages give the old or the new count; the gate is the write side's own synchronous reset in plane_clk, which clears both stages, and the reset jump of the pointer reaches only a write side that the same reset puts in reset two plane cycles later"

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry[*][*]_reg"]
to = ["beat_data[*]_reg", "beat_first_reg", "beat_last_reg", "beat_bytes[*]_reg", "beat_bad_reg"]
reason = "an entry is written at the plane_clk edge that advances the Gray write pointer, and the core side loads it into its read register only after that pointer has passed the two-flop synchronizer, at least two core cycles later; the entry is not written again until the read pointer, which advances at the load, has come back through the other synchronizer to clear full"

# Reset acknowledgment
[[crossing]]
scheme = "synchroniser"
from = ["read_ready_ack_reg"]
to = ["u_ack_sync.meta_reg"]
reason = "the read side's acknowledgment is a single level from a core_clk register that rises once the FIFO read side has left reset and falls only when it enters reset again, and the plane side holds its own reset until it has passed two plane_clk stages"
