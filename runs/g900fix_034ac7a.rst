=====================================================================
Second repair round of the 900 MHz grade (run g900fix_034ac7a)
=====================================================================

This run added one stage, ``make g900-fix`` (flow variant ``g900fix``,
``flow/g900/eco_fix.tcl``), on the repaired database ``g900eco`` of run
signoff_fa94d60, in the same clone (runs/signoff_fa94d60.rst), at the
grade's 8 threads. Every earlier stage printed "inputs unchanged since the
last run". The level pwb900 then judged ``g900fix`` with ``make signoff-1.2
SIGNOFF_G900_FLAGS=--record`` at commit 034ac7a, with every own check of
the grade beside it.

Cause
=====

The extracted parasitics that the flow's final report writes for
``g900eco`` (its ``6_final.spef``) were read in OpenSTA with sign-off's
libraries and the grade's func SDC. They gave the same figures as sign-off
to the picosecond: setup -7.90 ps on the two enables of entry 3's clock
gate, TNS -15.48 ps, and 13 test-enable pins from 321.3 ps to 349.1 ps of
slew. So the flow's extraction can judge a repair before sign-off does, and
the miss of the third repair came from after its estimate: the repair
upsized 18 cells and added buffers, and legalization among the locked
cells of the merge table moved them, then 571 nets were routed again.

The 13 slow pins are on one net, ``net19690``: a BUFx24 at the top of the
merge table drives the ``scan_enable`` test enables of 34 clock gates along
a 110 µm column (y from 51 µm to 155 µm), and the farthest gates see the
trunk's RC.

Repair
======

The stage runs the eco stage of 1.0.1 (``flow/eco_timing.tcl``, unchanged)
on ``g900eco`` and its extracted parasitics, with two of its calls replaced:

- Setup is repaired with threshold-voltage swaps only (``repair_timing
  -sequence vt_swap -skip_last_gasp``), since a swap keeps the footprint and
  the pins and legalization leaves the cell in place. During the setup
  repair ``scan_enable`` and ``scan_mode`` are held at 0, as sign-off's func
  mode holds them: with them free the flow times the test enables at the
  clk period, where the flow read -78.8 ps on paths that the shift mode
  times at 10 ns and no swap can mend.
- The design repair splits each net that has a load pin over 320 ps on the
  extracted parasitics: the loads farther from the driver than half of the
  farthest go to a new BUFx6f (RVT) at their centre. The stock
  ``repair_design`` estimates the wires from the placement and had left
  the net as it was.

Hold is repaired as in ``g900eco``, with gate cloning left out. The session
logged::

    eco_fix: 1 nets with load pins over 320 ps
    eco_fix: net net19690 (wire19691/Y, 34 loads, up to 361.5 ps): 23 loads from 54.8 um on moved to pwb_fix_slew23851 at 72968 83806
    [INFO RSZ-0094] Found 9 endpoints with setup violations.
    [INFO RSZ-0051] Resized 9 instances: 0 up, 0 up match, 0 down, 9 VT
    worst slack max 22.61
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 41 nets to route again

(361.5 ps is the flow's figure with both corners' libraries loaded.) The
router's violations fell 447, 24, 9, 0, no V1 landing was left, and the
session took 28 min, the final report and GDS another 5.

Result
======

With sign-off's libraries, the flow's extraction of ``g900fix`` read
+21.44 ps of setup and no slew over the limit. Sign-off of ``g900fix``
(the pwb900 level at 034ac7a, ``--record``) gave:

================================  ====================  ===================
Figure                            g900eco               g900fix
                                  (signoff_fa94d60)     (this run)
================================  ====================  ===================
clk setup slack, SS, func         -7.9 ps (2 ends)      +21.4 ps
Hold slack, FF                    +9.8 ps               +9.8 ps
Slew over 320 ps, SS              13 pins, to 349 ps    none
clk insertion and skew, SS        304.5 ps, 63.6 ps     304.5 ps, 63.6 ps
Clock slew                        30.0 ps               30.0 ps
SLVT share                        1.7% (1,530)          1.7% (1,536)
Static IR drop, VSS               1.38%                 1.38%
Wire length                       847,776 µm            847,804 µm
================================  ====================  ===================

The checks slack and electrical failed only because sign-off asks for the
removal of a pending row under which nothing fails, and both rows were
removed (commit c934640). The verdict was SIGNOFF FAIL for that reason,
with bench, coverage, mutants and gatesim open on the locked testbench's
run test=flush alone, as in run signoff_fa94d60. Every own check of the
grade passed on ``g900fix`` with its self-test (floorplan, four-state
reset, scan, clock tree, SLVT, approved cells, V1 landings); the insertion
and skew above are the clock-tree check's, which the fix did not change.

DRC
===

Sign-off's draw and four further draws (``signoff run signoff/pwb900.toml
--only drc --seed N`` for N from 1 to 4, each in a folder of its own, seeds
3 and 4 beside run signoff_c934640) were clean. Together they judged 201 of
the 368 windows (``scripts/drc_window_map.py``); with three draws the
count was 150.
