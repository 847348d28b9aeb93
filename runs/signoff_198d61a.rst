=====================================================================
Release 1.1 build from a clean checkout (run signoff_198d61a)
=====================================================================

This run rebuilt both releases from a clean clone into an empty build
folder and judged them side by side. The clone was made at commit a19707d,
and ``make eco1`` built every stage of 1.0.1 and the ECO stage of 1.1 from
it, with stages at 12 threads and routing and the ECO sessions at 10. Before
sign-off the clone was brought to commit 198d61a, which changes the 1.1
testbench patch, CI and a read-out script but no input of any stage, so
``make`` ran no stage again (every stage printed "inputs unchanged since the
last run"). Sign-off then ran as

::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_ECO1_FLAGS="--record --release"

Both levels give SIGNOFF PASS, and every own check and self-test of both
passed. The 1.0 eco database is the same file as that of run
signoff_ef3e899 (SHA-256 bbf7b353c0eee89f), so release 1.0.1 was rebuilt
exactly.

The command refused the two flags of 1.1 at once, before any check ran::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks of 1.1 ran on regardless, and its line of
``build/checks/eco1/summary.txt`` read ``FAIL signoff``. The 1.1 command was
then run again in the same clone with ``--record`` alone (``signoff run
signoff/pwb_eco1.toml -j 4 -D variant=eco1 --record``, the command line of
``make signoff``), and the release run followed as ``make signoff-1.1
SIGNOFF_ECO1_FLAGS=--release``, with every own check beside it. The README
now gives the two steps.

Stages
======

The following table gives each stage's time from the flow's logs. The 1.0.1
stages took 1 h 48 min, against 2 h 15 min with sign-off in run
signoff_ef3e899, and the ECO stage 51 min.

================  ==========  ==================================================
Stage             Time        Figures
================  ==========  ==================================================
1.0.1 stages      108 min     synthesis through eco, as in run signoff_ef3e899
eco1-synth        3 min       patched RTL, 84,273 cells
eco1-cones and    3 min       7 of 98 modules differ, 1,487 cells and 55
eco1-patch                    registers added, 81 removed
eco1-route        18 min      7082, 796, 672, 43, 3, 2, 2, 0 violations
eco1-extract      1 min       parasitics of the routed patch
eco1              25 min      repair, 210 nets routed again (1818 to 0), GDS
Sign-off, 1.0     36 min      SIGNOFF PASS, own checks beside it
Sign-off, 1.1     44 min      SIGNOFF PASS with --record
Release, 1.1      40 min      SIGNOFF PASS with --release, own checks beside it
================  ==========  ==================================================

Detailed routing peaked at 17.7 GB in eco1-route and 20.0 GB in the repair
session.

Cones and patch
===============

``flow/eco1/cones.py`` compared the 1.0 netlist with that of the patched RTL
module by module. Of 98 modules 91 are equal in text. The other seven were
compared endpoint by endpoint (structural hash, then a miter reduced by
ABC's fraig), and the changed endpoints and new registers give the cones
below::

    instance             endpoints  cells   nets registers  reused  proved
    pwb                         40      2      2         0       1       0
    u_apb                       39     53     66        13       5       5
    u_counters                  39     40     53        13       2       0
    u_merge_table               24    526    526         0     191      59
    u_walker                    84    210    239        29      15      44
    u_release                    0      0      0         0       0       0
    u_sorter                     0      0      0         0       0       0

    new cells 831, new registers 55, new nets 886, pins to reconnect 37

The ECO stage's own lines::

    eco1: 1487 cells and 55 registers added, 656 of them taps, 37 pins reconnected
    eco1: 81 dead cells removed
    eco1: new cells legalized at most 10.00 um from their estimate
    eco1: 8 scan chains of lengths 1488 1488 1489 1488 1489 1488 1489 58 before the patch
    eco1: scan chain lengths 1491 1495 1495 1495 1495 1495 1495 71
    eco1: 2319 nets to route
    eco1: routed patch, before repair
    worst slack max -65.20
    worst slack min -4.68
    tns max -734.49
    eco1: 9 widened cells of 1.0 back on their own masters
    eco1: after repair, before routing
    worst slack max 14.16
    worst slack min 10.03
    eco1: 210 nets to route again
    eco1: 0 V1 keep-outs used in 0 rounds after routing, and removed

Design repair resized 18 cells and inserted 40 buffers on 25 nets with slew
violations, setup repair resized 47 cells (7 up, 40 in threshold voltage),
and hold repair inserted 11 buffers. The 9 widened 1.0 cells went back on
their own masters, and sign-off counts 39 cells of 1.0 resized, each on its
own footprint.

Paths and layout around the change
==================================

``make eco1-report`` timed both databases with their own parasitics and the
flow's SDC. The worst setup path into a patched endpoint now ends at
``u_counters/flush_asid[3]`` with +66.7 ps, the mark compare into
``entry_stale`` has +74.6 ps (+35.8 ps on the 1.0 logic of that register),
and the worst hold path into a patched endpoint, at
``u_apb/config_flush_asid[1]``, has +10.2 ps. The worst path through the tag
macros' read data is the page-walk cache hit compare into
``u_walker/result_pointer[35]``, with +294.6 ps against +298.0 ps on 1.0.1,
so the sweep's compare costs the hit 3.4 ps. The sweep compare into
``port_tag_enable[1]`` has +83.8 ps.

The cell area placed in the box of each module's new cells, grown by 5 µm,
is compared below.

==============  ====================  ============  ============
Module          Box, µm               1.0.1         1.1
==============  ====================  ============  ============
u_merge_table   85.3 30.1 111.7 177.8  50.0%        53.5%
u_walker        99.0 57.4 150.3 146.8  21.3%        22.6%
u_counters      81.8 10.9 111.7 69.3   54.4%        55.3%
u_apb           58.2 -2.8 94.4 31.2    51.8%        52.9%
==============  ====================  ============  ============

``runs/eco1_layout.png`` shows the 1,593 cells that 1.0.1 does not have in
their units' colours over the pale 1.0.1 layout (``make eco1-picture``). The
mark logic stands in one cluster beside the merge table's entries, the
walker's sweep logic beside the tag and entry macros, and the APB and counter
registers along the path from the APB pins at the south edge.

Sign-off
========

The verdict lines of the two levels::

    SIGNOFF PASS pwb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pwb_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The clone stood beside the locked limits, so the lock check ran on both
levels and passed. The release run of 1.1 that followed the recorded one, in the same clone,
gave::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pwb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

with every own check of 1.1 and its self-test passing again beside it, in
40 min. Its drc check judged the same 74 windows.

The record check wrote 17 figures of each level to ``runs/signoff.csv``. The
1.0 figures equal those of run signoff_ef3e899. The items of the ECO's own
checks in the recorded run of 1.1::

    frozen   pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes,
             clock_tree 0 changes, listed 0 names that match no change
             (except allows 81 placement and 55 clock-tree changes)
    goals    cells_added 1593 (at most 1700), cells_removed 81 (at most 81),
             cells_resized 39 (at most 50), cells_moved 0 (at most 0),
             nets_rerouted 2892 (at most 3480)
    equiv    10554 of 10554 registers' next states proved equal to the synthesised netlist
    drc      ran 258 rules on 74 of the die's 368 windows, no marker;
             51815 markers in 15 rules that stock blocks break, not judged

The following table compares the two releases of this run.

==============================  ====================  ====================
Figure                          1.0.1                 1.1
==============================  ====================  ====================
Setup slack, func, SS           +16.1 ps              +14.8 ps
Setup slack, shift, SS          +452.9 ps             +451.0 ps
Hold slack, FF                  +7.9 ps               +10.0 ps
clk insertion delay             299.0 ps              300.5 ps
clk skew                        51.9 ps               51.9 ps
Mean register arrival, clk, SS  246.1 ps              247.8 ps
Clock slew at TT                36.7 ps               36.6 ps
Placed cells                    87,360                88,872
Registers                       10,499                10,554
SLVT cells                      1,214 (1.4%)          1,214 (1.4%)
Cell area                       12,458.9 µm²          12,626.6 µm²
Wire length                     835,907 µm            857,499 µm
Power on the workload           103.4 mW              103.5 mW
IR drop, VDD and VSS            1.17%, 1.27%          1.17%, 1.28%
DRC, windows judged             74 of 368             74 of 368
Scan chains                     1,488 to 1,489, 58    1,491, 1,495, 71
Mutants caught                  30 of 30, 20 of 20    30 of 30, 20 of 20
Lines and branches              99.6%, 98.5%          99.6%, 98.7%
==============================  ====================  ====================

Every other check passed on both levels: bench 16 of 16 (8.0 elements in
and out per cycle, 9 cycles), gatesim 24 of 24, rtl (17 of 33,854 compare
points of 1.1 by 20,000 random cycles), crossings, clocks, constrained,
exceptions, sdc, electrical, corners, parasitics, power, ir, grid, lvs,
routing and macros.

The project's own checks all passed on both levels
(``build/checks/eco/summary.txt``, ``build/checks/eco1/summary.txt``):
floorplan, four-state reset (on the patched RTL and the ECO netlist for
1.1), scan shift through all eight chains with no wrong bit, clock insertion
and skew, the SLVT share, approved cells, the V1 landing and wire-width
census, every self-test, and for 1.1 the except list against the stage's
reports with its self-test.

Not checked
===========

The DRC deck judged 74 of the 368 windows of each layout, as in every run
(``signoff/pending``). Paths, power and IR drop that involve a macro rest on
the kit's typical-only macro views and are estimates. The 1.1 testbench
checks the APB reset synchronizer's exact release count only with the clk
domain held in reset, and its port-timing part needs a requester that keeps
its access through an APB reset. For a request in the cycle in which a
queued flush starts (model case F2), the bench requires both outcomes over a
sweep of timings but cannot see at the ports the exact cycle at which the
request merges. No directed test aims two ASIDs' pointers at one page-walk
cache set, and the reset cycle counts that the bench checks are derived from
section 4.3 of the specification, since doc/interface.rst gives no count.
