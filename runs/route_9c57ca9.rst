===================================================
Tree and global route of the frozen RTL, run 9c57ca9
===================================================

``make cts route final`` ran on commit 9c57ca9 (RTL c580d37) at 8 threads,
from the placement of the chain order of 880f108. The tree is built as
section 8 of the specification describes: the 68 clock gates are cloned into
403 gates of at most 20 flops, stand-in flops hold their places on the
register tree during the build, the 20 macro clock pins hang on the nearest
leaves, and a BUFx12 sits beside the clk pin. Timing was then repaired in a
new session ahead of global routing (``flow/route_pre.tcl``) and again on the
global route by the flow.

Stage figures
=============

Slack is from the flow's SDC, in which ``scan_enable`` and ``scan_mode`` are
free, at SS with propagated clocks. The clock figures are from the project's
clock check on the tree before repair, with placement parasitics.

====================================  =============  =============  =============
Figure                                After the tree After repair   After global
                                                     (placement     route and
                                                     parasitics)    repair
====================================  =============  =============  =============
Setup WNS                             -961.6 ps      +0.08 ps       +0.32 ps
Setup TNS                             -188.7 ns      0              0
Hold WNS                              -69.2 ps       +10.0 ps       +10.0 ps
Hold buffers added                    0              5,331          215
Design area, macros included          16,638 µm²     n/a            16,963 µm²
Utilization                           49%            n/a            50%
Routing overflow                      n/a            n/a            0
Antenna violations (global route)     n/a            n/a            0 nets, 0 pins
Clock insertion delay, SS             421.5 ps       n/a            n/a
Clock skew, SS                        117.2 ps       n/a            n/a
====================================  =============  =============  =============

The setup misses after the tree are the clock-gate enables, whose nets were
still unbuffered after cloning (a stall enable reached about 100 gate pins on
one BUFx2)::

    u_sorter/u_s2_clock_gate/u_cell_clone28/ENA (ICGx4_ASAP7_75t_L) 1352.7 2314.3 -961.6 (VIOLATED)

repair_design buffered 44 nets, and repair_timing closed setup on the worst
fifth of the 1,641 failing endpoints, which cleared them all::

    final | 5 | 391 | 20 | 9 | 15 | +0.1% | 0.075 | ... | 0 | u_merge_table/candidate_rank\[2\]\[22\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 5331 hold buffers.

Global routing took 50 minutes (3.7 GB) with 1,067,594 µm of wire and no
overflow on any layer.

Checks on the global-route database
===================================

The sign-off command ran on ``5_1_grt.odb`` (``-D stage=5_1_grt``) for the
checks that need no routed wires:

==============  ======================================================================
Check           Result
==============  ======================================================================
size            pass, 83,324 cells after synthesis
structure       pass, with the three aligned L2 address bits and 40 ignored inputs listed
crossings       pass, 10 of 10 schemes
equiv           pass with the clock-gate clones, against the synthesized netlist
gatesim         pass, every run from three random starts and from all ones
placement       pass
macros          pass
grid            13,750 supply pins of late repair buffers are not yet on a supply net;
                the final stage's global_connect ties them
==============  ======================================================================

The project's scan shift simulation passes on all 8 chains of the netlist
written from the global route, and the four-state reset simulation passes on
it too. On the same netlist every one of the 90,528 instances is on the
approved list (tree, gate clones and hold buffers included) and 0.0% of the
cells are SLVT.

Layer adjustments
=================

Global routing put 41% of M2 and 52% of M3 to use, against 13 to 34% on M4 to
M7, with the platform's adjustment of 0.25 on every layer. The global route
was repeated on the repaired database of this run, in a separate session at 4
threads, with adjustments of 0.5 on M2, 0.4 on M3 and 0.15 on M4 to M7:

=======  ==================  ==================
Layer    Demand, stock       Demand, adjusted
=======  ==================  ==================
M2       327,725 (41.1%)     238,522 (45.1%)
M3       557,114 (51.7%)     442,102 (53.6%)
M4       199,630 (24.2%)     266,358 (29.0%)
M5       278,869 (33.9%)     357,867 (39.0%)
M6       74,091 (12.8%)      102,428 (15.5%)
M7       89,291 (15.3%)      126,259 (19.1%)
Wire     1,067,594 µm        1,073,897 µm
=======  ==================  ==================

Neither has overflow. The adjusted values went into ``flow/route_pre.tcl``
(commit 2c878a4), to relieve M2, where most first-pass violations of detailed
routing lie, and ``make grt`` ran again on the same tree. Its repair before
routing gave the same result as above, and after the global route with the
adjusted layers and the flow's repair::

    final | 1 | 144 | 9 | 0 | 7 | +0.0% | 0.301 | ... | 0 | u_merge_table/candidate_count\[7\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 215 hold buffers.
    [INFO ANT-0002] Found 0 net violations.

M2 carries 241,725 (45.7%) and M3 450,067 (54.6%), with no overflow on any
layer. This global route is the one saved for detailed routing.

Detailed routing
================

Detailed routing of the first global route started at 06:18 with 8 threads
and 30 GB. Its first pass ended after 42 minutes with 44,499 violations, most
of them end-of-line keep-outs on M2 (the first pass of tree1 ended with
47,517). It was stopped in its first optimization pass to run the global route
with adjusted layers. Detailed routing of that global route (``make route`` on
commit e7ee5da) ended its first pass sooner and cleaner:

==================================  ==================  ==================
First pass of detailed routing      Stock layers        Adjusted layers
==================================  ==================  ==================
Violations at 40% of the pass       10,441              8,270
Violations at 80% of the pass       28,655              21,902
Violations after the pass           44,499              34,623
End-of-line keep-outs on M2         17,406 (tree1)      13,887
Time of the pass                    41.5 min            37.6 min
Peak memory                         31.3 GB             30.7 GB
==================================  ==================  ==================

It was still in its optimization passes when this record was written, and
the session's runs end with it. The routed database, the final stage, the GDS
and a whole sign-off run are not in this record. The global route is saved
and stamped, so the next ``make signoff`` starts at detailed routing.
