# PWB vector page-walk batcher

PWB translates the addresses of vector gathers for one long-vector core. It sits
between the core's vector load unit and the L2 walker port, accepts eight gather
elements per cycle, sorts each beat by virtual page, merges pages that are
already pending or translated, walks each new page once and returns eight
physical addresses per cycle in arrival order. It is a single flat block on the
ASAP7 PDK at 850 MHz, restricted to the yield-approved cell list, with 12 SRAM
macros and a 24-entry merge table. The specification is in
`doc/specification.rst`, the ports and registers in `doc/interface.rst`.

![Global placement of run place_rtlc580d37: merge table red, sorter orange, walker green, park queues blue, intake purple, release brown, counters pink, APB olive, macros dark grey](runs/layout.png)

The block is not signed off. No run has gone past global placement, so every
target that needs a clock tree or a routed database is still open, and each
stands in `signoff/pending` with its figure. The measured column comes from the
runs named in it, which are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk setup slack, SS, func | at least 0 ps | -27.6 ps at global placement, ideal clocks | place_rtlc580d37 |
| clk setup slack, SS, shift | at least 0 ps | met at global placement | place_rtlc580d37 |
| Hold slack, SS and FF | at least 0 ps | open (no clock tree yet; -2.8 ps on scan-in pins at ideal clocks) | place_rtlc580d37 |
| clk insertion delay, SS | at most 350 ps | open (571.9 ps on a trial tree, not the flow's) | checks trial |
| clk skew, SS | at most 80 ps | open (247.5 ps on the same trial tree) | checks trial |
| Placed instances | about 50,000 (planned) | 83,336 cells after synthesis, no legal table size reaches the plan | place_rtlc580d37 |
| Utilization at floorplan | 47% | 47.01% | place_rtl6d123ca |
| Outline aspect, height to width | 1.5 | 1.50 | place_rtl6d123ca |
| Static IR drop per rail | at most 2.5% | open (flow estimate 0.93% on VSS at 47.5 mW) | floorplan trial |
| SLVT share of cells | at most 28% | 0% at placement (LVT and RVT only) | place_entries24 |
| Cells outside the approved list, routed | 0 | open (0 on the placed database) | place_entries24 |
| Elements in and out per cycle | at least 8.0 | 8.0 and 8.0 | testbench, c580d37 |
| Resident latency | at most 12 cycles | 9 cycles | testbench, c580d37 |

## RTL freeze

The RTL is frozen at commit c580d37, and `rtl/` has not changed since. At 47%
utilization and an aspect of 1.5, the frozen netlist (83,324 cells after
synthesis) gives a core of 150.282 µm by 225.450 µm and a die of 154.602 µm by
229.770 µm, 35,522.9 µm² (section 6.1 of the specification). From here on a
change to the RTL needs a reason from a report, a review finding or a failing
test.

SRAM timing rests on the kit's typical-only views with a 10% derate, so every
timing figure that involves a macro is an estimate.

## Tools

The flow needs OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`)
with its OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3 and the
`signoff` command, which is the sign-off of this project. `make model` also
needs Rumur (Debian package `rumur`), and runs outside CI.

## Running

The test command, which CI runs, is

    make ci

It checks the lock, the design description, the testbench and its mutants with
`signoff`, runs the four-state reset simulation of the RTL and its self-test,
runs the flow through global placement, runs `signoff --early` on the placed
database and holds the placement to the floorplan and scan targets. The stage
targets are `make synth`, `make floorplan`, `make place`, `make cts`,
`make route` and `make final`, which ends with the GDS. The flow builds the
RTL of the checked-out commit, and each stage runs again only when the content
of its inputs or its settings have changed.

`make signoff` builds the layout and then runs every own check and its
self-test (floorplan, four-state reset simulation, scan shift, clock insertion
and skew, SLVT share, approved cells) and `signoff run signoff/pwb.toml`, all of
them whatever fails, and lists the outcome in `build/checks/summary.txt`.
`make signoff-run VARIANT=NAME` judges the results of another flow variant
without building. `make views` writes the hand-off views (GDS, LEF, Liberty at
both corners, netlist, SPEF, SDC) into `build/views` after `make final`.
`make timing` reports slow-corner timing of a database by unit, `make approved`
writes the approved cell list and `make model` runs the Murphi models.

Figures in this file come from commit c580d37 and the runs named above.
