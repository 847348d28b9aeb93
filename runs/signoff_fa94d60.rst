=====================================================================
Three levels from a clean checkout (run signoff_fa94d60)
=====================================================================

This run built and judged the three levels, 1.0.1 (``pwb``), 1.1
(``pwb_eco1``) and the 900 MHz grade (``pwb900``), in one clean clone with
an empty build folder. The clone was made at commit 8b0aef0. ``make eco1``
built every stage of 1.0.1 and the ECO stage of 1.1 from it, at 12 threads
and 10 for routing, while the grade's stages ran beside them at 8 threads
(``make g900-eco``) as they were written (runs/g900_bbf4ba2.rst). The clone
was brought to commit fa94d60 before sign-off, and

::

    make signoff SIGNOFF_G900_FLAGS=--record

printed "inputs unchanged since the last run" for every stage of the three
chains, then judged the three levels side by side, each with every own
check and self-test beside it.

The verdict lines of the three levels::

    SIGNOFF PASS pwb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pwb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL pwb900 (not signed off): 22 passed; failed: slack, electrical; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Rebuilt releases
================

The databases of 1.0.1 and 1.1 were rebuilt from the committed files, but
the database files are not byte for byte those of run signoff_198d61a. The
following table compares the files.

==========================  ==================  ==================
File                        1.0.1 (eco)         1.1 (eco1)
==========================  ==================  ==================
``6_final.v``               same                same
``6_final.def``             same                same
``6_final.odb``             differs             differs
``6_final.gds``             differs             differs
``6_final.spef``            differs             differs
==========================  ==================  ==================

Every database file up to the clock tree (``4_cts.odb``) is the same file.
The first that differs is the global route (``5_1_grt.odb``), although its
log matches the earlier run's line for line but for the clone's path, and
the global route guides of all 88,600 nets are the same. The detailed
route, placement and netlist are therefore the same, and the DEF of each
final database is the same file. What else the database files hold that
differs was not found in this session, and the GDS and SPEF headers carry
the time of writing.

The 900 MHz grade
=================

The grade's database is that of its third repair (runs/g900_bbf4ba2.rst).
Its level gave the lines below::

    FAIL  electrical   7 of 13 items passed, 1111 s
    FAIL  slack        35 of 36 items passed, 1112 s
    SIGNOFF FAIL pwb900 (not signed off): 22 passed; failed: slack, electrical; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check of the grade and its self-test passed:
floorplan-check, check-xprop, check-scan, check-clock-tree, check-slvt, check-approved, check-via-landings, floorplan-check-selftest, checks-selftest. The clock tree measured 304.5 ps of insertion and 63.6 ps of
skew (``scripts/check_clock_tree.py``), the scan shift simulation passed
through chains of 1,494 and 1,495 flops and 71 flops with no wrong bit, and
the SLVT share was 1.7% (1,530 cells).

Power at SS on the workload, by the power check's instance table
(``scripts/power_breakdown.py`` with the macro figures of 900 MHz), is
given below.

The following table gives the instance table by group.

==================  ========  ========
Group               Cells     Power
==================  ========  ========
Macros                    12  50.0 mW
Flops                 10,554  8.4 mW
Clock tree buffers       478  6.9 mW
Clock gates              718  2.8 mW
Other logic          209,938  7.4 mW
==================  ========  ========

The logic draws 25.6 mW, of which 2.60 mW is leakage and 0.48 mW the SLVT cells' leakage, and the block 59.5 mW with the macros at 33.92 mW. The sign-off figure of 109.5 mW counts the macros twice. The static drop was 1.24% on VDD and 1.38% on VSS.

The figures of the grade were written to ``runs/signoff.csv`` with
``--record``. No release run of the grade followed, since the release bars
allow no open item.

What was not run
================

The grade's views (``make views-g900``) were not built, and the DRC deck
ran only its default draw on the grade's signed database. One further draw
(seed 1) ran on the first repair's database and was clean. Four further
draws on the 1.1 database (seeds 1 to 4, each ``signoff run
signoff/pwb_eco1.toml --only drc --seed N`` in its own folder) were clean,
and with the release draw of run signoff_198d61a they judged 200 of the 368
windows (``scripts/drc_window_map.py``).

