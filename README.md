# PWB vector page-walk batcher

PWB translates the addresses of vector gathers for one long-vector core. It sits
between the core's vector load unit and the L2 walker port, accepts eight gather
elements per cycle, sorts each beat by virtual page, merges pages that are
already pending or translated, walks each new page once and returns eight
physical addresses per cycle in arrival order. It is a single flat block on the
ASAP7 PDK at 850 MHz, restricted to the yield-approved cell list, with 12 SRAM
macros. The specification is in `doc/specification.rst`.

![Global placement, cells coloured by unit, macros dark grey](runs/layout.png)

The block is not signed off, and no run has gone past placement. The measured
column below is from the global placement of RTL commit 7c5c7bb at 24 table
entries, with the testbench figures from `signoff --only bench`.

| Target | Limit | Measured |
|---|---|---|
| clk setup slack, SS, func | at least 0 ps | -224 ps placed, ideal clocks |
| clk setup slack, SS, shift | at least 0 ps | met placed, ideal clocks |
| Hold slack, SS and FF | at least 0 ps | pending (no tree yet) |
| clk insertion delay, SS | at most 350 ps | pending |
| clk skew, SS | at most 80 ps | pending |
| Placed instances | about 50,000 | 89,673 |
| Utilization at floorplan | 47% | 49.2% |
| Outline aspect, height to width | 1.5 | 1.5 |
| Static IR drop per rail | at most 2.5% | pending |
| SLVT share of cells | at most 28% | 0% (LVT and RVT only) |
| Cells outside the approved list, routed | 0 | pending |
| Elements in and out per cycle | at least 8.0 | 8 and 8 |
| Resident latency | at most 12 cycles | 8 cycles |

SRAM timing rests on the kit's typical-only views with a 10% derate, so every
timing figure that involves a macro is an estimate.

## Tools

The flow needs OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`)
with its OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3 and the
`signoff` command, which is the sign-off of this project.

## Running

The test command, which CI runs, is

    make ci

It checks the lock, the design description, the testbench and its mutants with
`signoff`, runs the four-state reset simulation of the RTL, runs the flow
through global placement, runs `signoff --early` on the placed database and
holds the placement to the floorplan and scan targets. The stage targets are
`make synth`, `make floorplan`, `make place`, `make cts`, `make route` and
`make final`. The flow builds the RTL of the checked-out commit, and each stage
runs again only when the content of its inputs has changed. `make timing`
reports slow-corner timing of the placed database by unit, and `make approved`
writes the approved cell list.

Figures in this file come from commit d491d03.
