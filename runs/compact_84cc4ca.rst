========================================================================
First build and sign-off of the compact derivative (run compact_84cc4ca)
========================================================================

This run built release 1.3, the compact derivative (specification, section
13), from synthesis to the routed and repaired database with the flow
variants ``compact`` and ``compacteco`` at the derivative's 8 threads, in
the build folder of run signoff_cb599b8, whose stages of 1.0.1, 1.1 and 1.2
it left untouched. The stages from synthesis to the eco stage ran on the
inputs of commit fb190eb, and the second repair round on those of 84cc4ca,
at which the level was judged. The commits between them change no input
of the earlier stages. The design was judged at placement and at global
routing before detailed routing started. The chain to the eco stage took
1 h 56 min.

Synthesis and floorplan
=======================

``make compact-synth`` gave 84,273 cells, and its netlist is that of 1.1
line for line once the source paths in its attributes are set aside. The
floorplan of ``flow/compact/config.mk`` holds it at 59.49% of a core of
134.028 µm by 200.880 µm (aspect 1.4988) in a die of 28,389.0 µm², and
``make compact-floorplan-check`` passed every item at 59.61% with the taps
(target 59.5% ± 1). The pins and macro rows are those of specification
13.4:

::

    pins.tcl: west 1139 pins at 0.176 um, east 127 at 0.720 um, south 110 at 0.384 um
    macros.tcl: park row 0 lanes 0 (MY) and 1 (R0) at y 8.64, pins centred at 26.13
    macros.tcl: park row 3 lanes 6 (MY) and 7 (R0) at y 162.00, pins centred at 179.07
    macros.tcl: cache way 0 entry (MY) at x 93.10 and tag (R0) at x 121.82, y 54.00

Every west pin lies on a track of its own layer (new floorplan check item
``pin tracks``, 1,376 signal pins).

Placement
=========

Global placement ended at 13,285 µm² of cells (+8.3% from timing-driven
sizing and routability inflation), with a weighted congestion of 1.12
against 1.04 for 1.0.1 and 1.05 for the grade. ``make compact-timing`` on the
placed database, with ideal clocks and every clock gate clocked 27 ps early,
gave::

    wns max -36.07
    tns max -729.44
    worst slack min 0.78

with 40 failing endpoints, all in ``u_release``, from one park head word
bit (``head_word[63]``) into the release lookup of lane 1. That is 3.1% of
the period against the planned 5%, so the placement was taken on. The
worst gate-enable path, from ``a_miss[0]`` into an intake gate, had
+4.6 ps. The wide fan-out inputs all had slack:

==================  ==================================  ==========
Input               Worst endpoint                      Slack ps
==================  ==================================  ==========
intake_valid        intake gate 8 enable                +96.4
release_ready       park head sequence register 6       +174.7
l2_req_ready        walker L2 address register 28       +103.7
==================  ==================================  ==========

``scripts/region_density.py`` gives the placed cell area by region (the
region edges of section 13.3) and by unit. The placer spread the merge
table into the park columns and the east region as section 13.3 plans, and
no region stands far above the average.

==============  ==========  =========  =========  ==========  =========
Region          Free rows   Synthesis  Placed     Placed      Global
                (µm²)       density    (µm²)      density     route
==============  ==========  =========  =========  ==========  =========
West strip      2,670       36.4%      1,750      65.6%       75.2%
Park columns    3,546       20.1%      1,730      48.8%       53.2%
Centre          9,029       86.1%      5,351      59.3%       61.5%
East            6,151       16.0%      2,802      45.6%       48.1%
All             21,395                 11,634     54.4%       58.0%
==============  ==========  =========  =========  ==========  =========

The synthesis column is that of ``outline.py``, whose free area still
holds the macros' halos and hold strips. The placed columns count the rows
that the floorplan left. Of the merge table's 6,757 µm², 4,986 µm² stayed in the
centre, 1,315 µm² went east around the cache group and 382 µm² into the
park columns. The sorter sits mostly in the park columns between the lower
park rows (557 of 1,152 µm²), and the release logic in the west strip.

Clock tree and global routing
=============================

The tree scripts of 1.0.1 built the clk tree over 3,159 sinks with 328
leaf buffers and 653 clock gates (585 clones), the root at (59.5, 110.2) µm.
The repair before global routing ended at +10.67 ps setup and +10.02 ps
hold on placement parasitics. Global routing found no overflow on any
layer:

======  ==========  ==========  =========
Layer   Resource    Demand      Usage
======  ==========  ==========  =========
M2      394,112     220,296     55.9%
M3      634,013     405,620     64.0%
M4      705,802     257,614     36.5%
M5      715,495     313,515     43.8%
M6      525,509     115,403     22.0%
M7      528,333     102,148     19.3%
Total   3,503,264   1,414,596   40.4%
======  ==========  ==========  =========

The grade used 32.2% in all (45.6% of M2 and 53.6% of M3) on the larger
die. With the global route's parasitics, setup stood at +10.30 ps with no
failing endpoint, so detailed routing was started.

Detailed routing and the eco stage
==================================

Detailed routing took 40 min at 8 threads and at most 15.9 GB, and went
from 38,646 violations after the first pass to 0 after the eighth
(8,891, 7,661, 507, 49, 5, 1, 1, 0). The final report of the routed
database gave -0.00 ps setup. The eco stage of 1.0.1 then read the
extracted parasitics, repaired timing, found one V1 landing under 23 nm
(a clock-tree net next to a clock gate of the sorter, 20.6 nm) and routed
297 nets again, after which no landing was left::

    eco: before repair
    worst slack max -0.00
    worst slack min 2.42
    eco: after repair, before routing
    worst slack max 15.14
    worst slack min 10.01
    v1 landings: 167343 cell V1 cuts, 294805 router V1 cuts, 0 corner to corner under 23 nm

The eco route took 9 min at a peak of 18.2 GB.

Sign-off of the eco database
============================

``make signoff-1.3 SIGNOFF_COMPACT_FLAGS=--record`` on ``compacteco`` gave
SIGNOFF FAIL with 27 checks passed and one failed::

    FAIL  slack        35 of 36 items passed, 379 s
          fail setup/func/SS: -0.008997 ns (at least 0), u_merge_table/candidate_rank[15][5]$_DFF_P_/QN
          to u_intake/g_gate[8].u_gate/u_cell_clone4/ENA; 7 of 22361 endpoints miss, by 0.04334 ns in all

The path is the one that section 13.5 of the specification warns of: the
victim ranks of the merge table into the enable of an intake clock gate in
the west strip,
through five buffers, the last a clone from gate cloning (150.6 ps into
15.3 fF). The gate is clocked 64 ps before the launching flop
and needs 72.1 ps of enable setup. The eco stage had estimated +15.1 ps
for the same database before its route. The static drop was 1.15% on VDD
and 1.28% on VSS against 1.38%, and every own check passed.

Second repair round
===================

The grade's second round (``flow/g900/eco_fix.tcl``), run as the flow
variant ``compactfix`` (``make compact-fix``), reads the extracted
parasitics of ``compacteco``, which gave -9.00 ps as sign-off did. With
SLVT still barred it swapped 42 RVT cells to LVT and added one hold
buffer, moved no cell by more than 0.3 µm, and routed 135 nets again with
no V1 landing left::

    eco: before repair
    worst slack max -9.00
    worst slack min 9.62
    [INFO RSZ-0051] Resized 42 instances: 0 up, 0 up match, 0 down, 42 VT
    worst slack max 20.17
    eco: after repair, before routing
    worst slack max 18.42
    worst slack min 10.01

The round took 14 min at 8 threads and at most 17.9 GB.

Sign-off
========

``make signoff-1.3 SIGNOFF_COMPACT_FLAGS=--record`` at commit 84cc4ca, with
two further DRC draws beside it, gave::

    PASS  slack        36 of 36 items passed, 784 s
    PASS  drc          3 of 3 items passed, 1991 s
    SIGNOFF PASS pwb_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check and self-test passed (floorplan check at 59.5% and its
self-test, four-state reset on the derivative's RTL and netlist, scan shift
through the 8 chains, clock tree, SLVT share, approved cells, V1 landings
census). The judge took 39 min. The figures against the targets are listed
below.

==================================  ===============  ===================================
Target                              Limit            Measured
==================================  ===============  ===================================
clk setup slack, SS, func           at least 0 ps    +20.2 ps
Setup slack, SS, shift              at least 0 ps    +492.3 ps
Hold slack, SS and FF, both modes   at least 0 ps    +10.0 ps at FF
clk insertion delay, SS             at most 350 ps   294.3 ps (own check)
clk skew, SS                        at most 80 ps    52.3 ps (own check), 46.3 ps (sign-off)
Clock slew at TT                    at most 60 ps    37.9 ps
Signal slew                         at most 320 ps   318.9 ps worst, 0 pins over
Die area                            at most 28,418   28,389.0 µm²
                                    µm²
Utilization at the floorplan        59.5% ± 1        59.61%, aspect 1.4988
Static IR drop, VDD and VSS         at most 1.38%    1.15%, 1.28%
SLVT share                          at most 28%      1.3% (1,146 cells, clock tree only)
Cells outside the approved list     0                0
Netlist against the synthesis       proved           6 of 6 items
DRC                                 clean            clean on 59 of 294 windows
V1 landings, even-width M6 and M7   none             none on the whole die (census)
LVS                                 clean            clean (metal traced to pins)
Elements in and out per cycle       at least 8.0     8.0 and 8.0
Resident latency                    at most 12       9 cycles
Testbench at 1.176 ns               every run        16 of 16 items
Gate-level runs                     every run        24 of 24 items
Mutants caught                      26/30, 14/20     30 of 30, 20 of 20
Line and branch coverage            at least 90%     99.6%, 98.7%
==================================  ===============  ===================================

Power at SS on the workload, from the power check's instance table
(``scripts/power_breakdown.py --macro-mw fakeregfile_128x64=2.5
fakeram7_256x34=3 fakeram_256x64=3``), is given below. The logic draws
23.7 mW against 24.1 mW in 1.0.1, and the block 55.7 mW with the macros
at their stated 32.0 mW. The sign-off figure of 103.1 mW counts the
macros twice.

==================  ========  ========
Group               Cells     Power
==================  ========  ========
Macros, Liberty     12        47.4 mW
Flops               10,554    8.0 mW
Clock tree buffers  493       6.4 mW
Clock gates         653       2.5 mW
Other logic         179,839   6.8 mW
==================  ========  ========

The routed layout is drawn below (``make compact-picture``).

.. figure:: compact_layout.png
   :width: 207px

   Routed layout of the compact derivative, flow variant compactfix:
   merge table red, sorter orange, walker green, park queues blue, intake
   purple, release brown, counters pink, APB olive and macros dark grey.

Release run
===========

With the figures recorded, the release run followed at the same commit, in
a folder of its own, with the views and two DRC draws beside it::

    signoff run signoff/pwb_compact.toml -j 6 --release --out build/signoff/pwb_compact-release

It took 29 min and gave::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pwb_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The views passed all 18 checks (runs/views_compact_84cc4ca.rst).

Further DRC draws
=================

The drc check judges 59 of the 294 windows of 10 µm on the derivative's
die. Four further draws on the signed database,
``signoff run signoff/pwb_compact.toml --only drc --seed N -j 2`` for seeds
1 to 4 (two beside the sign-off run and two beside the release run), found
no marker, and with sign-off's own draw they judged 177 of the 294 windows
(``scripts/drc_window_map.py``)::

    signoff: 59 windows
    s1: 59 windows
    s2: 59 windows
    s3: 59 windows
    s4: 59 windows
    judged by at least one draw: 177 of 294

The other 117 windows were judged by no draw, which the tool row
``drc_windows`` of ``signoff/pending`` records for this level as for the
others.

Power grid
==========

The plan's second set of M8 and M9 straps (``flow/compact/pdn.tcl`` at
84cc4ca, a second ``add_pdn_stripe`` of each layer at offset 9.400 µm) was
dropped by the grid generator without a message. The routed database has 18
VDD and 19 VSS straps on M8 and 12 and 13 on M9, as the 1.0.1 grid gives on
this outline. The floorplan stage, rerun in a scratch variant with
``flow/floorplan/pdn.tcl`` alone, wrote every floorplan database byte for
byte the same::

    2_1_floorplan.odb        e0c28eee5726c124  e0c28eee5726c124
    2_2_floorplan_macro.odb  f80ccaec8b61756c  f80ccaec8b61756c
    2_3_floorplan_tapcell.odb 669f3af2661dcbf6 669f3af2661dcbf6
    2_4_floorplan_pdn.odb    227e6e89f8280554  227e6e89f8280554

The drop met the 1.38% share on that grid, so the next commit removes the
script and the derivative takes the 1.0.1 grid script unchanged. The stage
hashes change with it, so this build's stamps no longer match the committed
inputs, and the derivative's stages rebuild in the next ``make signoff``.

Rebuild to detailed routing from a clean clone
==============================================

``make compact-grt`` and then ``make compact-route`` in a clean clone of
commit e513811, without the derivative's grid script and with an empty build
folder, rebuilt the derivative from synthesis to detailed routing in 1 h
27 min at its pinned 8 threads. The router went through the same violation
counts (38,646 to 0 in nine iterations). Every database to detailed routing
has the same bytes as in this run, and the synthesized netlist has the same contents once the source
paths are set aside (``scripts/compare_builds.py`` reads the same stamp-free
hash as for the 1.1 netlist in ``runs/release_files.txt``)::

    1_synth.odb       208e25e3ab3c4809  208e25e3ab3c4809
    2_floorplan.odb   227e6e89f8280554  227e6e89f8280554
    3_3_place_gp.odb  51b2f08e4fda6d55  51b2f08e4fda6d55
    3_place.odb       a18716d1e7f4b89f  a18716d1e7f4b89f
    4_cts.odb         7b45272e51173ef6  7b45272e51173ef6
    5_1_grt.odb       2014cfc0e7cc887e  2014cfc0e7cc887e
    5_2_route.odb     745b795e3b7c5f93  745b795e3b7c5f93
    5_route.odb       ee61ab590730ba18  ee61ab590730ba18

The SDC written by global routing differs only in the order of two derate
lines. The final stage, the two repair rounds and the sign-off were not
rerun from the clean clone.

The new pin-track item and the changed self-test of the floorplan check
were also run on the released levels, on the build of run signoff_cb599b8:
the check passed on 1.1 (routed database) and 1.2 (placement), and the
self-test passed on the 1.0.1 and 1.2 placements.

CI
==

``.ci/run`` on a clean clone of commit e513811, with an empty build folder
and an empty home, passed 18 of 18 steps in 19 min 4 s on an otherwise idle
machine. The derivative's lane took 416 s::

    PASS  compact-design (6 s)
    PASS  compact-floorplan (346 s)
    PASS  compact-floorplan-check-unplaced (4 s)
    PASS  compact-early-synth (60 s)

The layout lane's placement of 1.0.1 (1,041 s) remains the longest step.

Not run
=======

The four-level ``make signoff`` from a clean checkout was not made in this
run. The derivative was built in the build folder of run signoff_cb599b8,
whose released stages printed "inputs unchanged" and were not rebuilt, and
the released levels were not judged again. The measured times of the
schedule in specification 13.7 are those of the runs that made each part.
