# Amur-RLB

Amur-RLB is the receive landing buffer of one 400 Gb/s host port of a multi-plane SmartNIC, built in ASAP7. Packets of
a message arrive sprayed over four 100 Gb/s network planes with different latencies. The block checks every packet
(CRC-32, length, framing), lands it in a 64 KB buffer of eight 256x256 SRAM banks and releases the packets to host DMA
in sequence order on a 512-bit stream. Late packets, and packets that find no room, leave on a 256-bit spill stream.
Four plane partitions (`rlb_plane`, hardened once) sit under the top (`amur_rlb`), which holds the banks, four 256x34
descriptor queues, the release head, the read scheduler, the spill unit, the skew estimator and the configuration
unit. The core runs at 853 ps and the planes at 1280 ps.

![Top after placement: four partitions in the south band, eight banks and four descriptor queues in the bank row](runs/top_groute_layout.png)

The top after placement (b573001, `runs/top_groute_layout.png`), before clock trees and routing.

## Status

Not signed off. The design is at its trial netlist: the specification, the Python and Murphi models, the full-size
RTL and the testbench are in place, and both levels have been synthesized and placed. No level has a clock tree,
routing or GDS yet, so the sign-off command has run only its function checks on the RTL and its early checks on the
constraints. Placed timing is at SS with ideal clocks and estimated wires.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Release throughput (bench `workload`) | at least 396 Gb/s | 398.59 Gb/s (seed 1) | sign-off `bench` on RTL 4e4f0a4, bench b1f5712 |
| Bench runs passing (sign-off `bench`) | all 12 | 12 of 12 | sign-off `bench` on RTL 4e4f0a4, bench b1f5712 |
| Partition cells at synthesis | 40,000 planned, at most 60,000 | 18,818 | `runs/synth_counts.rst`, 354d346 |
| Top cells at synthesis | 38,000 planned, at most 57,000 | 52,046 | `runs/synth_counts.rst`, 3b323a0 |
| Placed setup WNS, partition core_clk / plane_clk (SS, ideal clocks) | no worse than -43 / -64 ps at placement; 0 at sign-off | -5.5 / +326.3 ps | `make place-plane`, partition RTL a5a9999 (`runs/runs.rst`) |
| Placed setup WNS, top core_clk / plane clocks (SS, ideal clocks) | no worse than -43 / -64 ps at placement; 0 at sign-off | -480.9 / +268 ps | `runs/top_place_groute.rst`, b573001 |
| Top global route overflow | 0 | 108,135 | `runs/top_place_groute.rst`, b573001 |
| Cell-bus wires on M6 over one bank | about 850 | 511 | `runs/top_place_groute.rst`, b573001 |
| Partition aspect and utilization after placement | 3:2, 58% final | 3:2, 54.9% | `make place-plane`, partition RTL a5a9999 |
| SLVT share, partition / top (placed) | at most 28% | 0.1% / 2.7% | a5a9999 / b573001 placements |
| Hold at SS, TT, FF, both modes | slack at least 0 | not run | |
| Hold buffers, partition / top | under 8% / 10% of cell area | not run | |
| Core insertion, skew within / across levels | 600 ps, 80 / 100 ps | not run | |
| Plane insertion and skew | 350 ps, 80 ps | not run | |
| Top channels | at most 12 um | 12 um by construction (floorplan check) | `make place-top` |
| Static IR drop, partition / top | 1% / 2% | not run | |

## Open items

- The top's placed setup slack is -480.9 ps on `core_clk`: the read scheduler's window, the spill unit's output
  select, the head-advance loop with the descriptor prefetch, the page allocator's bookings, the skew estimator's
  divider and the single synchronous reset flop that drives every top register are 15 to 20 levels deep or spread
  across the die. They need RTL work before the clock tree (listed in `runs/top_place_groute.rst`).
- The top's global route overflows (108,135), mostly east and west over the bank row and along the partitions'
  north edges. The cell buses stay within the M6 budget of DR-12; the repair buffers, bank write data and read data
  need the floorplan's routing plan.
- The clock trees, hold, routing, GDS and every sign-off check after `bench` are not run yet: the first full pass is
  the next step.
- Mutants: CI runs them, and 21 of 30 drawn over all modules are caught (70% against 85%); the control-logic draw
  passes. The miss stands in `signoff/pending` with the survivors named, and each needs a better bench test.
  Coverage and gate-level simulation have not been run.
- The top is 37% over the specification's planned 38,000 cells (52,046), within the 1.5 times that the size check
  allows; the total of 127,318 cells is 29% above the requirements' estimate. Six banks give no smaller top.
- The Murphi models run at two planes and a window of two, not at four planes (a four-plane model did not finish in
  five minutes); what they leave out is in `model/murphi/README.rst`.
- The workload passes at its sign-off seed, but with other seeds, where three planes lead the latest by about 1 us,
  the early planes spill 1 to 15 long packets each: their waiting data and packets in flight need more than the 64
  pages hold. The specification now states the skew up to which every packet is admitted; the reservation formula is
  the place to improve.
- One corrupted header can move E: rule 4 may jump to an admitted packet's PSN before its CRC is known, and the good
  packets in between then leave as late.
- The reference model has checked two bench traces by hand (`model/check_trace.py`); the check is not yet part of
  `make test`.

## Using the repository

You need the installed tools of the ASAP7 flow machine: Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout,
Verilator, Icarus Verilog, Python 3 with pytest, the `signoff` command (the project's sign-off, which this repository
does not contain), and `rumur` for the Murphi models. `.ci/run` installs pytest if it is missing.

Test command: `make test`. It runs the sign-off checks `lock`, `design`, `bench` and `mutants` on the top (which also tests the
partition where it stands, as `dut.u_plane0`), the reference model's tests, the partition's flow through global
placement with the flow's own stops and the floorplan check, and `signoff run --early` on both levels. `.ci/run`
calls it.

Other targets: `make model` (Murphi models, outside CI, about ten minutes), `make place-plane`, `make place-top`,
`make groute-top`. Each flow stage reruns only when the content of its inputs changes.

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification with floorplan and clocking), `interface.rst` (ports, formats, registers, rules), `design_review.rst` |
| `rtl/` | SystemVerilog: `lib/` wrappers, `plane/` the partition, `top/` the top |
| `tb/` | The self-checking top-level testbench |
| `tests/` | Unit benches of the RTL units (`unit/`) and the reference model's tests (`model/`) |
| `model/` | The Python reference model, its trace checker, and the Murphi models (`murphi/`) |
| `constraints/` | SDC of each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with per-level settings |
| `signoff/` | Sign-off configurations and the locked limits |
| `runs/` | The table of runs (`runs.rst`) and a record of each run that decided something |
