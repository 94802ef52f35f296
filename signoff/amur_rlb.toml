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
# its net, rather than feeding the straps over their whole length. The list below is written by
# scripts/feed_points.tcl from the top's power grid (make feed-points) and must be written again when the grid changes.
[power]
sources.VDD = [
  ["M7", 1.424, 27], ["M7", 2.816, 27], ["M7", 8.216, 27], ["M7", 13.616, 27], ["M7", 19.016, 27], ["M7", 24.416, 27], ["M7", 29.816, 27], ["M7", 35.216, 27],
  ["M7", 40.616, 27], ["M7", 46.016, 27], ["M7", 51.416, 27], ["M7", 56.816, 27], ["M7", 62.216, 27], ["M7", 67.616, 27], ["M7", 73.016, 27], ["M7", 78.416, 27],
  ["M7", 83.816, 27], ["M7", 89.216, 27], ["M7", 94.616, 27], ["M7", 100.016, 27], ["M7", 105.416, 27], ["M7", 110.816, 27], ["M7", 116.216, 27], ["M7", 121.616, 27],
  ["M7", 127.016, 27], ["M7", 132.416, 27], ["M7", 137.816, 27], ["M7", 143.216, 27], ["M7", 148.616, 27], ["M7", 154.016, 27], ["M7", 159.416, 27], ["M7", 164.816, 27],
  ["M7", 170.216, 27], ["M7", 175.616, 27], ["M7", 181.016, 27], ["M7", 186.416, 27], ["M7", 191.816, 27], ["M7", 197.216, 27], ["M7", 202.616, 27], ["M7", 208.016, 27],
  ["M7", 213.416, 27], ["M7", 218.816, 27], ["M7", 224.216, 27], ["M7", 229.616, 27], ["M7", 235.016, 27], ["M7", 240.416, 27], ["M7", 245.816, 27], ["M7", 251.216, 27],
  ["M7", 256.616, 27], ["M7", 262.016, 27], ["M7", 267.416, 27], ["M7", 272.816, 27], ["M7", 278.216, 27], ["M7", 283.616, 27], ["M7", 289.016, 27], ["M7", 294.416, 27],
  ["M7", 299.816, 27], ["M7", 305.216, 27], ["M7", 310.616, 27], ["M7", 316.016, 27], ["M7", 321.416, 27], ["M7", 326.816, 27], ["M7", 332.216, 27], ["M7", 337.616, 27],
  ["M7", 343.016, 27], ["M7", 348.416, 27], ["M7", 353.816, 27], ["M7", 359.216, 27], ["M7", 364.616, 27], ["M7", 370.016, 27], ["M7", 375.416, 27], ["M7", 380.816, 27],
  ["M7", 386.216, 27], ["M7", 391.616, 27], ["M7", 397.016, 27], ["M7", 402.416, 27], ["M7", 407.816, 27], ["M7", 413.216, 27], ["M7", 418.616, 27], ["M7", 424.016, 27],
  ["M7", 429.416, 27], ["M7", 434.816, 27], ["M7", 440.216, 27], ["M7", 2.816, 81], ["M7", 8.216, 81], ["M7", 13.616, 81], ["M7", 19.016, 81], ["M7", 24.416, 81],
  ["M7", 29.816, 81], ["M7", 35.216, 81], ["M7", 40.616, 81], ["M7", 46.016, 81], ["M7", 51.416, 81], ["M7", 56.816, 81], ["M7", 62.216, 81], ["M7", 67.616, 81],
  ["M7", 73.016, 81], ["M7", 78.416, 81], ["M7", 83.816, 81], ["M7", 89.216, 81], ["M7", 94.616, 81], ["M7", 100.016, 81], ["M7", 105.416, 81], ["M7", 110.816, 81],
  ["M7", 116.216, 81], ["M7", 121.616, 81], ["M7", 127.016, 81], ["M7", 132.416, 81], ["M7", 137.816, 81], ["M7", 143.216, 81], ["M7", 148.616, 81], ["M7", 154.016, 81],
  ["M7", 159.416, 81], ["M7", 164.816, 81], ["M7", 170.216, 81], ["M7", 175.616, 81], ["M7", 181.016, 81], ["M7", 186.416, 81], ["M7", 191.816, 81], ["M7", 197.216, 81],
  ["M7", 202.616, 81], ["M7", 208.016, 81], ["M7", 213.416, 81], ["M7", 218.816, 81], ["M7", 224.216, 81], ["M7", 229.616, 81], ["M7", 235.016, 81], ["M7", 240.416, 81],
  ["M7", 245.816, 81], ["M7", 251.216, 81], ["M7", 256.616, 81], ["M7", 262.016, 81], ["M7", 267.416, 81], ["M7", 272.816, 81], ["M7", 278.216, 81], ["M7", 283.616, 81],
  ["M7", 289.016, 81], ["M7", 294.416, 81], ["M7", 299.816, 81], ["M7", 305.216, 81], ["M7", 310.616, 81], ["M7", 316.016, 81], ["M7", 321.416, 81], ["M7", 326.816, 81],
  ["M7", 332.216, 81], ["M7", 337.616, 81], ["M7", 343.016, 81], ["M7", 348.416, 81], ["M7", 353.816, 81], ["M7", 359.216, 81], ["M7", 364.616, 81], ["M7", 370.016, 81],
  ["M7", 375.416, 81], ["M7", 380.816, 81], ["M7", 386.216, 81], ["M7", 391.616, 81], ["M7", 397.016, 81], ["M7", 402.416, 81], ["M7", 407.816, 81], ["M7", 413.216, 81],
  ["M7", 418.616, 81], ["M7", 424.016, 81], ["M7", 429.416, 81], ["M7", 434.816, 81], ["M7", 440.216, 81], ["M7", 2.816, 135], ["M7", 8.216, 135], ["M7", 13.616, 135],
  ["M7", 19.016, 135], ["M7", 24.416, 135], ["M7", 29.816, 135], ["M7", 35.216, 135], ["M7", 40.616, 135], ["M7", 46.016, 135], ["M7", 51.416, 135], ["M7", 56.816, 135],
  ["M7", 62.216, 135], ["M7", 67.616, 135], ["M7", 73.016, 135], ["M7", 78.416, 135], ["M7", 83.816, 135], ["M7", 89.216, 135], ["M7", 94.616, 135], ["M7", 100.016, 135],
  ["M7", 105.416, 135], ["M7", 110.816, 135], ["M7", 116.216, 135], ["M7", 121.616, 135], ["M7", 127.016, 135], ["M7", 132.416, 135], ["M7", 137.816, 135], ["M7", 143.216, 135],
  ["M7", 148.616, 135], ["M7", 154.016, 135], ["M7", 159.416, 135], ["M7", 164.816, 135], ["M7", 170.216, 135], ["M7", 175.616, 135], ["M7", 181.016, 135], ["M7", 186.416, 135],
  ["M7", 191.816, 135], ["M7", 197.216, 135], ["M7", 202.616, 135], ["M7", 208.016, 135], ["M7", 213.416, 135], ["M7", 218.816, 135], ["M7", 224.216, 135], ["M7", 229.616, 135],
  ["M7", 235.016, 135], ["M7", 240.416, 135], ["M7", 245.816, 135], ["M7", 251.216, 135], ["M7", 256.616, 135], ["M7", 262.016, 135], ["M7", 267.416, 135], ["M7", 272.816, 135],
  ["M7", 278.216, 135], ["M7", 283.616, 135], ["M7", 289.016, 135], ["M7", 294.416, 135], ["M7", 299.816, 135], ["M7", 305.216, 135], ["M7", 310.616, 135], ["M7", 316.016, 135],
  ["M7", 321.416, 135], ["M7", 326.816, 135], ["M7", 332.216, 135], ["M7", 337.616, 135], ["M7", 343.016, 135], ["M7", 348.416, 135], ["M7", 353.816, 135], ["M7", 359.216, 135],
  ["M7", 364.616, 135], ["M7", 370.016, 135], ["M7", 375.416, 135], ["M7", 380.816, 135], ["M7", 386.216, 135], ["M7", 391.616, 135], ["M7", 397.016, 135], ["M7", 402.416, 135],
  ["M7", 407.816, 135], ["M7", 413.216, 135], ["M7", 418.616, 135], ["M7", 424.016, 135], ["M7", 429.416, 135], ["M7", 434.816, 135], ["M7", 440.216, 135], ["M7", 2.816, 189],
  ["M7", 8.216, 189], ["M7", 13.616, 189], ["M7", 19.016, 189], ["M7", 24.416, 189], ["M7", 29.816, 189], ["M7", 35.216, 189], ["M7", 40.616, 189], ["M7", 46.016, 189],
  ["M7", 51.416, 189], ["M7", 56.816, 189], ["M7", 62.216, 189], ["M7", 67.616, 189], ["M7", 73.016, 189], ["M7", 78.416, 189], ["M7", 83.816, 189], ["M7", 89.216, 189],
  ["M7", 94.616, 189], ["M7", 100.016, 189], ["M7", 105.416, 189], ["M7", 110.816, 189], ["M7", 116.216, 189], ["M7", 121.616, 189], ["M7", 127.016, 189], ["M7", 132.416, 189],
  ["M7", 137.816, 189], ["M7", 143.216, 189], ["M7", 148.616, 189], ["M7", 154.016, 189], ["M7", 159.416, 189], ["M7", 164.816, 189], ["M7", 170.216, 189], ["M7", 175.616, 189],
  ["M7", 181.016, 189], ["M7", 186.416, 189], ["M7", 191.816, 189], ["M7", 197.216, 189], ["M7", 202.616, 189], ["M7", 208.016, 189], ["M7", 213.416, 189], ["M7", 218.816, 189],
  ["M7", 224.216, 189], ["M7", 229.616, 189], ["M7", 235.016, 189], ["M7", 240.416, 189], ["M7", 245.816, 189], ["M7", 251.216, 189], ["M7", 256.616, 189], ["M7", 262.016, 189],
  ["M7", 267.416, 189], ["M7", 272.816, 189], ["M7", 278.216, 189], ["M7", 283.616, 189], ["M7", 289.016, 189], ["M7", 294.416, 189], ["M7", 299.816, 189], ["M7", 305.216, 189],
  ["M7", 310.616, 189], ["M7", 316.016, 189], ["M7", 321.416, 189], ["M7", 326.816, 189], ["M7", 332.216, 189], ["M7", 337.616, 189], ["M7", 343.016, 189], ["M7", 348.416, 189],
  ["M7", 353.816, 189], ["M7", 359.216, 189], ["M7", 364.616, 189], ["M7", 370.016, 189], ["M7", 375.416, 189], ["M7", 380.816, 189], ["M7", 386.216, 189], ["M7", 391.616, 189],
  ["M7", 397.016, 189], ["M7", 402.416, 189], ["M7", 407.816, 189], ["M7", 413.216, 189], ["M7", 418.616, 189], ["M7", 424.016, 189], ["M7", 429.416, 189], ["M7", 434.816, 189],
  ["M7", 440.216, 189], ["M7", 2.816, 243], ["M7", 8.216, 243], ["M7", 13.616, 243], ["M7", 19.016, 243], ["M7", 24.416, 243], ["M7", 29.816, 243], ["M7", 35.216, 243],
  ["M7", 40.616, 243], ["M7", 46.016, 243], ["M7", 51.416, 243], ["M7", 56.816, 243], ["M7", 62.216, 243], ["M7", 67.616, 243], ["M7", 73.016, 243], ["M7", 78.416, 243],
  ["M7", 83.816, 243], ["M7", 89.216, 243], ["M7", 94.616, 243], ["M7", 100.016, 243], ["M7", 105.416, 243], ["M7", 110.816, 243], ["M7", 116.216, 243], ["M7", 121.616, 243],
  ["M7", 127.016, 243], ["M7", 132.416, 243], ["M7", 137.816, 243], ["M7", 143.216, 243], ["M7", 148.616, 243], ["M7", 154.016, 243], ["M7", 159.416, 243], ["M7", 164.816, 243],
  ["M7", 170.216, 243], ["M7", 175.616, 243], ["M7", 181.016, 243], ["M7", 186.416, 243], ["M7", 191.816, 243], ["M7", 197.216, 243], ["M7", 202.616, 243], ["M7", 208.016, 243],
  ["M7", 213.416, 243], ["M7", 218.816, 243], ["M7", 224.216, 243], ["M7", 229.616, 243], ["M7", 235.016, 243], ["M7", 240.416, 243], ["M7", 245.816, 243], ["M7", 251.216, 243],
  ["M7", 256.616, 243], ["M7", 262.016, 243], ["M7", 267.416, 243], ["M7", 272.816, 243], ["M7", 278.216, 243], ["M7", 283.616, 243], ["M7", 289.016, 243], ["M7", 294.416, 243],
  ["M7", 299.816, 243], ["M7", 305.216, 243], ["M7", 310.616, 243], ["M7", 316.016, 243], ["M7", 321.416, 243], ["M7", 326.816, 243], ["M7", 332.216, 243], ["M7", 337.616, 243],
  ["M7", 343.016, 243], ["M7", 348.416, 243], ["M7", 353.816, 243], ["M7", 359.216, 243], ["M7", 364.616, 243], ["M7", 370.016, 243], ["M7", 375.416, 243], ["M7", 380.816, 243],
  ["M7", 386.216, 243], ["M7", 391.616, 243], ["M7", 397.016, 243], ["M7", 402.416, 243], ["M7", 407.816, 243], ["M7", 413.216, 243], ["M7", 418.616, 243], ["M7", 424.016, 243],
  ["M7", 429.416, 243], ["M7", 434.816, 243], ["M7", 440.216, 243],
]
sources.VSS = [
  ["M7", 2.080, 27], ["M7", 7.480, 27], ["M7", 12.880, 27], ["M7", 18.280, 27], ["M7", 23.680, 27], ["M7", 29.080, 27], ["M7", 34.480, 27], ["M7", 39.880, 27],
  ["M7", 45.280, 27], ["M7", 50.680, 27], ["M7", 56.080, 27], ["M7", 61.480, 27], ["M7", 66.880, 27], ["M7", 72.280, 27], ["M7", 77.680, 27], ["M7", 83.080, 27],
  ["M7", 88.480, 27], ["M7", 93.880, 27], ["M7", 99.280, 27], ["M7", 104.680, 27], ["M7", 110.080, 27], ["M7", 115.480, 27], ["M7", 120.880, 27], ["M7", 126.280, 27],
  ["M7", 131.680, 27], ["M7", 137.080, 27], ["M7", 142.480, 27], ["M7", 147.880, 27], ["M7", 153.280, 27], ["M7", 158.680, 27], ["M7", 164.080, 27], ["M7", 169.480, 27],
  ["M7", 174.880, 27], ["M7", 180.280, 27], ["M7", 185.680, 27], ["M7", 191.080, 27], ["M7", 196.480, 27], ["M7", 201.880, 27], ["M7", 207.280, 27], ["M7", 212.680, 27],
  ["M7", 218.080, 27], ["M7", 223.480, 27], ["M7", 228.880, 27], ["M7", 234.280, 27], ["M7", 239.680, 27], ["M7", 245.080, 27], ["M7", 250.480, 27], ["M7", 255.880, 27],
  ["M7", 261.280, 27], ["M7", 266.680, 27], ["M7", 272.080, 27], ["M7", 277.480, 27], ["M7", 282.880, 27], ["M7", 288.280, 27], ["M7", 293.680, 27], ["M7", 299.080, 27],
  ["M7", 304.480, 27], ["M7", 309.880, 27], ["M7", 315.280, 27], ["M7", 320.680, 27], ["M7", 326.080, 27], ["M7", 331.480, 27], ["M7", 336.880, 27], ["M7", 342.280, 27],
  ["M7", 347.680, 27], ["M7", 353.080, 27], ["M7", 358.480, 27], ["M7", 363.880, 27], ["M7", 369.280, 27], ["M7", 374.680, 27], ["M7", 380.080, 27], ["M7", 385.480, 27],
  ["M7", 390.880, 27], ["M7", 396.280, 27], ["M7", 401.680, 27], ["M7", 407.080, 27], ["M7", 412.480, 27], ["M7", 417.880, 27], ["M7", 423.280, 27], ["M7", 428.680, 27],
  ["M7", 434.080, 27], ["M7", 439.480, 27], ["M7", 2.080, 81], ["M7", 7.480, 81], ["M7", 12.880, 81], ["M7", 18.280, 81], ["M7", 23.680, 81], ["M7", 29.080, 81],
  ["M7", 34.480, 81], ["M7", 39.880, 81], ["M7", 45.280, 81], ["M7", 50.680, 81], ["M7", 56.080, 81], ["M7", 61.480, 81], ["M7", 66.880, 81], ["M7", 72.280, 81],
  ["M7", 77.680, 81], ["M7", 83.080, 81], ["M7", 88.480, 81], ["M7", 93.880, 81], ["M7", 99.280, 81], ["M7", 104.680, 81], ["M7", 110.080, 81], ["M7", 115.480, 81],
  ["M7", 120.880, 81], ["M7", 126.280, 81], ["M7", 131.680, 81], ["M7", 137.080, 81], ["M7", 142.480, 81], ["M7", 147.880, 81], ["M7", 153.280, 81], ["M7", 158.680, 81],
  ["M7", 164.080, 81], ["M7", 169.480, 81], ["M7", 174.880, 81], ["M7", 180.280, 81], ["M7", 185.680, 81], ["M7", 191.080, 81], ["M7", 196.480, 81], ["M7", 201.880, 81],
  ["M7", 207.280, 81], ["M7", 212.680, 81], ["M7", 218.080, 81], ["M7", 223.480, 81], ["M7", 228.880, 81], ["M7", 234.280, 81], ["M7", 239.680, 81], ["M7", 245.080, 81],
  ["M7", 250.480, 81], ["M7", 255.880, 81], ["M7", 261.280, 81], ["M7", 266.680, 81], ["M7", 272.080, 81], ["M7", 277.480, 81], ["M7", 282.880, 81], ["M7", 288.280, 81],
  ["M7", 293.680, 81], ["M7", 299.080, 81], ["M7", 304.480, 81], ["M7", 309.880, 81], ["M7", 315.280, 81], ["M7", 320.680, 81], ["M7", 326.080, 81], ["M7", 331.480, 81],
  ["M7", 336.880, 81], ["M7", 342.280, 81], ["M7", 347.680, 81], ["M7", 353.080, 81], ["M7", 358.480, 81], ["M7", 363.880, 81], ["M7", 369.280, 81], ["M7", 374.680, 81],
  ["M7", 380.080, 81], ["M7", 385.480, 81], ["M7", 390.880, 81], ["M7", 396.280, 81], ["M7", 401.680, 81], ["M7", 407.080, 81], ["M7", 412.480, 81], ["M7", 417.880, 81],
  ["M7", 423.280, 81], ["M7", 428.680, 81], ["M7", 434.080, 81], ["M7", 439.480, 81], ["M7", 2.080, 135], ["M7", 7.480, 135], ["M7", 12.880, 135], ["M7", 18.280, 135],
  ["M7", 23.680, 135], ["M7", 29.080, 135], ["M7", 34.480, 135], ["M7", 39.880, 135], ["M7", 45.280, 135], ["M7", 50.680, 135], ["M7", 56.080, 135], ["M7", 61.480, 135],
  ["M7", 66.880, 135], ["M7", 72.280, 135], ["M7", 77.680, 135], ["M7", 83.080, 135], ["M7", 88.480, 135], ["M7", 93.880, 135], ["M7", 99.280, 135], ["M7", 104.680, 135],
  ["M7", 110.080, 135], ["M7", 115.480, 135], ["M7", 120.880, 135], ["M7", 126.280, 135], ["M7", 131.680, 135], ["M7", 137.080, 135], ["M7", 142.480, 135], ["M7", 147.880, 135],
  ["M7", 153.280, 135], ["M7", 158.680, 135], ["M7", 164.080, 135], ["M7", 169.480, 135], ["M7", 174.880, 135], ["M7", 180.280, 135], ["M7", 185.680, 135], ["M7", 191.080, 135],
  ["M7", 196.480, 135], ["M7", 201.880, 135], ["M7", 207.280, 135], ["M7", 212.680, 135], ["M7", 218.080, 135], ["M7", 223.480, 135], ["M7", 228.880, 135], ["M7", 234.280, 135],
  ["M7", 239.680, 135], ["M7", 245.080, 135], ["M7", 250.480, 135], ["M7", 255.880, 135], ["M7", 261.280, 135], ["M7", 266.680, 135], ["M7", 272.080, 135], ["M7", 277.480, 135],
  ["M7", 282.880, 135], ["M7", 288.280, 135], ["M7", 293.680, 135], ["M7", 299.080, 135], ["M7", 304.480, 135], ["M7", 309.880, 135], ["M7", 315.280, 135], ["M7", 320.680, 135],
  ["M7", 326.080, 135], ["M7", 331.480, 135], ["M7", 336.880, 135], ["M7", 342.280, 135], ["M7", 347.680, 135], ["M7", 353.080, 135], ["M7", 358.480, 135], ["M7", 363.880, 135],
  ["M7", 369.280, 135], ["M7", 374.680, 135], ["M7", 380.080, 135], ["M7", 385.480, 135], ["M7", 390.880, 135], ["M7", 396.280, 135], ["M7", 401.680, 135], ["M7", 407.080, 135],
  ["M7", 412.480, 135], ["M7", 417.880, 135], ["M7", 423.280, 135], ["M7", 428.680, 135], ["M7", 434.080, 135], ["M7", 439.480, 135], ["M7", 2.080, 189], ["M7", 7.480, 189],
  ["M7", 12.880, 189], ["M7", 18.280, 189], ["M7", 23.680, 189], ["M7", 29.080, 189], ["M7", 34.480, 189], ["M7", 39.880, 189], ["M7", 45.280, 189], ["M7", 50.680, 189],
  ["M7", 56.080, 189], ["M7", 61.480, 189], ["M7", 66.880, 189], ["M7", 72.280, 189], ["M7", 77.680, 189], ["M7", 83.080, 189], ["M7", 88.480, 189], ["M7", 93.880, 189],
  ["M7", 99.280, 189], ["M7", 104.680, 189], ["M7", 110.080, 189], ["M7", 115.480, 189], ["M7", 120.880, 189], ["M7", 126.280, 189], ["M7", 131.680, 189], ["M7", 137.080, 189],
  ["M7", 142.480, 189], ["M7", 147.880, 189], ["M7", 153.280, 189], ["M7", 158.680, 189], ["M7", 164.080, 189], ["M7", 169.480, 189], ["M7", 174.880, 189], ["M7", 180.280, 189],
  ["M7", 185.680, 189], ["M7", 191.080, 189], ["M7", 196.480, 189], ["M7", 201.880, 189], ["M7", 207.280, 189], ["M7", 212.680, 189], ["M7", 218.080, 189], ["M7", 223.480, 189],
  ["M7", 228.880, 189], ["M7", 234.280, 189], ["M7", 239.680, 189], ["M7", 245.080, 189], ["M7", 250.480, 189], ["M7", 255.880, 189], ["M7", 261.280, 189], ["M7", 266.680, 189],
  ["M7", 272.080, 189], ["M7", 277.480, 189], ["M7", 282.880, 189], ["M7", 288.280, 189], ["M7", 293.680, 189], ["M7", 299.080, 189], ["M7", 304.480, 189], ["M7", 309.880, 189],
  ["M7", 315.280, 189], ["M7", 320.680, 189], ["M7", 326.080, 189], ["M7", 331.480, 189], ["M7", 336.880, 189], ["M7", 342.280, 189], ["M7", 347.680, 189], ["M7", 353.080, 189],
  ["M7", 358.480, 189], ["M7", 363.880, 189], ["M7", 369.280, 189], ["M7", 374.680, 189], ["M7", 380.080, 189], ["M7", 385.480, 189], ["M7", 390.880, 189], ["M7", 396.280, 189],
  ["M7", 401.680, 189], ["M7", 407.080, 189], ["M7", 412.480, 189], ["M7", 417.880, 189], ["M7", 423.280, 189], ["M7", 428.680, 189], ["M7", 434.080, 189], ["M7", 439.480, 189],
  ["M7", 2.080, 243], ["M7", 7.480, 243], ["M7", 12.880, 243], ["M7", 18.280, 243], ["M7", 23.680, 243], ["M7", 29.080, 243], ["M7", 34.480, 243], ["M7", 39.880, 243],
  ["M7", 45.280, 243], ["M7", 50.680, 243], ["M7", 56.080, 243], ["M7", 61.480, 243], ["M7", 66.880, 243], ["M7", 72.280, 243], ["M7", 77.680, 243], ["M7", 83.080, 243],
  ["M7", 88.480, 243], ["M7", 93.880, 243], ["M7", 99.280, 243], ["M7", 104.680, 243], ["M7", 110.080, 243], ["M7", 115.480, 243], ["M7", 120.880, 243], ["M7", 126.280, 243],
  ["M7", 131.680, 243], ["M7", 137.080, 243], ["M7", 142.480, 243], ["M7", 147.880, 243], ["M7", 153.280, 243], ["M7", 158.680, 243], ["M7", 164.080, 243], ["M7", 169.480, 243],
  ["M7", 174.880, 243], ["M7", 180.280, 243], ["M7", 185.680, 243], ["M7", 191.080, 243], ["M7", 196.480, 243], ["M7", 201.880, 243], ["M7", 207.280, 243], ["M7", 212.680, 243],
  ["M7", 218.080, 243], ["M7", 223.480, 243], ["M7", 228.880, 243], ["M7", 234.280, 243], ["M7", 239.680, 243], ["M7", 245.080, 243], ["M7", 250.480, 243], ["M7", 255.880, 243],
  ["M7", 261.280, 243], ["M7", 266.680, 243], ["M7", 272.080, 243], ["M7", 277.480, 243], ["M7", 282.880, 243], ["M7", 288.280, 243], ["M7", 293.680, 243], ["M7", 299.080, 243],
  ["M7", 304.480, 243], ["M7", 309.880, 243], ["M7", 315.280, 243], ["M7", 320.680, 243], ["M7", 326.080, 243], ["M7", 331.480, 243], ["M7", 336.880, 243], ["M7", 342.280, 243],
  ["M7", 347.680, 243], ["M7", 353.080, 243], ["M7", 358.480, 243], ["M7", 363.880, 243], ["M7", 369.280, 243], ["M7", 374.680, 243], ["M7", 380.080, 243], ["M7", 385.480, 243],
  ["M7", 390.880, 243], ["M7", 396.280, 243], ["M7", 401.680, 243], ["M7", 407.080, 243], ["M7", 412.480, 243], ["M7", 417.880, 243], ["M7", 423.280, 243], ["M7", 428.680, 243],
  ["M7", 434.080, 243], ["M7", 439.480, 243],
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
reason = "each partition takes core_rst_n and its own plane reset only into reset synchronizers, one clocked by core_clk and one by its plane clock for each reset and a second core_clk one for the plane reset that admission takes through two more stages, which assert at once and release two edges after the rise; the partition's own crossing check verifies them as resets"
