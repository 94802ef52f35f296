Surviving mutants of the top
============================

The sign-off's ``mutants`` check draws 30 mutants over all modules of the top and 20 more in control logic, and
runs the twelve bench runs of ``design.json`` on each. On main at 7af238c it passed with three survivors
(``signoff run signoff/amur_rlb.toml --only mutants``, 936 s with 3 jobs)::

    PASS  mutants      2 of 2 items passed, 936 s
            note: survivor 7 (all): rtl/top/rlb_config.sv:265: u_config.decode_valid inverted as the condition of 'if (decode_valid) begin', in the logic of u_config.read_pending
            note: survivor 12 (all): rtl/plane/rlb_cell_pack.sv:54: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_plane1.u_cell_pack.cell_valid
            note: survivor 29 (all): rtl/top/rlb_skew_est.sv:519: 'pass == BOOK && !fixed_en' stuck at 1 in 'for (int p = 0; p < 4; p++) begin', in the logic of u_skew_est.computed

The check's proofs left all three undecided, so none was shown equivalent. The bench now catches 7 and 29 in
its ``config`` run. Mutant 12 changes no port under any input that the specification allows, and it stays a
survivor. The RTL is unchanged.

Counter read with a carry waiting (7)
-------------------------------------

Each counter of the configuration unit keeps its six low bits apart and steps its high bits through one
incrementer that serves the 22 counters in turn, so a carry waits up to 22 cycles in ``carry_pending`` and a read
adds it. The mutant loads ``read_pending`` in the cycles without a command and holds it through the command's own
cycle. The read then adds the waiting carry of whatever counter the previous configuration or spill cell of plane 0
addressed, one cycle early, and returns 64 too few when its own counter has a carry waiting and that cell
addressed another register. No bench run read a counter within 22 cycles of its carry.

The ``config`` run now takes ERROR0 past a multiple of 64 twelve times. Each round reads ID, then sends bad
configuration packets (a bad CRC, so that each is counted and none reaches the configuration unit) on plane 0 with
a read of ERROR0 right behind the last one, and the response must hold the exact count (the register's value after
the command, as ``doc/interface.rst`` gives it). The gap before the last packet grows by one beat each round, which
moves the read against the incrementer's 22-cycle turn.

Targets while the shares are computed (29)
------------------------------------------

The skew estimator divides plane by plane and shifts each share into a four-place register, so ``share[3]`` holds
the new shares of planes 0, 1 and 2 for about 12 cycles each before plane 3's own. The mutant loads plane 3's
target from ``share[3]`` in every cycle. While a round's shares are computed, plane 3's target therefore takes the
other planes' values, and a smaller one cuts its booking at once. Out of reset it gives 10 plus the unreset share,
which the bench saw only from a start of zeros, and the check starts its mutant runs from ones.

The ``config`` run now ends with two rounds of the same arrivals, planes 0 to 2 at 800 ns behind plane 3, each of
which books 12, 12, 12 and 27 pages. RESV_NOW is read every 12 core cycles through the second round, 40 times, and
each plane must stay between its booking before and after the round, because a target changes once and a raise
goes in steps.

Packer leaving reset with a cell (12)
-------------------------------------

The mutant holds ``cell_valid`` of plane 1's packer at 1 while the packer is in reset, with ``cell_first``,
``cell_last``, ``cell_bytes`` and ``cell_bad`` at 0. No port shows it, for these reasons:

* The packer is reset by the core reset or the plane reset (``plane_cut``). Admission is reset by the core reset and
  clears its cell register while ``plane_cut`` holds, so it keeps no cell from the packer during either reset.
* In the cycle after the reset ends, admission takes the stray cell into its empty register. The cell is neither a
  packet's first cell nor inside a packet, so admission discards it in the next cycle with no push, event, page
  request or descriptor. It keeps ``cell_ready`` high while it does, and its data reaches only admission's cell
  register and ``q_data``, which the next cell taken overwrites before any push.
* The cell is inside a packet only if ``busy`` is still set when ``plane_cut`` falls. The cut ends ``busy`` as soon
  as the cell queue is not full, and with no push during the cut the queue sends its oldest cell within 11 core
  cycles (its bank's slot within 8, then two cycles to send). ``plane_cut`` holds for at least 26 core cycles, the
  reset's minimum of 16 plane cycles and the synchronizer's release.
* The plane side stays in reset for 16 plane cycles after the reset rises, so no packet's cell arrives near the
  stray one.

The bench's comment above ``test_workload`` names this case among those that no port shows. To back the argument,
the twelve runs were made with the reset value inverted in all four packers, from zeros, ones and a random start,
and all 36 passed. A plane reset shorter than the minimum, for which the specification gives no behaviour, was not
tried, and no proof of the mutant finished.

How the mutants were shown
--------------------------

Each mutant was applied by hand to a copy of the RTL outside the repository, in the RTL's own terms (7: a separate
``if (!decode_valid)`` for ``read_pending``; 29: ``computed[3]`` loaded in every cycle out of reset; 12: ``1'b1``
for all four packers). The bench of this change was built on each copy with Verilator 5.046, as ``make test-trace``
builds it (unit benches' SRAM and clock gate models, ``-O1``), and run with ``+test=config +period_ns=0.853`` from
zeros, ones and a random start (``+verilator+rand+reset+0``, ``1`` and ``2``)::

    $ obj_m7/amur_rlb_tb +verilator+seed+1 +verilator+rand+reset+1 +test=config +period_ns=0.853
    BENCH FAIL [2543.220 ns, core cycle 2982] response tag 1080 (address 0x4c) value 0x00000000, expected 0x00000040 under mask 0x0000ffff
    ...
    BENCH FAIL

    $ obj_m29/amur_rlb_tb +verilator+seed+1 +verilator+rand+reset+1 +test=config +period_ns=0.853
    BENCH FAIL [28262.875 ns, core cycle 33133] RESV_NOW read 5 in a repeated round gives plane 3 12 pages, booked 27 before and 27 after
    ...
    BENCH FAIL

============================  ==================================  =================================
Build                         ``config``, main's bench            ``config``, this bench
============================  ==================================  =================================
RTL of 7af238c                PASS                                PASS, and the other eleven runs
Mutant 7                      survived the sign-off run           FAIL, 7 of 12 reads 64 short
Mutant 29                     survived the sign-off run           FAIL, 3 of 40 reads at 12 pages
Mutant 12, all four packers   not run (plane 1 alone survived)    PASS, and the other eleven runs
============================  ==================================  =================================

All three starts gave the same failed checks, except that from zeros mutant 29 also fails the two earlier reads
of RESV_NOW after reset (0x0A10_1010). The sign-off's own runs of mutants 7 and 29 below failed with the same
lines.

Fixed reservations
------------------

A first bench check for mutant 29 ran two rounds while CTRL[4] was 1 and expected the targets of reset (16 each)
after CTRL[4] returned to 0. The RTL passed it and the mutant failed it, but ``make test-trace`` reported the read
as 0x1010_1010 against the model's 0x0B0B_1414, and the specification did not say which targets apply when fixed
reservations end, so the check was not kept then.

The specification now says it (``doc/interface.rst``, reservations and the skew estimator): a round that completes
while CTRL[4] is 1 sets MARKER and OFFSETp but no targets, so when CTRL[4] returns to 0 the targets are those of the
last round completed while it was 0, or 16 each if none has completed since the core reset. This is the literal
reading of "unless CTRL[4] is 1", and it is what the RTL does. In ``rlb_skew_est.sv``, ``computed`` takes a round's
shares only in the ``BOOK`` cycle with ``fixed_en`` low and is 16 after reset, and ``target`` selects ``resv_fixed``
or ``computed`` in every cycle. ``BOOK`` comes up to 161 cycles after the report that completes the round, so a
CTRL[4] change in that time may go either way, and the specification leaves that case free. The RTL is unchanged.

The reference model used the last round's targets in either mode and kept them across a core reset. Since d2b78bc
it takes a round's targets only when CTRL[4] is 0 at the completing report, and a core reset sets them to 16 again.
It takes no choice for a CTRL[4] change while the targets are computed, and no bench run writes CTRL[4] then, so that
free case is neither modelled nor tested. Two model tests cover the rule (a round under fixed reservations between
a booked round and the return to 0, and a core reset between a booked round and CTRL[4] set and cleared). Both fail
on the model before d2b78bc::

    E       assert [20, 14, 17, 11] == [10, 17, 17, 17]
    E       assert [10, 17, 17, 17] == [16, 16, 16, 16]

Since 84b0bf2 the ``config`` run ends with round 23 under fixed reservations (RESV_FIXED 0x0810_0C18), after rounds
19 and 21 have booked 12, 12, 12 and 27 pages (0x1B0C_0C0C). Its markers arrive on planes 1 to 3 at 400, 200 and
600 ns behind plane 0, which would give 20, 14, 17 and 11 pages (0x0B11_0E14). The bench checks MARKER and OFFSETp,
RESV_NOW equal to RESV_FIXED after the round, and RESV_NOW at 0x1B0C_0C0C 300 cycles after CTRL[4] returns to 0. The
CTRL[4] writes are at least 400 cycles away from the round's last report.

The check was seen failing on the other reading in two ways. A copy of the RTL outside the repository with
``pass == BOOK`` in place of ``pass == BOOK && !fixed_en`` books every round, as the old model did. The bench, built
as ``make test-trace`` builds it, fails on it::

    $ obj_other/amur_rlb_tb +test=config +trace +period_ns=0.853
    BENCH FAIL [29962.905 ns, core cycle 35126] RESV_NOW reads 0x0b110e14 after CTRL[4] returns to 0, expected 0x1b0c0c0c of the last round booked while it was 0 (round 23 would give 0x0b110e14)
    BENCH FAIL

The trace of the RTL's own run fails against the model before d2b78bc at that read (185667092 is 0x0B11_0E14)::

    $ python3 model/check_trace.py test=config.log
    check_trace: FAIL response 242: register value 0x1b0c0c0c outside [185667092]
    check_trace: FAIL, 1 disagreements

======================================  ==============  ===================================================
Build                                   ``config``      ``config`` trace, model of 84b0bf2 / before d2b78bc
======================================  ==============  ===================================================
RTL of 84b0bf2 (3016ef9)                BENCH PASS      PASS / FAIL at response 242
RTL copy that books every round         BENCH FAIL      FAIL at response 242 / PASS
======================================  ==============  ===================================================

At 84b0bf2 ``make test-model`` passed 130 tests, ``make test-trace`` passed all twelve runs, each ending in BENCH
PASS, and ``signoff run signoff/amur_rlb.toml --only design,bench`` passed both checks (bench 19 of 19 items, 317 s
with 4 jobs, ``bench_release_gbps`` 398.4). ``signoff run signoff/amur_rlb.toml --only mutants`` passed with 29 of
30 caught and 20 of 20 in control logic (595 s with 4 jobs). Its only survivor is the packer at
``rlb_cell_pack.sv:54`` below, and the ``config`` run catches the mutant at ``rlb_skew_est.sv:519`` as before. The
``config`` run now simulates 34.3 us against 33 us. Not run on this change: coverage, gate-level simulation and the
other sign-off checks.

Result
------

``signoff run signoff/amur_rlb.toml --only mutants`` on 53e4d48, the commit of the new checks, drew the same
mutants and caught 7 and 29 in the ``config`` run (726 s with 4 jobs)::

    PASS  mutants      2 of 2 items passed, 726 s
            note: survivor 12 (all): rtl/plane/rlb_cell_pack.sv:54: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_plane1.u_cell_pack.cell_valid

=====================  ==================================  ==================================
Item                   7af238c                             53e4d48
=====================  ==================================  ==================================
All modules            27 of 30 caught (90%), 3 survivors  29 of 30 caught (96.7%), 1 survivor
Control logic          20 of 20 caught                     20 of 20 caught
Proved equivalent      3                                   3
=====================  ==================================  ==================================

Every other mutant has the same verdict in both runs. The twelve bench runs of 53e4d48 pass on the RTL, and
the config run now simulates 33 us against 27 us before.

``signoff run signoff/amur_rlb.toml --only lock,design,bench,coverage`` on 53e4d48 passed all four checks (bench 19
of 19 items, coverage 99.6% of lines and 99.2% of branches, 4 jobs). Not run on this change: gate-level simulation
and the other sign-off checks. The trace check (``make test-trace``) still lists ``config`` as a miss, now at
response 105, which is the same disagreement as before (a read of ID where the model expects an EXPECT write),
moved by the new commands ahead of it.
