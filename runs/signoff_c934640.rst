=====================================================================
Three levels with the grade's second repair (run signoff_c934640)
=====================================================================

This run judged the three levels, 1.0.1 (``pwb``), 1.1 (``pwb_eco1``) and
the 900 MHz grade (``pwb900``), in the clone of run signoff_fa94d60, which
had built every stage from an empty build folder at commit 8b0aef0
(runs/signoff_fa94d60.rst), and to which run g900fix_034ac7a had added the
grade's second repair round (runs/g900fix_034ac7a.rst). The clone was
brought to commit c934640, and

::

    make signoff SIGNOFF_G900_FLAGS=--record

printed "inputs unchanged since the last run" for every stage of the three
chains, ``g900-fix`` included, then ran ``make rebuild-check`` and judged
the three levels side by side, each with every own check and self-test
beside it.

The hand-off views of the grade (``make views-g900``) were built in the
same clone at the same time. With them, the machine ran out of memory, and
the kernel ended the sign-off process of ``pwb_eco1`` (11.6 GB) during its
checks; its own checks went on and passed, and its summary read ``FAIL
signoff``. Its level was judged again alone with the same command line,
``make signoff-1.1``, once the other two had ended. The verdict lines::

    SIGNOFF PASS pwb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pwb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN pwb900 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record checks of pwb and pwb_eco1 passed 19 of 19 figures. Every own
check and self-test of the three levels passed (floorplan,
four-state reset, scan shift, clock tree, SLVT, approved cells, V1
landings, and for 1.1 the except list of its frozen layout).

Rebuilt releases
================

``make rebuild-check`` passed its self-test (10 cases) and compared the
result files of 1.0.1 and 1.1 with those of run signoff_198d61a
(``runs/release_files.txt``)::

    SAME      eco/6_final.def
    SAME      eco/6_final.v
    STAMPS    eco/6_final.spef
    STAMPS    eco/6_final.gds
    DIFFERENT eco/6_final.odb
    SAME      eco1/6_final.def
    SAME      eco1/6_final.v
    STAMPS    eco1/6_final.spef
    STAMPS    eco1/6_final.gds
    DIFFERENT eco1/6_final.odb
    STAMPS    base/1_2_yosys.v
    STAMPS    eco1/1_2_yosys.v
    files: 4 same, 6 stamps, 2 different, 0 missing
    PASS: every DEF, netlist, SPEF and GDS has the recorded contents

STAMPS means that only the SPEF's date, the GDS's dates or the build folder
in the synthesized netlist's source attributes differ. The .odb files first
differ after global routing. To find out whether that stage repeats, it was
run a third time from the same ``4_cts.odb`` of this clone, in another
clone at a path of the same length as the release build's
(``/work/pwb-r13``, against ``/work/pwb-r11``), at its 12 threads. It wrote
a third database file, of 101,290,677 bytes against 101,290,685 (release
build) and 101,290,669 (this clone), with the same route guides and the
same DEF (``write_def`` from each): the stage's database bytes do not repeat
from run to run while its design does, so the check holds contents.

The 900 MHz grade
=================

The grade's database is ``g900fix``. Its level gave::

    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  bench        15 of 16 items passed
    OPEN  gatesim      22 of 24 items passed

Each open item is the locked testbench's run test=flush, which reports
"merged in 0 of 10 steps, so the steps missed the start" at 1.111 ns
(``signoff/pending``). Setup at SS in func was +21.4 ps, in shift
+464.8 ps, hold +9.8 ps at FF, clock slew 30.0 ps, and the static drop
1.24% on VDD and 1.38% on VSS. The clock-tree check measured 304.5 ps of
insertion and 63.6 ps of skew, the scan shift passed through chains of
1,494 and 1,495 flops and 71 flops, and the SLVT share was 1.7% (1,536
cells). The DRC deck ran on 74 of the 368 windows and found nothing.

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
cells' leakage, and the block 59.5 mW with the macros at 33.92 mW. The
sign-off figure of 109.5 mW counts the macros twice.

The grade's figures were written to ``runs/signoff.csv`` with
``--record``. A release run of the grade followed in the same clone, in a
folder of its own (``signoff run signoff/pwb900.toml -j 4 --release --out
build/signoff/pwb900-release``). Its record check passed 19 of 19 figures,
and the release bars turned the four open items into failures::

    SIGNOFF FAIL pwb900 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Views
=====

``make views-g900`` built the grade's hand-off views from ``g900fix`` in
``build/views-g900`` (GDS, LEF, netlist, SPEF at both corners, late and
early Liberty at SS and FF, plain SDC of both modes). It stopped at the
func SDC's check at FF, and ``make -k views-g900`` then ran every other
check. All passed but that one:

- the LEF against the grade's database and against the 1.0.1 database
  (1,378 pins, outline 154.602 by 229.77 µm, M1 to M7 obstructed, M8 and M9
  straps covered), and its self-test;
- the four Liberty files against flat timing (4,054 port figures within
  1.0 ps at each corner, late and early), and their self-tests;
- the approved cells of the netlist, the GDS against the file that sign-off
  judged, and their self-tests;
- the plain SDCs against the grade's own constraints, shift at SS and FF
  and func at SS within 1.0 ps, and the self-test.

The func SDC at FF failed::

    FAIL: func fast: setup worst slack 236.68 ps, own 235.49 ps

The plain SDC names one register clock pin as the reference of the port
budgets at both corners, and the generator's best register lies 1.19 ps
from the own constraints' pick at FF (0.68 ps at SS), over the check's
1.0 ps. On the worst path, ``release_ready`` into a park head gate, the
timer starts the input budget at 187.30 ps of clock arrival with the view's
register and at 188.49 ps with the FF pick, and an SDC naming the FF pick
reads 235.49 ps. A trial of the generator that named a register for each
clock edge that a constraint uses, chosen on the same arrival figures to
within 0.05 ps, read 236.82 ps and was not kept: the timer started the
-max input delay at the late arrival (187.16 ps) of the register that the
port's -min command named, so a port's two delays cannot take two
registers, and one register must match both edges at both corners. The item stands in
``signoff/pending`` (row ``views_sdc_g900``).

What was not run
================

Beyond sign-off's own draw, four further DRC draws ran on the grade's
database (seeds 1 and 2 in run g900fix_034ac7a, seeds 3 and 4 beside this
run), all clean, and with sign-off's draw they judged 201 of the 368
windows. No further draw ran on the 1.0.1 or 1.1 database in this run.
No release run of 1.0.1 or 1.1 was made.
