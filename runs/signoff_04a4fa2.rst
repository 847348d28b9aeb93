================================================================
Release build from a clean checkout (run signoff_04a4fa2)
================================================================

``make signoff`` ran once, without a stop, on a fresh clone of commit
04a4fa2 (RTL c580d37) with an empty build folder, as
``make signoff SIGNOFF="signoff run signoff/pwb.toml -j 10 --record"``. It
rebuilt every stage from synthesis to the eco variant and then ran the
sign-off command beside the project's own checks. Stages ran at 12 threads,
detailed routing and the eco stage at 10. The whole run took 1 h 55 min, and
the verdict was SIGNOFF PASS with every own check and self-test passing and
an empty ``signoff/pending``.

Stages
======

The following table gives each stage's time and main figures, from the
make log and the flow's logs of the run.

================  ==========  =======  ==================================================
Stage             Time        Peak GB  Figures
================  ==========  =======  ==================================================
Synthesis         3 min       0.6      83,338 cells
Floorplan         3 min       1.2      frozen die, 47.02% utilization, aspect 1.50
Placement         15 min      2.1      8 chains of 1,488 or 1,489 flops, and 58 on apb_clk
Clock tree        3 min       2.0      scripted SLVT tree
Global route      16 min      3.8      0 overflow, setup +7.52 ps, hold +10.00 ps
Detailed route    32 min      17.5     6 passes (36,537, 7,632, 6,466, 315, 9, 0)
Final report      6 min       3.8      setup +14.98 ps, hold +2.04 ps, extracted
Eco               21 min      n/a      130 hold buffers, one cell moved, 284 nets routed again
Sign-off          17 min      n/a      SIGNOFF PASS, own checks beside it
================  ==========  =======  ==================================================

The eco stage's repair and route step runs without the flow's memory
measurement, so its peak is not given. The eco stage started from the routed database at +14.98 ps setup and
+2.04 ps hold, and its estimate before routing read +16.34 ps and
+10.01 ps. The moved cell is the clock-gate clone of the DRC repair of run
signoff_e463f75::

    eco: u_merge_table/g_entry\[1\].u_clock_gate/u_cell_clone8 moved by 0.054 um
    eco: 284 nets to route again

The incremental route ended with no violation after four passes (339, 24,
16, 0). The eco database ``6_final.odb`` has the same SHA-256 as that of run
signoff_e463f75 (``9aa84844dd607a80``). The two GDS files differ in 1,212
bytes, all of them in the dates of the library and structure records, so
the layout picture ``runs/layout.png`` shows this run's layout too.

Sign-off
========

The sign-off command's verdict line::

    SIGNOFF PASS pwb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone, which has no locked
limits beside it (``N/A lock  there is no ../shared/lock``). It ran on the
same ``signoff/pwb.limits.toml`` in the project's own checkout with
``--only lock`` and passed (``PASS  lock  2 of 2 items passed``). The
record check wrote its 17 figures to ``runs/signoff.csv``, which came out
equal to the committed file.

The following table gives each check's outcome.

=============  =======  =======================================================
Check          Outcome  Figure or note
=============  =======  =======================================================
design         pass     14 of 14
bench          pass     16 of 16, 8.0 elements in and out per cycle, 9 cycles
coverage       pass     lines 99.6%, branches 98.5%
mutants        pass     30 of 30 and 20 of 20 caught
size           pass     83,338 cells after synthesis
structure      pass     7 of 7
equiv          pass     with scan held off
rtl            pass     7 of 7, 17 of 33,689 compare points by 20,000 random
                        cycles
gatesim        pass     24 of 24
crossings      pass     10 of 10
placement      pass     4 of 4, taps within 12.42 µm
macros, grid   pass     15 of 15 and 7 of 7
routing        pass     6 of 6, 0 opens and shorts in 88,744 signal nets
power          pass     103.4 mW at SS on the workload run
ir             pass     1.17% on VDD, 1.27% on VSS, worst at
                        clk_tree_l1_109_buffer
lvs            pass     metal traced to the cells' pins, no device extracted
drc            pass     no marker in 74 of 368 windows, the 50,919 markers of
                        the 15 rules that stock blocks break left out
parasitics     pass     3 of 3
corners        pass     11 of 11
slack          pass     36 of 36, worst setup +16.2 ps, worst hold +5.3 ps
clocks         pass     clock slew 35.9 ps at TT, port skew 18.8 ps of 58.8
electrical     pass     13 of 13, every port through a buffer
sdc            pass     23 of 23
constrained    pass     19 of 19, 45,964 timed endpoints
exceptions     pass     18 exceptions, each with its reason
goals          pass     5 of 5, die 35,522.9 µm²
=============  =======  =======================================================

The project's own checks all passed (``build/checks/summary.txt``). They
covered the floorplan, four-state reset on the RTL and the routed netlist,
scan shift through all eight chains (1,552 or 1,553 bits compared on chains
0 to 6, 122 on chain 7, none wrong), clock insertion 299.0 ps and skew
52.2 ps against 350 ps and 80 ps, the SLVT share of 1.4% (1,214 cells),
the approved cells and every self-test.

The DRC deck judged 74 of the die's 368 windows, so 294 windows were not
checked in this run.

Worst paths
===========

The worst path of each mode and kind, as the sign-off command reported it:

==============  ======  ========  ======================================================
Check           Mode    Corner    Slack and path
==============  ======  ========  ======================================================
Setup           func    SS        +16.2 ps, a_miss[2] to the ENA of entry 8's clock gate
Setup           shift   SS        +451.5 ps, APB counter_select[1] to counter_value[1]
Output setup    func    SS        +192.7 ps, release_lane[18] to release_pa[63]
Hold            func    FF        +5.3 ps, s1_element_valid[5] to sort_elem_slot[17]
Hold            shift   FF        +5.3 ps, the same path
Output hold     func    FF        +45.5 ps, release_index[66]
==============  ======  ========  ======================================================

The worst func setup path at SS runs from the miss flags of stage A through
the victim choice to an entry's clock-gate enable, as in run
signoff_7a1b1f9 (``runs/signoff_7a1b1f9.rst`` gives its full report).

The clock report of the sign-off command, at SS unless named:

==========================  =========================================================
Figure                      Value
==========================  =========================================================
Mean clk arrival, port      245.9 ps at SS, 198.6 ps at TT, 174.4 ps at FF
registers
Port register skew, clk     18.8 ps against 58.8 ps, 1,959 port registers
Port register skew,         1.3 ps against 500 ps, 50 port registers
apb_clk
Clock slew at TT            35.9 ps against 60 ps, 0 of 10,499 pins over
==========================  =========================================================

Release bars
============

The sign-off command's release bars (``--release``, ``-j 8``, 20 min) then
ran on the same build folder from the project's own checkout at commit
c4dc2ea, which changed only the hand-off view scripts, so that the lock
check compared the limits and the record check compared the run with
``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pwb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
