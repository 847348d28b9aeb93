# PWB vector page-walk batcher

PWB translates the addresses of vector gathers for one long-vector core. It sits
between the core's vector load unit and the L2 walker port, accepts eight gather
elements per cycle, sorts each beat by virtual page, merges pages that are
already pending or translated, walks each new page once and returns eight
physical addresses per cycle in arrival order. It is a single flat block on the
ASAP7 PDK at 850 MHz, restricted to the yield-approved cell list, with 12 SRAM
macros and a 24-entry merge table. The specification is in
`doc/specification.rst`, the ports and registers in `doc/interface.rst`.

![Routed layout of run signoff_ef3e899: merge table red, sorter orange, walker green, park queues blue, intake purple, release brown, counters pink, APB olive, macros dark grey](runs/layout.png)

PWB 1.0.1 is signed off. Run signoff_ef3e899 was one `make signoff` from a
clean checkout of commit ef3e899 into an empty build folder. It built the
full design with a clock tree built by script from the floorplan, routed it
with no violation, repaired hold and the two V1 landings of the routed
database in the eco stage, and gave SIGNOFF PASS in both modes with every
project check and self-test passing, in 2 h 15 min
(`runs/signoff_ef3e899.rst`). No sign-off check of 1.0.1 is pending.
`signoff/pending` holds for it one row of the project's own, the DRC
windows that no draw of the sign-off deck reaches (below); its other rows
are those of release 1.2. The measured column comes from that run.
Release 1.1, which adds the flush by ASID as an ECO on this layout, is
signed off too, with a table of its own under Releases. Release 1.2, a
second speed grade at 900 MHz, is built and judged, and passes every
sign-off check but those that rest on one run of the locked testbench, so
it is not signed off; its open items are under Releases.

The following table compares each target with its measured value.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk setup slack, SS, func | at least 0 ps | +16.1 ps (sign-off) | signoff_ef3e899 |
| Setup slack, SS, shift | at least 0 ps | +452.9 ps (sign-off) | signoff_ef3e899 |
| Hold slack, SS and FF, both modes | at least 0 ps | +7.9 ps at FF (sign-off) | signoff_ef3e899 |
| clk insertion delay, SS | at most 350 ps | 299.0 ps on the routed tree | signoff_ef3e899 |
| clk skew, SS | at most 80 ps | 51.9 ps on the routed tree | signoff_ef3e899 |
| Clock slew at TT | at most 60 ps | 36.7 ps (sign-off) | signoff_ef3e899 |
| Instances after synthesis | about 83,000 (planned, corrected from the first estimate of 50,000) | 83,338 cells | signoff_ef3e899 |
| Utilization at floorplan | 47% | 47.02% on the frozen outline | signoff_ef3e899 |
| Outline aspect, height to width | 1.5 | 1.50 | signoff_ef3e899 |
| Die area | 35,522 to 35,524 µm² | 35,522.9 µm² (sign-off) | signoff_ef3e899 |
| Static IR drop per rail | at most 2.5% | 1.17% on VDD, 1.27% on VSS (sign-off) | signoff_ef3e899 |
| SLVT share of cells | at most 28% | 1.4%, the clock tree's 1,214 cells | signoff_ef3e899 |
| Cells outside the approved list, routed | 0 | 0, fillers, tree and hold buffers included | signoff_ef3e899 |
| Scan shift through all 8 chains | pass | pass on the routed netlist | signoff_ef3e899 |
| Netlist against the RTL | proved | 7 of 7 items, 17 of 33,689 compare points by random cycles (sign-off) | signoff_ef3e899 |
| DRC | clean | clean on 74 of 368 windows (sign-off, the rules that stock blocks break left out) | signoff_ef3e899 |
| V1 landings and even-width M6, M7 wires | none | none on the whole die (census) | signoff_ef3e899 |
| LVS | clean | clean (sign-off, metal traced to pins) | signoff_ef3e899 |
| Elements in and out per cycle | at least 8.0 | 8.0 and 8.0 | signoff_ef3e899 |
| Resident latency | at most 12 cycles | 9 cycles | signoff_ef3e899 |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | signoff_ef3e899 |
| Line and branch coverage | at least 90% | 99.6% and 98.5% | signoff_ef3e899 |

The plan's size of about 50,000 instances was an estimate made before any
synthesis. It was corrected to the synthesized size of the frozen RTL, about
83,000 cells, because no legal table size reaches the estimate (section 6.1
of the specification). Nothing was padded or cut.

The block draws 56.1 mW on the sustained workload at SS with the macros at
their stated figures. The sign-off power figure of 103.4 mW counts the
macros twice (section 7.2 of the specification).

The DRC deck judges 74 windows of the die in each run, and its draw favours
the windows that hold the most wires, so the other 294 are not checked in a
run and some are drawn by no seed at all (`runs/drc_sweep_04a4fa2.rst`).
The two rules that further draws found broken in release 1.0 are held over
the whole die by the eco stage and by `scripts/via_landing_census.py`, which
`make signoff` runs. No other rule is checked outside the drawn windows.

The hand-off views of `make views` are built from the signed-off database and
each passes its own check (`doc/integration.rst`, section 8). Each corner has
a late Liberty model and an early library, read as a max and min pair, so a
top times hold at the block's outputs from the early clock-to-output.

## Releases

Each release note names the commit that records its release run. The
repository holds no tags.

**1.2** (the 900 MHz speed grade, not signed off; run signoff_c934640 at commit c934640).
The function of 1.1 with clk at 1.111 ns (DDR5-7200 divided by 8), closed
from synthesis on the outline, pins, macro placement and power grid of
1.0.1, so that a top can put either grade in the same slot (section 12 of
the specification, `doc/integration.rst`, section 13). Its flow settings
include those of 1.0.1 (`flow/g900/config.mk`), its SDCs bound crossings at
1,111 ps, and `signoff/pwb900.toml` judges it against the locked limits of
the grade. The plan was reviewed twice before any run was judged
(`doc/design_review.rst`, section 4). Repair may use SLVT cells on failing
paths from the floorplan on, but no SLVT buffer from global routing on, and
the grade ends at 1.7% SLVT.

Release 1.2 is not signed off. Run signoff_c934640 was one `make signoff` in
a clean clone that had built all three levels from committed files, and
judged them side by side (1.1 again alone, after the machine ran out of
memory while the grade's views were built beside the three): 1.0.1 and 1.1
gave SIGNOFF PASS, and the grade `SIGNOFF OPEN pwb900 (not signed off)`. Every check of the grade passes but
four that rest on one run of the locked testbench: test=flush aims a FLUSH
write at the start of a queued flush with delays set for 1.176 ns, and at
1.111 ns every step lands after the start. Bench, gate-level runs, coverage
and mutants of the grade stand in `signoff/pending` for that reason, and a
`--release` run, which allows no open item, fails on them (`SIGNOFF FAIL
pwb900 (not signed off): 25 passed; failed: bench, coverage, mutants,
gatesim`, in the same clone after the recorded run). Setup and slew,
missed after three repairs of the routed database (-7.9 ps and 349 ps in run
signoff_fa94d60), were met by a fourth: a second repair round,
`make g900-fix`, with threshold-voltage swaps only and a split of the one
scan-enable net over the slew limit, judged on the extracted parasitics
(`runs/g900fix_034ac7a.rst`). The rebuilt 1.0.1 and 1.1 result files have
the contents of run signoff_198d61a, dates and build folders aside, but
their .odb files are not the same bytes (`make rebuild-check`,
`runs/signoff_c934640.rst`). The grade's views (`make views-g900`) pass
every check, the LEF held to the 1.0.1 database among them, but one: the
plain func SDC times setup at FF 1.19 ps apart from the grade's own
constraints, against the check's 1.0 ps, because no one register of the
grade stands in for the port budgets' reference at both corners
(`signoff/pending`, row `views_sdc_g900`). The following table compares
each target of the grade with the figures of that run.

![Routed layout of the 900 MHz grade, run signoff_c934640 (make g900-picture): merge table red, sorter orange, walker green, park queues blue, intake purple, release brown, counters pink, APB olive, macros dark grey](runs/g900_layout.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk setup slack, SS, func | at least 0 ps | +21.4 ps (sign-off) | signoff_c934640 |
| Setup slack, SS, shift | at least 0 ps | +464.8 ps (sign-off) | signoff_c934640 |
| Hold slack, SS and FF, both modes | at least 0 ps | +9.8 ps at FF (sign-off) | signoff_c934640 |
| clk insertion delay, SS | at most 350 ps | 304.5 ps on the routed tree | signoff_c934640 |
| clk skew, SS | at most 80 ps | 63.6 ps on the routed tree | signoff_c934640 |
| Clock slew at TT | at most 60 ps | 30.0 ps (sign-off) | signoff_c934640 |
| Signal slew | at most 320 ps | within the limit on every pin (sign-off) | signoff_c934640 |
| Die area, pins and outline of 1.0.1 | 35,522 to 35,524 µm² | 35,522.9 µm², the 1.0.1 outline and floorplan | signoff_c934640 |
| Static IR drop per rail, macros at 2.65 and 3.18 mW | at most 2.5% | 1.24% on VDD, 1.38% on VSS (sign-off) | signoff_c934640 |
| SLVT share of cells | at most 28% | 1.7% (1,536 cells) | signoff_c934640 |
| Cells outside the approved list, routed | 0 | 0 | signoff_c934640 |
| Scan shift through all 8 chains | pass | pass at 1,494 and 1,495 (seven chains) and 71 flops | signoff_c934640 |
| Four-state reset | no control output unknown | pass on the grade's RTL and netlist | signoff_c934640 |
| Netlist against the RTL | proved | 7 of 7 items, 17 of 33,854 compare points by random cycles (sign-off) | signoff_c934640 |
| DRC | clean | clean on 74 of 368 windows (sign-off); 201 with four further draws | signoff_c934640, g900fix_034ac7a |
| V1 landings and even-width M6, M7 wires | none | none on the whole die (census) | signoff_c934640 |
| LVS | clean | clean (sign-off, metal traced to pins) | signoff_c934640 |
| Elements in and out per cycle | at least 8.0 | 8.0 and 8.0 | signoff_c934640 |
| Resident latency | at most 12 cycles | 9 cycles | signoff_c934640 |
| Testbench at 1.111 ns | every run passes | 15 of 16 items; run test=flush cannot aim its write (pending) | signoff_c934640 |
| Mutants and coverage | as 1.0.1 | not measured: both need every bench run to pass (pending) | signoff_c934640 |

**1.1** (release commit 8b0aef0). Flush by ASID (section 2.8 of the specification), as
a functional ECO on the routed 1.0.1 database with no change at the pins.
The RTL and testbench changes are patches in `eco/eco1`, which
`make eco1-sources` applies to a copy, so `rtl/` stays frozen. The Murphi
model of the new flush passes with each of its six variants failing
(`doc/model_checking.rst`, section 7), and a review's findings are in
`doc/design_review.rst`, section 3. `make eco1` synthesizes the patched RTL,
finds the changed cones, brings them into the routed database, routes and
repairs it as the flow variant `eco1`, and `signoff/pwb_eco1.toml` judges
it against the netlist of the patched RTL with a frozen table that starts
from 1.0.1. A trial of the stage on the 1.0 database is recorded in
`runs/eco1_trial_04a4fa2.rst`.

Release 1.1 is signed off. Run signoff_198d61a was one `make signoff` from
a clean checkout, brought to commit 198d61a before sign-off with no stage
input changed. It rebuilt 1.0.1 to the same database file and built the ECO,
and both levels gave SIGNOFF PASS with every own check and self-test
passing. The recorded run of level `pwb_eco1` was followed by
`make signoff-1.1 SIGNOFF_ECO1_FLAGS=--release`, which gave SIGNOFF PASS
with the release bars (`runs/signoff_198d61a.rst`). The views of 1.1 are
those of run views_198d61a, and `doc/integration.rst`, section 12, says what
changed for a top. The following table compares each target of 1.1 with the
figures of that run.

![ECO database of run signoff_198d61a: the 1,593 cells that 1.0.1 does not have, merge table red, walker green, counters pink, APB olive, cells outside these units grey, macros dark grey, over the pale 1.0.1 layout](runs/eco1_layout.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk setup slack, SS, func | at least 0 ps | +14.8 ps (sign-off) | signoff_198d61a |
| Setup slack, SS, shift | at least 0 ps | +451.0 ps (sign-off) | signoff_198d61a |
| Hold slack, SS and FF, both modes | at least 0 ps | +10.0 ps at FF (sign-off) | signoff_198d61a |
| clk insertion delay, SS | at most 350 ps | 300.5 ps on the routed tree | signoff_198d61a |
| clk skew, SS | at most 80 ps | 51.9 ps on the routed tree | signoff_198d61a |
| Clock slew at TT | at most 60 ps | 36.6 ps (sign-off) | signoff_198d61a |
| Pins, pin order, outline, clock tree and placement of 1.0.1 | unchanged but for the listed cells | 0 changes, 81 removed cells and 55 new clock sinks listed (sign-off) | signoff_198d61a |
| Cells added | at most 1,700 | 1,593 (1,542 by the patch, 51 by repair) | signoff_198d61a |
| Cells of 1.0.1 removed | at most 81 | 81 | signoff_198d61a |
| Cells of 1.0.1 resized, threshold voltage only | at most 50 | 39 | signoff_198d61a |
| Cells of 1.0.1 moved | 0 | 0 | signoff_198d61a |
| Nets routed | at most 3,480 | 2,892 | signoff_198d61a |
| Die area | 35,522 to 35,524 µm² | 35,522.9 µm², the 1.0.1 outline | signoff_198d61a |
| Static IR drop per rail | at most 2.5% | 1.17% on VDD, 1.28% on VSS (sign-off) | signoff_198d61a |
| SLVT share of cells | at most 28% | 1.4% | signoff_198d61a |
| Cells outside the approved list, routed | 0 | 0 | signoff_198d61a |
| Scan shift through all 8 chains | pass | pass at 1,491, 1,495 (six chains) and 71 flops | signoff_198d61a |
| Four-state reset | no control output unknown | pass on the patched RTL and the ECO netlist | signoff_198d61a |
| Floorplan check | pass | pass on the routed ECO database | signoff_198d61a |
| Netlist against the patched RTL | proved | 6 of 6 items against its synthesized netlist, 17 of 33,854 compare points against the RTL by random cycles (sign-off) | signoff_198d61a |
| DRC | clean | clean on 74 of 368 windows (sign-off, the rules that stock blocks break left out) | signoff_198d61a |
| V1 landings and even-width M6, M7 wires | none | none on the whole die (census) | signoff_198d61a |
| LVS | clean | clean (sign-off, metal traced to pins) | signoff_198d61a |
| Elements in and out per cycle | at least 8.0 | 8.0 and 8.0 | signoff_198d61a |
| Resident latency | at most 12 cycles | 9 cycles | signoff_198d61a |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | signoff_198d61a |
| Mutants of the changed modules caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20, one of each proved equivalent | make eco1-mutants at 198d61a |
| Line and branch coverage | at least 90% | 99.6% and 98.7% | signoff_198d61a |

The goals on cells and nets come from the ECO plan of section 2.9 of the
specification. The 1.1 testbench binds the APB reset synchronizer's release
count exactly only with the clk domain held in reset. The DRC windows that no
draw reaches are open for 1.1 as for 1.0.1.

**1.0.1** (release commit ef1d26b). The layout of run signoff_ef3e899, commit ef3e899,
with the frozen RTL c580d37, the same outline, pins and floorplan, and the
views of run views_ef3e899. It fixes the DRC markers that later draws found
in the layout of 1.0. The clock trunk's rule keeps minimum width on M6 and
M7, and the eco stage routes again every router V1 that lands under 23 nm
from a cell's own V1. DRC judged 74 of 368 windows in the release run and
four further draws on its database (`runs/drc_sweep_04a4fa2.rst`), and the
census of both patterns covers the whole die. Open: windows that no draw
judged, and every timing, power and view figure that involves a macro rests
on the kit's typical-only macro views.

**1.0** (release commit 585c0d1). The layout of run signoff_04a4fa2, commit 04a4fa2, with
the frozen RTL c580d37, and the views of run views_04a4fa2. Its release run
judged 74 of 368 DRC windows. Seven further draws on its database found 15
markers (12 M6.W.3 and 2 M7.W.3 at the ends of 64 nm clock-trunk segments,
one V1.S.2 landing on a clock-gate pin), so 1.0 is replaced by 1.0.1.

## RTL freeze

The RTL is frozen at commit c580d37, and `rtl/` has not changed since. At 47%
utilization and an aspect of 1.5, the frozen netlist (83,324 cells after
synthesis) gives a core of 150.282 µm by 225.450 µm and a die of 154.602 µm by
229.770 µm, 35,522.9 µm² (section 6.1 of the specification). That outline is
fixed in `flow/config.mk`, so a change to synthesis cannot move it. From here on a
change to the RTL needs a reason from a report, a review finding or a failing
test.

SRAM timing rests on the kit's typical-only views with a 10% derate, so every
timing figure that involves a macro is an estimate.

## Tools

The flow needs OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`)
with its OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3, KLayout with its
Python module (`PYTHON_EXE`) and the
`signoff` command, which is the sign-off of this project. `make model` also
needs Rumur (Debian package `rumur`), and runs outside CI.

## Running

The test command, which CI runs, is

    make ci

It runs three lanes side by side and passes only when every step of each
passes (`build/ci/function.txt`, `build/ci/layout.txt`,
`build/ci/grade.txt`). The function lane
checks the lock, the design description, the testbench, its mutants and its
coverage of release 1.0 with `signoff`, then the same for the patched
sources of release 1.1 (`make eco1-bench`), the mutants drawn from the
modules that the 1.1 patch changes (`make eco1-mutants`), the self-checks of
both releases' reference models with the cases that they write
(`make check-model`), the four-state reset simulation of the RTL with its
self-test, and the self-test of the rebuild comparison
(`make rebuild-selftest`). The layout lane runs the flow
through global placement, runs `signoff --early` on the placed database and
holds the placement to the floorplan and scan targets. The grade lane checks
the lock and design description of the 900 MHz grade (`make g900-design`),
synthesizes it and runs `signoff --early` on its synthesized netlist
(`make g900-early-synth`). The grade is placed and routed only in
`make signoff`, because a second placement does not fit beside the layout
lane on this machine's 15 cores.

The stage targets are `make synth`, `make floorplan`, `make place`,
`make cts`, `make grt`, `make route`, `make final`, which ends with the GDS,
and `make eco`, which repairs timing on the routed database and writes the
flow variant `eco` with its own GDS. The flow builds the RTL of the
checked-out commit, and each stage runs again only when the content of its
inputs or its settings have changed.

Release 1.1 has its own targets. `make eco1-sources` applies the patches in
`eco/eco1` to a copy of the sources in `build/eco1/src`. `make eco1` runs the
ECO on the routed database of `make eco`: `eco1-synth` synthesizes the
patched RTL, `eco1-cones` finds the changed cones, and `eco1-patch`,
`eco1-route`, `eco1-extract` and `eco1` patch, route, extract and repair the
flow variant `eco1`. `make eco1-report` reports the slack of both databases
and the paths to the patched endpoints, `make eco1-picture` draws the new
cells over the 1.0 layout, and `make eco1-frozen` writes the except list of
`signoff/pwb_eco1.toml` from the stage's reports.

The 900 MHz grade (release 1.2) has targets of its own. `make g900-sources`
applies the patches of `eco/eco1`, and then any of `eco/g900`, to a copy of
the sources in `build/g900/src`, which no 1.1 target writes. The stages
`make g900-synth`, `g900-floorplan`, `g900-place`, `g900-cts`, `g900-grt`,
`g900-route`, `g900-final` and `g900-eco` are those of 1.0.1 in the flow
variants `g900` and `g900eco`, with `flow/g900/config.mk`, which includes
`flow/config.mk`, and the SDCs `constraints/pwb900_func.sdc` and
`pwb900_shift.sdc`. `make g900-fix` repairs the result once more in the
variant `g900fix`, which is signed off: threshold-voltage swaps for setup
and a split of each net over the slew limit, on the extracted parasitics
(`flow/g900/eco_fix.tcl`). `make g900-timing` reports placement timing with the
clock gates clocked as early as the tree clocks them, and `make g900-slvt`
the SLVT share after each step that repairs.

`make signoff` builds the 1.0.1 and 1.1 chain and the grade's chain side by
side, and then judges the three levels side by side. Each
level runs `signoff run` on its configuration (`signoff/pwb.toml` on the
variant `eco`, `signoff/pwb_eco1.toml` on the variant `eco1`,
`signoff/pwb900.toml` on the variant `g900fix`) beside every own
check and its self-test (floorplan, four-state reset simulation, scan shift,
clock insertion and skew, SLVT share, approved cells, V1 landings and wire
widths, and for 1.1 the except list of its frozen layout), all of them
whatever fails, and lists the outcome in `build/checks/eco/summary.txt` and
`build/checks/eco1/summary.txt` and `build/checks/g900fix/summary.txt`.
Beside them `make rebuild-check` holds the rebuilt result files of 1.0.1 and
1.1 (DEF, netlists, SPEF, GDS) to those of run signoff_198d61a in
`runs/release_files.txt`, dates and build folders aside, after its
self-test, and lists the .odb files, whose bytes may differ
(`scripts/compare_builds.py`).
`SIGNOFF_FLAGS` adds to the command line of every level (`--record`), and
`SIGNOFF_ECO1_FLAGS` and `SIGNOFF_G900_FLAGS`, when given, take its place for
1.1 and 1.2. The command refuses `--record` and `--release` together, because a
release run compares its figures with the record, so a release is judged by
`make signoff-1.1 SIGNOFF_ECO1_FLAGS=--release` after a recorded run. `make signoff-run VARIANT=NAME` judges the results of another
flow variant without building.

`make views` writes the hand-off views (GDS, LEF, late and early Liberty at
both corners, netlist, SPEF, plain SDC of both modes) of 1.0 into
`build/views`, of 1.1 into `build/views-eco1` and of the 900 MHz grade into
`build/views-g900`, whose LEF is also held to the 1.0.1 database, and checks
each of them,
with a self-test that must fail (`doc/integration.rst`, sections 8 and 12).
`make timing` reports slow-corner timing of a database by unit, `make approved`
writes the approved cell list and `make model` runs the Murphi models.

Figures in this file come from the runs named above, on the frozen RTL c580d37
and, for releases 1.1 and 1.2, the patches in `eco/eco1`.
