=======================================================
Detailed routing, timing ECO and the first whole sign-off
=======================================================

``make signoff`` ran on commit 1a1cea5 (RTL c580d37) at 8 threads. The
stages up to the global route were unchanged since run route_9c57ca9 and the
adjusted global route of 2c878a4, so the build started at detailed routing
of that saved global route. The eco stage then repaired timing on the routed
database, and the sign-off command and the project's own checks judged the
result (``-D variant=eco``, ``--record``).

Detailed routing
================

Detailed routing converged to no violation in eight passes and 2 h 16 min
(2 h 28 min for the step, 34 GB peak). The table lists each pass.

=====  ==========  ===========
Pass   Violations  Time
=====  ==========  ===========
0      34,623      34 min
1      6,960       46 min
2      5,987       32 min
3      316         19 min
4      27          3 min
5      1           1 min
6      1           0 min
7      0           0 min
=====  ==========  ===========

Most violations up to the third pass were end-of-line keep-outs on M2 (2,841
of 5,987 after pass 2). The router found no antenna violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Setup lost against the global route
===================================

The flow's final report, with extracted parasitics, read setup -77.0 ps and
-3.28 ns of total negative slack, against +0.3 ps after global routing. The
worst paths run through the merge table's compare tree, where single-drive
cells now carry routed wires of about 13 fF with slews up to 206 ps::

     1   13.16  205.83  107.83 1168.62 ^ u_merge_table/_88676_/Y (AO21x1_ASAP7_75t_R)
                                -77.04   slack (VIOLATED)

Timing ECO
==========

``flow/eco_timing.tcl`` (the ``eco`` stage) reads the routed database and the
extracted parasitics of both corners, repairs slew, setup with a 15 ps
margin and hold with a 10 ps margin, legalizes only new and resized cells,
destroys the wires of every net whose pins changed or moved, and routes
those again. It writes the flow variant ``eco``, whose final report,
database and GDS are judged.

==================================  ============  ============
Figure                              Before        After repair
==================================  ============  ============
Setup WNS, flow estimate            -77.0 ps      +15.4 ps
Setup TNS                           -3.28 ns      0
Hold WNS                            +1.9 ps       +10.0 ps
Slew repair                         28 nets       35 buffers
Setup repair                        346 ends      102 resized
Hold buffers                        n/a           142
Nets routed again                   n/a           682
==================================  ============  ============

The incremental route took 58 min (41 GB peak) and ended with no violation
after four passes (2,999, 124, 66, 0). The design area after the ECO is
16,966 µm², 50% of the core.

Whole sign-off
==============

The sign-off command ran every check on the eco variant in both modes. The
following table gives each check's outcome.

The run's verdict was SIGNOFF FAIL. Every failure but four was a row of
``signoff/pending`` under which nothing failed any more, since the rows were
written before a routed database existed. Those rows are removed, which
leaves the four open checks below.

=============  ==========================  =======================================================
Check          Outcome                     Figure or cause
=============  ==========================  =======================================================
lock, design   pass                        locked limits equal, 14 of 14
bench          pass                        16 of 16, 8.0 elements in and out per cycle
coverage       pass                        3 of 3
mutants        pass                        30 of 30 and 20 of 20 caught
size           pass                        83,324 cells after synthesis
structure      pass                        3 constant outputs and 40 unread inputs listed
placement      pass                        4 of 4
crossings      pass                        10 of 10
equiv          pass                        with scan held off
gatesim        pass                        24 of 24
macros         pass                        15 of 15
grid           pass once the row is gone   7 of 8, the 8th the stale row
routing        pass once the row is gone   6 of 7
antenna        pass once the row is gone   the kit has no antenna rules
power          pass once the row is gone   99.5 mW at SS, macros from their stated power
ir             pass once the row is gone   0.99% on VDD, 1.54% on VSS
drc            pass once the row is gone   74 of 368 windows, stock-block rules not judged
lvs            pass once the row is gone   metal traced to the cells' pins
parasitics     pass once the row is gone   3 of 4
corners        pass once the row is gone   11 of 12
sdc            pass once the row is gone   23 of 24
constrained    pass once the row is gone   19 of 20
exceptions     pass once the row is gone   18 exceptions, each with its reason
record         pass once the row is gone   17 figures written to runs/signoff.csv
rtl            open                        6,059 of 9,639 registers unmatched or differing
slack          open                        setup -2.8 ps at 1 of 22,001 endpoints, hold met
clocks         open                        clock slew 126.5 ps at TT against 60 ps, 1,092 pins
electrical     open                        4 scan outputs with no port buffer
=============  ==========================  =======================================================

The project's own checks ran beside it (``build/checks/summary.txt``):

=========================  =======  ===============================================
Check                      Result   Figure
=========================  =======  ===============================================
Floorplan and scan         pass     46.98% utilization, aspect 1.50
Four-state reset           pass     RTL and routed netlist
Scan shift                 pass     8 chains through the routed netlist
Clock insertion and skew   fail     430.7 ps and 132.4 ps (limits 350 and 80)
SLVT share                 pass     0.0%
Approved cells             pass     every instance of the routed netlist
Self-tests                 pass     each check fails on its bad input
=========================  =======  ===============================================

The clock figures are the routed tree's, with extracted parasitics:
registers arrive between 298.3 and 430.7 ps, the 403 clock gates between
300.8 and 348.4 ps and the 20 macro clock pins between 332.8 and 357.6 ps.

Misses and the next run
=======================

The clock slew miss is on the nets below the 403 clock-gate clones, which
the tree builder leaves unbuffered: clone u_a_clock_gate/u_cell_clone23
drives 19 flops of the merge table's A stage with no buffer. Setup misses by
2.8 ps on one endpoint of the victim list's rank tree, where
sign-off's extraction of the new wires gave 18 ps less than the ECO's
estimate. The eco stage now repairs to 30 ps. Four scan outputs meet the last
flop's functional loads with no buffer between, since scan stitching comes
after the flow buffers its ports. The eco stage now gives each of them a
buffer beside its pin (tried on this database up to legalization, 4 buffers
placed). Neither change has been routed or signed off yet. The hand-off
views (``make views``) were written from this database.
