# PWB vector page-walk batcher

PWB translates the addresses of vector gathers for one long-vector core. It sits
between the core's vector load unit and the L2 walker port, accepts eight gather
elements per cycle, sorts each beat by virtual page, merges pages that are
already pending or translated, walks each new page once and returns eight
physical addresses per cycle in arrival order. It is a single flat block on the
ASAP7 PDK at 850 MHz, restricted to the yield-approved cell list, with 12 SRAM
macros. The specification is in `doc/specification.rst`.

![Placed layout](runs/layout.png)

The block is not signed off. The figures below are pending until the first
routed run.

| Target | Limit | Measured |
|---|---|---|
| clk setup slack, SS, func and shift | at least 0 ps | pending |
| Hold slack, SS and FF | at least 0 ps | pending |
| clk insertion delay, SS | at most 350 ps | pending |
| clk skew, SS | at most 80 ps | pending |
| Placed instances | about 50,000 | pending |
| Utilization at floorplan | 47% | pending |
| Outline aspect, height to width | 1.5 | pending |
| Static IR drop per rail | at most 2.5% | pending |
| SLVT share of cells | at most 28% | pending |
| Cells outside the approved list, routed | 0 | pending |
| Elements in and out per cycle | at least 8.0 | pending |
| Resident latency | at most 12 cycles | pending |

SRAM timing rests on the kit's typical-only views with a 10% derate, so every
timing figure that involves a macro is an estimate.

## Tools

The flow needs OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`)
with its OpenROAD and Yosys, Verilator, Python 3 and the `signoff` command,
which is the sign-off of this project.

## Running

The test command, which CI runs, is

    make ci

It checks the lock, the design description and the testbench with `signoff`,
runs the flow through global placement, runs `signoff --early` on the placed
database and holds the placement to the floorplan and scan targets. The stage
targets are `make synth`, `make floorplan` and `make place`. Each stage runs
again only when the content of its inputs has changed.

Figures in this file come from commit `pending`.
