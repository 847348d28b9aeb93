# PWB vector page-walk batcher

PWB translates the addresses of vector gathers for one long-vector core. It sits
between the core's vector load unit and the L2 walker port, accepts eight gather
elements per cycle, sorts each beat by virtual page, merges pages that are
already pending or translated, walks each new page once and returns eight
physical addresses per cycle in arrival order. It is a single flat block on the
ASAP7 PDK at 850 MHz, restricted to the yield-approved cell list, with 12 SRAM
macros and a 24-entry merge table. The design is specified in
`doc/specification.rst`, the ports and registers in `doc/interface.rst`, and
the releases in `doc/release_notes.rst`.

![Routed layout of run signoff_ef3e899: merge table red, sorter orange, walker green, park queues blue, intake purple, release brown, counters pink, APB olive, macros dark grey](runs/layout.png)

Release 1.0.1 is signed off, and so are release 1.1, which adds the flush
by ASID as an ECO on the same layout, release 1.2, a second speed grade
at 900 MHz on the 1.0.1 outline, and release 1.3, a compact derivative
with the function of 1.1 at 850 MHz in 79.9% of the 1.0.1 die. The one
pending row, shared by all four, is the tool row `drc_windows` for the DRC
windows that no draw of the sign-off deck reaches. Shift mode times the
`scan_enable` net to every scan flop and clock gate. Run signoff_51fdf29
rebuilt every level and judged 1.0.1, 1.2 and 1.3 again with it, and run
eco1_f8959c0 judged 1.1 (`runs/eco1_f8959c0.rst`), with no repair needed on any level.
Every timing, power and view figure that involves a macro rests on
the kit's typical-only SRAM views and is an estimate, and SRAM timing carries
a 10% derate.

The following table compares each target with the figures of each release's
run, on the frozen RTL c580d37 and, for 1.1, 1.2 and 1.3, the patches in
`eco/eco1`. Run signoff_cb599b8 also rebuilt and judged 1.0.1 and 1.1, with
the same figures as their release runs. The `scan_enable` row is from runs
signoff_51fdf29 (1.0.1, 1.2 and 1.3) and eco1_f8959c0 (1.1), which gave the
same setup and hold slacks in both modes as the runs named in the heading. The limits of 1.2 and 1.3
differ where the row says so.

| Target | Limit | 1.0.1 (signoff_ef3e899) | 1.1 (signoff_198d61a) | 1.2 (signoff_cb599b8) | 1.3 (compact_84cc4ca) |
|---|---|---|---|---|---|
| clk period, func | 1.176 ns | 1.176 ns | 1.176 ns | 1.111 ns (grade limit) | 1.176 ns |
| clk setup slack, SS, func | at least 0 ps | +16.1 ps | +14.8 ps | +21.4 ps | +20.2 ps |
| Setup slack, SS, shift | at least 0 ps | +452.9 ps | +451.0 ps | +464.8 ps | +492.3 ps |
| Hold slack, SS and FF, both modes | at least 0 ps | +7.9 ps at FF | +10.0 ps at FF | +9.8 ps at FF | +10.0 ps at FF |
| `scan_enable` slack, shift, setup at SS and hold at FF | at least 0 ps | +4,831.0 ps, +28.6 ps | +4,834.7 ps, +28.8 ps | +4,793.1 ps, +35.8 ps | +4,833.3 ps, +27.8 ps |
| clk insertion delay, SS | at most 350 ps | 299.0 ps | 300.5 ps | 304.5 ps | 294.3 ps |
| clk skew, SS | at most 80 ps | 51.9 ps | 51.9 ps | 63.6 ps | 52.3 ps |
| Clock slew at TT | at most 60 ps | 36.7 ps | 36.6 ps | 30.0 ps | 37.9 ps |
| Cells after synthesis | about 83,000 | 83,338 | 84,273 | 84,273 | 84,273 |
| Utilization and aspect at floorplan | 47%, 1.5 (1.3: 59.5%, 1.5) | 47.02%, 1.50 | 1.0.1 outline | 1.0.1 outline | 59.61%, 1.50 |
| Die area | 35,522 to 35,524 µm² (1.3: at most 28,418 µm²) | 35,522.9 µm² | 35,522.9 µm² | 35,522.9 µm² | 28,389.0 µm² |
| Static IR drop, VDD and VSS | at most 2.5% (1.3: 1.38%) | 1.17%, 1.27% | 1.17%, 1.28% | 1.24%, 1.38% (macros at 2.65 and 3.18 mW) | 1.15%, 1.28% |
| SLVT share of cells | at most 28% | 1.4% | 1.4% | 1.7% | 1.3% |
| Cells outside the approved list, routed | 0 | 0 | 0 | 0 | 0 |
| Scan shift through all 8 chains | pass | pass | pass | pass | pass |
| Four-state reset | no control output unknown | pass | pass | pass | pass |
| Netlist against the RTL | proved | 7 of 7 items | 6 of 6 items | 7 of 7 items | 6 of 6 items |
| DRC in the drawn windows | clean | clean, 74 of 368 | clean, 74 of 368 | clean, 74 of 368 | clean, 59 of 294 |
| V1 landings, even-width M6 and M7 wires | none | none | none | none | none |
| LVS | clean | clean | clean | clean | clean |
| Elements in and out per cycle | at least 8.0 | 8.0 and 8.0 | 8.0 and 8.0 | 8.0 and 8.0 | 8.0 and 8.0 |
| Resident latency | at most 12 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles |
| Testbench | every run passes | 16 of 16 | 16 of 16 | 16 of 16 at 1.111 ns | 16 of 16 |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Line and branch coverage | at least 90% | 99.6%, 98.5% | 99.6%, 98.7% | 99.6%, 98.7% | 99.6%, 98.7% |

The plan's size of about 50,000 instances was an estimate made before
synthesis, and it was corrected to the synthesized size of the frozen RTL
(`doc/release_notes.rst`, section 3.2). The DRC deck judges 74 of the 368
windows in a run, so the windows that no draw reaches stay open in
`signoff/pending` (row `drc_windows`, `doc/release_notes.rst`, section 3.3).

## Releases

The repository holds no tags. Each release is named by the commit that
records its release run.

**1.0.1** (release commit ef1d26b) is the layout of run signoff_ef3e899 at
commit ef3e899. It replaces 1.0 (release commit 585c0d1, run
signoff_04a4fa2), whose layout had 15 DRC markers that later draws found.
It is signed off. Its one pending row is the tool row `drc_windows`,
which all three levels share.

**1.1** (release commit 8b0aef0) adds the flush by ASID as a functional ECO
on the routed 1.0.1 database, with the patches in `eco/eco1`. Run
signoff_198d61a gave SIGNOFF PASS on both levels and on the release run of
1.1. It is signed off. Its testbench aims the run test=flush at the
1.176 ns clk only (`runs/bench_g900_periods.rst`).

**1.2** (release commit e50e20b, run signoff_cb599b8 at commit cb599b8) is the 900 MHz
grade on the 1.0.1 outline, with the function of 1.1 and the bench patch
`eco/g900/bench.patch`, which aims the run test=flush from the clk period
(shown at 1.0 to 1.25 ns). Run signoff_cb599b8 built all three levels from
an empty build folder, in a clone made at commit 0e8d84e whose stage inputs
are those of cb599b8, and
gave SIGNOFF PASS on `pwb`, `pwb_eco1` and `pwb900`, with every project
check and self-test passing, and rebuilt 1.0.1 and 1.1 with the contents
of their release build (`runs/signoff_cb599b8.rst`). A release run of the
grade then gave SIGNOFF PASS as well, and its hand-off views, with one plain
SDC for each mode and corner, pass every check (`runs/views_g900_cb599b8.rst`).
The views of 1.0.1 and 1.1, rebuilt in the same clone, are those of their
release, dates aside.

**1.3** (release commit e513811, run compact_84cc4ca) is the compact
derivative: the function of 1.1 at 850 MHz in a die of 138.348 µm by
205.200 µm (28,389.0 µm², 79.9% of the 1.0.1 die, 59.5% utilization),
closed from synthesis with the 1.0.1 flow scripts, power grid, pins, pin
order and macro rules (`flow/compact/`, specification section 13). Its own level `pwb_compact`
gave SIGNOFF PASS with every project check and self-test passing, and its
release run gave SIGNOFF PASS too (`runs/compact_84cc4ca.rst`). Its
hand-off views are in `build/views-compact` (`make views-compact`,
integration notes section 14). Run signoff_6a3feec built and judged all
four levels from an empty build folder in one `make signoff` (5 h 29 min
with every level's views), and the derivative's signed database came out
the same bytes (`runs/signoff_6a3feec.rst`).

## RTL freeze

The RTL is frozen at commit c580d37. The outline of 35,522.9 µm² follows from
the frozen netlist at 47% utilization and an aspect of 1.5 (section 6.1 of the specification), and it is fixed in
`flow/config.mk`. The compact derivative's outline of 28,389.0 µm² is fixed
in `flow/compact/config.mk` (section 13.2). A change to the RTL needs a reason from a report, a review
finding or a failing test.

## Tools

The flow needs OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`)
with its OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3, KLayout with
its Python module (`PYTHON_EXE`) and the `signoff` command, which is the
sign-off of this project. `make model` also needs Rumur (Debian package
`rumur`), and runs outside CI.

## Running

The test command, which CI runs, is

    make ci

It runs three lanes side by side and passes only when every step of each
passes (`build/ci/function.txt`, `build/ci/layout.txt`, `build/ci/grade.txt`).
The function lane runs `signoff` on the lock, the design description, the
testbench, its mutants and its coverage for releases 1.0 and 1.1, the
mutants of the modules that the 1.1 patch changes, the model self-checks,
the four-state reset simulation, the rebuild self-test and the self-test of
the memory ledger of `make signoff` (`scripts/slot.py`).
The layout lane runs the flow through global placement, runs
`signoff --early` on the placed database and holds the placement to the
floorplan and scan targets. The grade lane checks the 900 MHz grade, runs
its bench's flush-start sweep at four clk periods (`make g900-bench-periods`,
with a self-test that must fail the 1.1 bench), synthesizes the grade and
runs `signoff --early` on its netlist, and then checks the lock and
design of the compact derivative, synthesizes and floorplans it, holds its
floorplan database to the floorplan targets
(`make compact-floorplan-check-unplaced`, without the scan chains, which are
stitched at global placement) and runs `signoff --early` on its netlist. The grade and the derivative are placed and
routed only in `make signoff`, because a second placement does not fit beside
the layout lane on this machine's 15 cores.

The stage targets are `make synth`, `floorplan`, `place`, `cts`, `grt`,
`route`, `final` (the GDS) and `eco`, which repairs timing on the routed
database. A stage runs again only when its inputs or settings change. `make signoff` builds and judges all four
levels, `make views` writes and checks the hand-off views, `make timing`
reports slow-corner timing by unit, `make approved` writes the approved cell
list and `make model` runs the Murphi models. The targets of 1.1 and 1.2 and
the sign-off flags are described in `doc/release_notes.rst`, sections 4 to 7.
