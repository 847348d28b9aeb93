=====================================================================
First build of the 900 MHz grade (run g900_bbf4ba2)
=====================================================================

This run built the 900 MHz grade (specification, section 12) from
synthesis to the routed and repaired database, in the clean clone of the
release run (runs/signoff_GRADE.rst), with the flow variants ``g900`` and
``g900eco`` at the grade's 8 threads. Synthesis, floorplan and placement ran
at commit ce7bfdd, the tree at dbbf509 and the later stages at bbf4ba2,
which add no input of the earlier stages, so each stage's inputs are those
of bbf4ba2. It was judged at placement and at global routing before
detailed routing started.

Placement
=========

Synthesis gave 84,273 cells (15,155 µm² with the macros), and its netlist
is that of 1.1 at 1,176 ps line for line but for the source paths in its
attributes. With the flow's delay script and no adder map, the period given
to ABC changed no mapping, so the grade's shorter period is met by repair
and placement alone. The outline of 1.0.1 holds the netlist at 47.28%
utilization (``flow/floorplan/outline.py``). Global placement ended at 16,274 µm² (48%) with a weighted
congestion of 1.05. ``make g900-timing`` on the placed database, with ideal
clocks and every clock gate clocked 27 ps early, gave::

    wns max -69.51
    tns max -2356.66
    worst slack min -5.55

with 139 failing endpoints, all in three units:

================  ========  ==========  ==========
Unit              Failing   Worst ps    TNS ps
================  ========  ==========  ==========
u_merge_table     38        -69.5       -488.0
u_release         51        -51.4       -975.5
u_park            50        -41.9       -893.2
================  ========  ==========  ==========

The worst path ran from the sorted beat's ASID (``sort_asid[8]``) into
stage P's miss flags (``a_miss[1]``), the compare of one ASID against every
entry. The release lookup from the park head word and the readiness of the
head beat into the park head gates followed. Each of these paths had a
BUFx2 driving a long net (245 ps on one), which repair buffers and sizes,
so the placement was taken on at 6.3% of the period against the planned
5%. No cell was SLVT yet: the floorplan's repair found no failing path
without parasitics, and placement's resizing picked none.

The wide fan-out inputs of section 12.3 all had slack at placement:

==================  ==================================  ==========
Input               Worst endpoint                      Slack ps
==================  ==================================  ==========
intake_valid        intake gate 3 enable                +179.3
release_ready       park head gate 7 enable             +85.7
l2_req_ready        walker skid address register        +136.2
==================  ==================================  ==========

Clock tree and global routing
=============================

The scripted tree was built as on 1.0.1. Before repair the stage reported
-1,480 ps of setup, against -1,751 ps on 1.0.1 at this point, from the wide
fan-out nets that repair buffers next. The repair before global routing
then gave the following, beside 1.0.1's figures from run signoff_198d61a.

=====================================  ==============  ==============
Repair before global routing           1.0.1           Grade
=====================================  ==============  ==============
Endpoints failing setup                1,148           1,259
Cells resized (of them Vt only)        218 (147)       392 (227)
Hold buffers                           491             1,347
Setup and hold slack after repair      +10.04, +10.00  +10.04, +10.00
Endpoints failing after global route   403             674
Cells resized after global route       220             422 (247)
Hold buffers after global route        180             211
=====================================  ==============  ==============

Global routing had no overflow on any layer (M2 45.6%, M3 53.6% of the
tracks), and setup and hold were +10.07 ps and +10.00 ps at the global route
estimate. The SLVT share was 1.7% (``scripts/check_slvt.py`` on
``5_1_grt.odb``), the tree's cells and the threshold swaps of repair, since
buffers and inverters stay off SLVT from this stage on.

Detailed routing and the eco stage
==================================

Detailed routing took 41.5 min at 8 threads with a peak of 17.2 GB, and its
violations fell 37287, 7612, 6349, 283, 12, 1, 1, 0. The flow's final report
read -19.5 ps of setup (TNS -52 ps) and +0.16 ps of hold with the extracted
parasitics, against +15.0 ps on 1.0.1, so routing lost about 30 ps against
the global route's estimate.

Three repairs of the routed database
====================================

The repair on the routed database was tried three ways. The first two were
judged by the sign-off command on their databases (``signoff run
signoff/pwb900.toml`` with its own output folder, and the pwb900 level of a
``make signoff`` that was stopped once its slack and electrical checks had
failed).

==================  ==========================  ============  ============  ==============
Repair              Change                      Estimate      Sign-off      Slew over
                                                after repair  setup, SS     0.32 ns, SS
==================  ==========================  ============  ============  ==============
eco, cloning on     the eco stage of 1.0.1,     +16.18 ps     -20.8 ps      20 pins, up
(first)             15 ps margin, 569 nets                    (4 ends)      to 0.350 ns
                    routed again
trim on the first   same script again without   +20.27 ps     -38.5 ps      8 pins, up
                    cloning, buffering to a                   (8 ends)      to 0.335 ns
                    20% slew margin, 254 nets
eco, cloning off    the eco stage of 1.0.1      +25.06 ps     -7.9 ps       13 pins, up
(third)             without cloning, 25 ps                    (2 ends)      to 0.349 ns
                    margin, 571 nets
==================  ==========================  ============  ============  ==============

The first repair's worst path ran from ``head_number[4]`` into
``walk_req_vpn[8]`` through ``clone23705``, a gate clone of the repair,
whose input net cost 190 ps::

     7   10.4061    0.0501    0.1902    0.6443 v clone23705/Y (BUFx4_ASAP7_75t_R)
                                       -0.0208   slack (VIOLATED)

The repair places a clone beside its loads, and legalization among the
locked cells of the merge table then moved it away, after the estimate was
taken. The same cloning moved loads of the ``scan_enable`` tree, so that one
BUFx24 drove 35 clock-gate test enables over a long net, which sign-off
read at up to 350 ps of slew (the flow's parasitics read it just inside
320 ps). The second repair left cloning out, and buffered to 20% below the
slew limit. That put three slew buffers on a clock-gate enable path
(``a_miss[0]`` into the gate of entry 3), which sign-off read at -38.5 ps,
and still left 8 test enables over the limit. The third repair therefore
starts again from the base route, with cloning left out and the stock slew
limit, and a setup margin of 25 ps for the moves of legalization.

The third repair found 105 failing endpoints at its margin, resized 89
cells (71 of them in threshold voltage only), added 7 buffers and 144 hold
buffers, and routed 571 nets again (violations 2734, 199, 78, 1, 1, 0). Its
database is the one signed off, in run signoff_fa94d60 (runs/signoff_fa94d60.rst). The SLVT
share after each step that repairs (``make g900-slvt``) was 0.0% after
placement's resizing, 1.4% with the tree (1,196 cells), 1.7% after global
and detailed routing (1,470) and 1.7% after the repair (1,530), against the
flow's limit of 14%.
