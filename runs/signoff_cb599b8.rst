=====================================================================
Three levels from an empty build folder (run signoff_cb599b8)
=====================================================================

This run built all three levels, 1.0.1 (``pwb``), 1.1 (``pwb_eco1``) and
the 900 MHz grade (``pwb900``), from committed files into an empty build
folder, and judged them. The clone was made at commit 0e8d84e, with
``build`` linked to a new, empty folder, and the first step of ``make
signoff``

::

    make --no-print-directory -j 2 --output-sync=line eco1 g900-fix

built every stage of both chains from synthesis, 1.0.1 and 1.1 at 12
threads (10 for routing) and the grade at 8, in 2 h 33 min. The commits
that followed touched no input of any stage (``eco/g900/bench.patch``
changes only the bench, and the views, scripts, documents and the pending
list are read by no stage). The clone was brought to commit cb599b8, and

::

    make signoff SIGNOFF_G900_FLAGS=--record

printed "inputs unchanged since the last run" for every stage of the three
chains, ran ``make rebuild-check``, and judged the three levels side by
side, each with every own check and self-test beside it, in 42 min. No
views or other runs were started beside it. The verdict lines::

    SIGNOFF PASS pwb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pwb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pwb900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record checks of pwb and pwb_eco1 passed 19 of 19 figures, and the
grade's figures were written to ``runs/signoff.csv``, which they left
unchanged. Every own check and self-test of the three levels passed:
floorplan, four-state reset, scan shift, clock tree, SLVT, approved cells,
V1 landings and their self-tests, for 1.1 the except list of its frozen
layout, and for the grade the flush-start sweep at four clk periods and its
self-test (runs/bench_g900_periods.rst).

Rebuilt releases
================

``make rebuild-check`` passed its self-test and compared the result files
of 1.0.1 and 1.1 with those of run signoff_198d61a
(``runs/release_files.txt``)::

    SAME      eco/6_final.def
    SAME      eco/6_final.v
    STAMPS    eco/6_final.spef
    STAMPS    eco/6_final.gds
    SAME      eco/6_final.odb
    SAME      eco1/6_final.def
    SAME      eco1/6_final.v
    STAMPS    eco1/6_final.spef
    STAMPS    eco1/6_final.gds
    SAME      eco1/6_final.odb
    STAMPS    base/1_2_yosys.v
    STAMPS    eco1/1_2_yosys.v
    files: 6 same, 6 stamps, 0 different, 0 missing
    PASS: every DEF, netlist, SPEF and GDS has the recorded contents

In this build the two final .odb files are also the bytes of the release
build, where run signoff_c934640's clone had differed after global
routing. The stage's database bytes therefore repeat in some runs and not
in others, and the check still holds contents only. The grade's DEF and
netlist equal those of run signoff_c934640's build, dates aside.

The 900 MHz grade
=================

The grade's database is ``g900fix``. Its level gave, among others::

    PASS  slack        36 of 36 items passed, 714 s
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed

The figures, from the sign-off report and the own checks:

==================================  ======================================
Figure                              Value
==================================  ======================================
clk setup slack, SS, func           +21.4 ps
Setup slack, SS, shift              +464.8 ps
Hold slack, FF                      +9.8 ps
clk insertion and skew, SS          304.5 ps and 63.6 ps (clock-tree check)
Clock slew, TT                      30.0 ps
Static IR drop, VDD and VSS         1.24% and 1.38%
SLVT share                          1.7% (own check)
Testbench at 1.111 ns               12 of 12 runs, test=flush included
Gate-level runs                     synthesized and routed netlists, 12
                                    runs each, from four start states
Coverage                            99.6% of lines, 98.7% of branches
Mutants                             30 of 30, control 20 of 20
Netlist against the RTL             7 of 7 items
DRC                                 clean on 74 of 368 windows
==================================  ======================================

Run test=flush at 1.111 ns printed::

    NOTE request at the start of a queued flush: L2 delays from 136 cycles at clk 1.111 ns
    NOTE request for 5b2 met the start of a queued flush: C flushed in 5 of 10 steps
    NOTE request at the start of a queued flush: L2 delays from 136 cycles at clk 1.111 ns
    NOTE request for 5a1 met the start of a queued flush: C flushed in 5 of 5 steps

Power at SS on the workload, by the power check's instance table
(``scripts/power_breakdown.py --macro-mw fakeregfile_128x64=2.65
fakeram7_256x34=3.18 fakeram_256x64=3.18``), is given below.

==================  ========  ========
Group               Cells     Power
==================  ========  ========
Macros                    12  50.0 mW
Flops                 10,554  8.5 mW
Clock tree buffers       478  6.9 mW
Clock gates              718  2.8 mW
Other logic          209,939  7.4 mW
==================  ========  ========

The logic draws 25.6 mW, of which 2.60 mW is leakage and 0.48 mW the SLVT
cells' leakage, and the block 59.5 mW with the macros at 33.9 mW. The
sign-off figure of 109.5 mW counts the macros twice.

Release run
===========

With the figures recorded, the grade's release run followed in the same
clone at the same commit, in a folder of its own, with no other sign-off
beside it and the grade's views building at the same time::

    signoff run signoff/pwb900.toml -j 8 --release --out build/signoff/pwb900-release

It gave::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pwb900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Views
=====

``make views-g900`` then passed all 17 checks of the grade's views
(runs/views_g900_cb599b8.rst).

Views of 1.0.1 and 1.1
======================

After the grade's views, ``make views-1.0`` and ``make views-eco1`` rebuilt
the views of 1.0.1 and 1.1 in the same clone, with the generator's
one-file-per-mode default. Each set passed its 16 reports (21 PASS lines,
no FAIL). Their files against those of run views_198d61a, the release
views of both, compared by ``scripts/compare_builds.py``'s rules (STAMPS:
only the SPEF's date or the GDS's dates differ)::

    STAMPS    views/pwb.gds                 STAMPS    views-eco1/pwb.gds
    SAME      views/pwb.lef                 SAME      views-eco1/pwb.lef
    SAME      views/pwb.v                   SAME      views-eco1/pwb.v
    STAMPS    views/pwb_slow.spef           STAMPS    views-eco1/pwb_slow.spef
    STAMPS    views/pwb_fast.spef           STAMPS    views-eco1/pwb_fast.spef
    SAME      views/pwb_func_slow.lib       SAME      views-eco1/pwb_func_slow.lib
    SAME      views/pwb_func_fast.lib       SAME      views-eco1/pwb_func_fast.lib
    SAME      views/pwb_func_slow_early.lib SAME      views-eco1/pwb_func_slow_early.lib
    SAME      views/pwb_func_fast_early.lib SAME      views-eco1/pwb_func_fast_early.lib
    SAME      views/pwb_func.sdc            SAME      views-eco1/pwb_func.sdc
    SAME      views/pwb_shift.sdc           SAME      views-eco1/pwb_shift.sdc

The views of both releases therefore rebuild as released.

What was not run
================

No DRC draw beyond sign-off's own ran on any level in this run, so 74 of
the 368 windows of each level were judged here (row ``drc_windows``). No
release run of 1.0.1 or 1.1 was made, since both were signed off in run
signoff_198d61a and their result files were rebuilt with the same
contents.
