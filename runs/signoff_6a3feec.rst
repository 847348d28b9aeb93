=====================================================================
Four levels from an empty build folder (run signoff_6a3feec)
=====================================================================

This run built all four levels, 1.0.1 (``pwb``), 1.1 (``pwb_eco1``), the
900 MHz grade of 1.2 (``pwb900``) and the compact derivative of 1.3
(``pwb_compact``), from committed files into an empty build folder, judged
them, checked the rebuilt release files and wrote and checked every level's
hand-off views, in one ``make signoff`` that ended with status 0 after
5 h 28 min 41 s::

    make signoff SIGNOFF_VIEWS=yes

The clone was made from commit 642b696 with ``build`` linked to a new,
empty folder, and the new ``Makefile``, ``mk/*.mk`` and
``scripts/slot.py`` were copied into it before the start. Those files were
committed unchanged as 6a3feec 30 minutes into the run, and the clone was
moved to that commit with no file changed on disk (``git status`` clean),
so every file that the run read is that of commit 6a3feec. The run was
started from a test makefile that includes the project's ``Makefile``
(``make -f``): its own recipes were never reached, because every step of
``make signoff`` is a recursive ``$(MAKE)``, which reads ``Makefile``. The
ledger polled every second (``SLOT_POLL_S=1``) instead of every 15 s. No
other flow or sign-off run was started on the machine during the run; a
local CI run of commit a4de58b ran beside the grade's judge, at the
lowest CPU priority (see CI below).

The derivative was judged without ``--record``. Its figures were recorded by
run compact_84cc4ca, and the record check compared this run's 19 figures
with them (19 of 19). The release run followed in the same lane.

Verdicts
========

::

    SIGNOFF PASS pwb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pwb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pwb900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pwb_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pwb_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (release run)

The record check passed 19 of 19 figures on all four levels (the
released levels' figures were recorded by run signoff_cb599b8 and the
derivative's by run compact_84cc4ca). Every own check and self-test passed on each
level (``build/checks/eco``, ``eco1``, ``g900fix`` and ``compactfix``,
``summary.txt``): floorplan (59.5% for the derivative, 47% for the
others), four-state reset, scan shift, clock tree, SLVT share, approved
cells, V1 landings and wire widths, their self-tests, and for 1.1 the
except list of its frozen layout and for the grade the flush-start sweep
at four clk periods with its self-test.

The figures equal those recorded by runs signoff_cb599b8 (1.0.1, 1.1,
1.2) and compact_84cc4ca (1.3): setup +16.1, +14.8, +21.4 and
+20.2 ps, hold at FF +7.9, +10.0, +9.8 and +10.0 ps.

signoff 1.6d judged the drc deck on 74 of 368 windows of each released
level and on 59 of 294 windows of the derivative, as before, so the tool
row ``drc_windows`` stands.

Rebuilt results
===============

``make rebuild-check``, at the end of ``make signoff``, compared the result
files of 1.0.1, 1.1 and 1.2 with those of run signoff_cb599b8
(``runs/release_files.txt``)::

    SAME      eco/6_final.def
    SAME      eco/6_final.v
    STAMPS    eco/6_final.spef
    STAMPS    eco/6_final.gds
    SAME      eco/6_final.odb
    ... (the same for eco1 and g900fix)
    STAMPS    base/1_2_yosys.v
    STAMPS    eco1/1_2_yosys.v
    STAMPS    g900/1_2_yosys.v
    files: 9 same, 9 stamps, 0 different, 0 missing
    PASS: every DEF, netlist, SPEF and GDS has the recorded contents

The derivative's databases are those of the signed run compact_84cc4ca
byte for byte: ``2_floorplan``, ``3_3_place_gp``, ``4_cts`` and
``5_1_grt`` (against the clean clone of e513811), ``5_route`` and
``6_final`` of ``compact``, and ``6_final.odb``, ``.def`` and ``.v`` of
``compacteco`` and ``compactfix`` (against the build of compact_84cc4ca).
The released levels' ``6_final`` .odb, .def and .v of ``eco``, ``eco1``,
``g900``, ``g900eco`` and ``g900fix`` have the bytes of run
signoff_cb599b8's build as well. The ``5_1_grt``
databases of ``base`` and ``g900`` differ from that build, as in earlier
clones, while their later results match.

Views
=====

With ``SIGNOFF_VIEWS=yes`` each level's views followed its judge. Every
view check and self-test passed: 16 check files each for 1.0.1
(``build/views``) and 1.1 (``build/views-eco1``), 18 for the derivative
(``build/views-compact``, with the LEF held to the pin sides, layers and
order of the 1.0.1 database), and 17 for the grade (``build/views-g900``, one plain SDC per mode and
corner), which ran alone from 5:14 to 5:28. The derivative's release run (``make release-1.3``,
``--release`` in ``build/signoff/pwb_compact-release``) gave SIGNOFF PASS
with 29 passed and its record check 19 of 19.

Schedule
========

The ledger's log (``build/slots/log``), in hours and minutes from the start
at 05:55:13; the figures in GB are the weights, not measured memory::

    step                weight  waited  start   end
    g900-synth            4 GB           0:00     0:03
    synth                 4 GB           0:00     0:03
    compact-synth         4 GB           0:00     0:03
    compact-floorplan     4 GB           0:03     0:05
    floorplan             4 GB           0:03     0:05
    g900-floorplan        4 GB           0:03     0:05
    place                 4 GB           0:05     0:18
    g900-place            4 GB           0:05     0:17
    compact-place         4 GB           0:05     0:17
    compact-cts           4 GB           0:17     0:25
    g900-cts              4 GB           0:17     0:25
    cts                   4 GB           0:18     0:26
    compact-grt           4 GB           0:25     0:46
    g900-grt              4 GB           0:25     0:51
    grt                   4 GB           0:26     0:45
    route                20 GB           0:45     1:21
    compact-route        20 GB           0:46     1:32
    g900-route           20 GB    0:51   1:21     2:03
    final                 4 GB           1:21     1:28
    eco                  20 GB    1:28   1:32     1:57
    compact-final         4 GB           1:32     1:40
    compact-eco          20 GB    1:40   2:20     2:45
    judge-1.0            14 GB           1:57     2:29
    eco1-synth            4 GB           1:57     2:00
    eco1-patch            4 GB           2:02     2:03
    eco1-route           20 GB    2:03   2:03     2:20
    g900-final            4 GB           2:03     2:10
    g900-eco             20 GB    2:10   3:36     4:03
    eco1-extract          4 GB           2:20     2:21
    eco1                 20 GB    2:21   2:29     2:53
    views-1.0             6 GB           2:29     3:05
    compact-fix          20 GB           2:45     3:09
    judge-1.1            14 GB           2:53     3:36
    judge-1.3            14 GB           3:09     3:50
    views-eco1            6 GB           3:36     4:13
    views-compact         6 GB           3:50     4:21
    release-1.3          14 GB           3:50     4:30
    g900-fix             20 GB           4:03     4:28
    judge-1.2            14 GB           4:28     5:14
    views-g900            6 GB           5:14     5:28

The three chains ran side by side from the start, and the derivative's
route started one minute after that of 1.0.1. The ledger starts a waiting
step as soon as its weight fits under the cap, in no order among the
waiting steps. Judges (14 GB) and views (6 GB) therefore took, more than
once, the room that a waiting eco stage (20 GB) needed: the derivative's
eco stage waited 41 minutes and the grade's 1 h 26 min, which made the
grade's lane the last. A first-come order among waiting steps is the next
change to the ledger. It was not made after this run, so that the measured
schedule stays that of the committed script.

Memory stayed under the weights: ``free`` showed at most 34 GB in use at
the checks made during the run, with two eco or routing stages, or one
and a judge, running.

CI
==

``.ci/run`` on a clean clone of commit a4de58b (the derivative's steps in
the grade lane, and the ledger's self-test in the function lane), with an
empty build folder and an empty home, passed 19 of 19 steps in 26 min 28 s
at the lowest CPU priority beside the grade's judge. The grade lane took
1,577 s and the layout lane 1,539 s. On an idle machine the lanes of the
CI run of e513811 give about 20 minutes for the grade lane with the
derivative's steps (763 s and 416 s); that was not measured here.

Not done
========

- The plan asked for about five hours with the views. Every verdict was in
  by 5 h 14 min and the run ended at 5 h 29 min; the grade's eco stage,
  which waited 1 h 26 min for room in the ledger, is the cause.

- The derivative was not judged with ``--record`` in this run (see above);
  its record is that of run compact_84cc4ca.
- The views and the release run of this run were not compared with those of
  the earlier builds file by file.
