================================================================
Release 1.0.1 build from a clean checkout (run signoff_ef3e899)
================================================================

Further draws of the DRC deck on the 1.0 database (runs/drc_sweep_04a4fa2.rst)
found two patterns that the router cannot see. Commit ef3e899 fixes both in
the flow, and this run rebuilt the block from a clean clone of that commit
(RTL c580d37) into an empty build folder, as
``make signoff SIGNOFF="signoff run signoff/pwb.toml -j 10 --record"``.
Stages ran at 12 threads, detailed routing and the eco stage at 10. The whole
run took 2 h 15 min, against 1 h 55 min for run signoff_04a4fa2, because the
machine also ran other jobs. The verdict was SIGNOFF PASS with every own
check and self-test passing and an empty ``signoff/pending``.

Cause and fix
=============

The clock trunk's non-default rule doubled the width of M6 and M7. The
design rules forbid widths that are an even multiple of the 32 nm minimum
(M6.W.3, M7.W.3), and the 64 nm segments broke them at their ends. The rule
now doubles the spacing only. The GDS census found 22 such segments in run
signoff_04a4fa2 and none in this run.

The router's V1 may land 18 nm from a V1 inside a cell, as the technology
LEF allows, while the rules ask 23 nm corner to corner (V1.S.2). Keep-outs
added to every master before routing (commit 9803d03, reverted) took the
last access point of a scan-flop pin, so the eco stage stopped with
DRT-1231. The eco stage now searches the whole routed database for router
V1 cuts under 23 nm corner to corner from a cell's V1, puts a V1 keep-out
5 nm round that one cell cut, destroys the net's wires and routes it again
with the changed nets. After each detailed route it searches again, for up
to three rounds, and then removes the keep-outs. No cell is moved by hand.

The eco stage's lines in this run::

    v1 landings: 167434 cell V1 cuts, 293311 router V1 cuts, 2 corner to corner under 23 nm
    v1 landings:   net clk_tree_l1_119 at (81.54, 212.022) um, 18.4 nm from a cut of u_merge_table/g_entry\[1\].u_clock_gate/u_cell_clone8
    v1 landings:   net clk_tree_l1_99 at (70.668, 156.24) um, 20.6 nm from a cut of u_merge_table/g_entry\[10\].u_clock_gate/u_cell_clone6
    eco: 2 nets with V1 landings to route again
    eco: 378 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    v1 landings: 167434 cell V1 cuts, 293679 router V1 cuts, 0 corner to corner under 23 nm
    eco: 2 V1 keep-outs used in 0 rounds after routing, and removed

The two landings are those of the base route of run signoff_04a4fa2. The
first is the one that the 1.0 eco stage removed by moving the cell, and the
second is the marker that seed 2 found there. The same eco stage run alone on
the base database of run signoff_04a4fa2 (flow variant ``ecotest``, 6
threads, not signed off) found the same two, and also ended with no landing
and no routing violation.

Stages
======

The following table gives each stage's time and main figures, from the
make log and the flow's logs of the run.

================  ==========  =======  ==================================================
Stage             Time        Peak GB  Figures
================  ==========  =======  ==================================================
Synthesis         3 min       0.6      83,338 cells
Floorplan         2 min       1.2      frozen die, 47.02% utilization, aspect 1.50
Placement         12 min      2.1      8 chains of 1,488 or 1,489 flops, and 58 on apb_clk
Clock tree        3 min       2.0      scripted SLVT tree, trunk at minimum width
Global route      19 min      3.8      0 overflow
Detailed route    36 min      17.8     0 violations
Final report      7 min       3.8      setup +10.7 ps, hold +2.6 ps, extracted
Eco               23 min      n/a      184 hold buffers, 380 nets routed again
Sign-off          21 min      n/a      SIGNOFF PASS, own checks beside it
================  ==========  =======  ==================================================

The incremental route of the eco stage ended with no violation after four
passes (445, 34, 24, 0).

Sign-off
========

The sign-off command's verdict line::

    SIGNOFF PASS pwb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone has no locked limits beside it. The lock check ran on the same
``signoff/pwb.limits.toml`` in the project's checkout with ``--only lock``
and passed (``PASS  lock  2 of 2 items passed``). The record check wrote its
17 figures to ``runs/signoff.csv``.

The following table compares this run with run signoff_04a4fa2.

==============================  ====================  ====================
Figure                          signoff_04a4fa2       signoff_ef3e899
==============================  ====================  ====================
Setup slack, func, SS           +16.2 ps              +16.1 ps
Setup slack, shift, SS          +451.5 ps             +452.9 ps
Hold slack, FF                  +5.3 ps               +7.9 ps
clk insertion delay             299.0 ps              299.0 ps
clk skew                        52.2 ps               51.9 ps
Clock slew at TT                35.9 ps               36.7 ps
Placed cells                    87,321                87,360
SLVT cells                      1,214 (1.4%)          1,214 (1.4%)
Cell area                       12,456.4 µm²          12,458.9 µm²
Wire length                     835,965 µm            835,907 µm
Power on the workload           103.4 mW              103.4 mW
IR drop, VDD and VSS            1.17%, 1.27%          1.17%, 1.27%
DRC, windows judged             74 of 368             74 of 368
V1 landings under 23 nm         1                     0
Even-width M6 and M7 segments   22                    0
==============================  ====================  ====================

The landing and segment counts are those of the census over the whole GDS
(``check-via-landings``). Every other sign-off check passed as in run
signoff_04a4fa2: bench 16 of 16 (8.0 elements in and out per cycle, 9 cycles),
mutants 30 of 30 and 20 of 20, lines 99.6% and branches 98.5%, equiv and rtl
(17 of 33,689 compare points by 20,000 random cycles), gatesim 24 of 24, lvs,
routing and drc (no marker in its 74 windows, 51,061 markers in the 15 rules
that stock blocks break left out).

The project's own checks all passed (``build/checks/summary.txt``): floorplan,
four-state reset, scan shift through all eight chains, clock insertion and
skew, the SLVT share, approved cells, the V1 landing and wire-width census,
and every self-test.

Not checked
===========

The DRC deck judged 74 of the die's 368 windows in this run. The census
covers the two patterns above over the whole die, but no other rule. Four
further draws of the deck on this database are recorded in
runs/drc_sweep_04a4fa2.rst. The deck of the flow over the whole GDS, in
place of windows, was started on the 1.0 GDS and stopped after 68 minutes at
19.5 GB, a third of the way through its rules, because the machine needed the
memory for this build, so it has not run on either release.
