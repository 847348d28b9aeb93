===================================================================
Release 1.1 ECO stage, trial on the 1.0 database (run eco1_trial)
===================================================================

The ECO stage of release 1.1 (``mk/eco1.mk``, ``flow/eco1``) was first run
on the eco database of run signoff_04a4fa2, release 1.0, since the 1.0.1
database did not yet exist. The RTL patch was the first one, before the fix
of review finding E1, so the trial carries that fault and 53 new registers
where the fixed patch has 54 clk and apb_clk flops plus ``queue_hold``. Every
OpenROAD session used 4 threads (``make eco1 ROUTE_CORES=4``). The trial is
not a release: it shows the method and its figures.

Cones
=====

``flow/eco1/cones.py`` compares the 1.0 netlist and the netlist of the
patched RTL, both from the flow's synthesis with the same settings, module by
module. Of 98 modules 92 are equal in text. In the other six every register
input, macro input and output port is compared, first by structural hash and
then by a miter of the two cones reduced by ABC's fraig. Endpoints not proved
equal, and the inputs of new registers, are the changed endpoints. Each
changed endpoint's fan-in is taken from the new netlist back to register
outputs, ports or 1.0 nets of the same function, which the cone then reads
from the routed database. No tool computed the patch.

The cones of each changed instance are listed below.

=============  =========  ======  =========  ===========  ===========
Instance       Endpoints  Cells   Registers  1.0 nets     of them by
                                             reused       proof
=============  =========  ======  =========  ===========  ===========
u_apb          39         51      13         7            6
u_counters     39         40      13         2            0
u_merge_table  24         526     0          191          59
u_walker       81         176     28         17           40
u_sorter       0          0       0          0            0
=============  =========  ======  =========  ===========  ===========

The patch held 793 cells, 54 registers, 847 nets and 36 pins of 1.0
registers to reconnect (the walker's ``entry_stale`` inputs, sweep index,
sweep flag, port write and tag enables).

Patch, clock and scan
=====================

``flow/eco1/apply.tcl`` creates the cones in the routed database, removes
the 1.0 cells that only the replaced inputs used, places the new cells in
free sites near their loads with every other cell locked, clocks each new
register from the nearest leaf buffer of the tree (at most four new
registers a leaf) and stitches the new scan flops into the existing chains,
filling each up to an even share of its clock's flops.

================================  ==================================================
Figure                            Value
================================  ==================================================
Cells added                       793 cone cells, 647 taps, 54 registers (1,494)
Cells removed                     79 (77 synthesized gates, 2 placement buffers)
Displacement from estimate        at most 14.0 µm
Clock leaves used                 21, new register at most 22.4 µm from its leaf
Scan chains, 1.0                  1488 1488 1489 1488 1489 1488 1489 58
Scan chains, trial                1490 1495 1495 1495 1495 1495 1495 71
Longest new scan link             112.9 µm
Nets routed again by the patch    2,256
================================  ==================================================

Chain 7 is the apb_clk chain of 1.0 with the 13 new APB registers. No scan
port was added. A first attempt connected the cones to 1.0 nets directly,
and the routed patch read -131.95 ps of setup slack: the 1.0 gate
``u_merge_table/_51733_`` drove 17.3 fF more at 395 ps of slew into the
merge table's clock-gate enables. Each 1.0 net that feeds the patch now goes
through a tap buffer placed beside its driver, so the 1.0 gates see one
input more, and the routed patch read -43.4 ps before repair.

Route and repair
================

The following table gives each step of the final attempt.

==============  ===========  ======================================================
Step            Time         Result
==============  ===========  ======================================================
eco1-synth      3.4 min      patched RTL synthesized as variant eco1
eco1-cones      2.4 min      the cones above
eco1-patch      about 1 min  6_0_patch.odb
eco1-route      38.8 min     violations 6588, 784, 635, 32, 1, 1, 0, no V1 landing
eco1-extract    1 min        parasitics of the routed patch
eco1            45 min       repair, route (1115 to 0 violations), fill, GDS
==============  ===========  ======================================================

Extraction runs in a session of its own. A detailed route after extraction
in the same session met 2,576,144 violations in its first pass and was
stopped. Repair resized 22 cells and inserted 35 buffers, and 111 nets were
routed again.

The slack with the flow's SDC and extracted parasitics is compared below.

==========  ==========  ==========================  ==========
Figure      1.0         routed patch, before repair  trial
==========  ==========  ==========================  ==========
Setup WNS   +16.2 ps    -43.4 ps                    +17.5 ps
Setup TNS   0           -322.9 ps                   0
Hold WNS    +5.3 ps     +4.9 ps                     +10.0 ps
==========  ==========  ==========================  ==========

The worst setup path to a patched endpoint has +68.2 ps, and the worst hold
path +15.9 ps. Cell area in the box of each module's new cells rose by 1 to
3 points (u_merge_table from 50.1 to 53.2%).

Checks
======

On the trial's netlist the project's scan shift (8 chains at the new
lengths, no wrong bit), clock tree (insertion 299.3 ps, skew 52.4 ps),
SLVT share (1.4%), approved cells and four-state reset checks passed.
``floorplan-check`` reads the floorplan and placed databases, which variant
eco1 does not have, so it was not run on the trial.

``signoff run signoff/pwb_eco1.toml -j 4`` on the trial failed ``frozen`` on
one cell::

    fail placement: 1 changes: u_merge_table._51035_ (was 103.302 113.94 R0, is 103.896 113.94 R0)

Timing repair upsized this 1.0 cell and legalization moved it by one site.
The repair step now holds every 1.0 cell dont_touch during repair_timing.

Of the other checks, design, bench (16 items, with the testbench of the first
patch), coverage, size,
equiv, rtl, structure, crossings, placement, macros, grid, ir, power, lvs,
corners, parasitics, slack and electrical passed, and lock (no locked limits
beside the trial's checkout), antenna and rebuilt had nothing to judge. The
run ended before drc, routing, clocks, sdc, constrained, exceptions, gatesim,
mutants and goals reported, so those were not checked on the trial, and it
gave no verdict.

Run on the 1.0.1 database
=========================

The stage then ran on the eco database of run signoff_ef3e899 (release
1.0.1) with the fixed RTL patch, as ``make eco1 ROUTE_CORES=8`` in the same
checkout, so synthesis and every 1.0.1 stage were reused. Holding the 1.0
cells dont_touch through timing repair stopped repair_timing with ODB-0370
when it rebuffered a clock-gate enable. The repair step now lets repair size
1.0 cells and puts each one that it widened back on its own master (9
cells). The patch added 1,487 cells and 55 registers (656 of them taps),
removed 81 dead cells and routed 2,319 nets again. The scan chains came out
at 1491, 1495 (six chains) and 71. The repair route ended with no violation
and no V1 landing.

``signoff run signoff/pwb_eco1.toml --only frozen,equiv,slack,goals,structure,size -j 8``
on that database gave::

    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 114 s
    FAIL  frozen       5 of 6 items passed, 173 s
            fail placement: 2 changes: _07_ (removed), u_intake.place15773 (removed)
    PASS  slack        36 of 36 items passed, 227 s
    FAIL  goals        2 of 9 items passed, 0 s
            fail cells_removed: 81 (at most 79)
            fail cells_resized: 39 (at most 0)
            fail nets_rerouted: 2892 (at most 1030)

Setup slack was +14.8 ps at SS and hold +10.0 ps at FF. The two removed cells
that frozen names are missing from the except list, which was written from
the trial's removed cells, and the goals were set from the trial's figures.
The except list must be generated from the stage's list of removed cells,
and the goals set from a plan, before the next run. The other checks were
not run on this database.

On the patched RTL, ``signoff run signoff/pwb_eco1.toml --only
lock,design,bench,mutants,coverage -j 8`` passed lock, design, bench (16 of
16 items, the 12 runs with the new directed tests) and coverage. Its mutant
run had not ended when this record was written.
