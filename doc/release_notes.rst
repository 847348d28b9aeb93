=================
PWB Release Notes
=================

1 Releases
==========

The page-walk batcher is released from one repository, which holds no tags.
Each release is named by the commit that records its release run, and each
release run is one ``make signoff`` whose record is kept in ``runs/``. Every
release is built from the frozen RTL c580d37, and releases 1.1, 1.2 and
1.3 add the patches in ``eco/eco1``. The releases are listed below.

=======  ==============  ===============  ===============================
Release  Release commit  Run              Status
=======  ==============  ===============  ===============================
1.0      585c0d1         signoff_04a4fa2  replaced by 1.0.1
1.0.1    ef1d26b         signoff_ef3e899  signed off
1.1      8b0aef0         signoff_198d61a  signed off
1.2      e50e20b         signoff_cb599b8  signed off
1.3      e513811         compact_84cc4ca  signed off
=======  ==============  ===============  ===============================

Run signoff_cb599b8 judged the three releases at commit cb599b8, and commit
e50e20b, which adds its record, is the release commit of 1.2. An earlier
run of release 1.2, signoff_c934640 at commit c934640, was not signed off
(section 5.3). Run compact_84cc4ca judged release 1.3 at commit 84cc4ca, and
commit e513811, which adds its record, is its release commit (section 6).

2 Release 1.0
=============

Release 1.0 is the layout of run signoff_04a4fa2 (commit 04a4fa2) with the
frozen RTL c580d37, and its views are those of run views_04a4fa2. Its
release run judged 74 of the 368 DRC windows. Seven further draws on its
database found 15 markers, listed below, so 1.0 is replaced by 1.0.1
(runs/drc_sweep_04a4fa2.rst).

- 12 M6.W.3 and 2 M7.W.3 markers at the ends of 64 nm clock-trunk segments.
- One V1.S.2 marker at a via landing on a clock-gate pin.

3 Release 1.0.1
===============

3.1 Changes
-----------

Release 1.0.1 is the layout of run signoff_ef3e899 (commit ef3e899), with
the frozen RTL c580d37 and the outline, pins and floorplan of 1.0. Its views
are those of run views_ef3e899. It fixes the DRC markers that the later draws
found in 1.0. The clock trunk's rule now keeps minimum width on M6 and M7,
and the eco stage routes again every router V1 that lands under 23 nm from a
V1 inside a cell.

3.2 Sign-off
------------

Run signoff_ef3e899 was one ``make signoff`` from a clean checkout of commit
ef3e899 into an empty build folder, in 2 h 15 min (runs/signoff_ef3e899.rst).
It built the full design with a clock tree built by script from the
floorplan, routed it with no violation, and repaired hold and the two V1
landings of the routed database in the eco stage. It gave SIGNOFF PASS in
both modes, and every project check and self-test passed. The README's
table of targets gives its figures.

The plan's size of about 50,000 instances was an estimate made before any
synthesis. It was corrected to the synthesized size of the frozen RTL, about
83,000 cells, because no legal table size reaches the estimate
(doc/specification.rst, section 6.1). Nothing was padded or cut.

The block draws 56.1 mW on the sustained workload at SS with the macros at
their stated figures. The sign-off power figure of 103.4 mW counts the
macros twice (doc/specification.rst, section 7.2).

The hand-off views of ``make views`` are built from the signed-off database,
and each passes its own check (doc/integration.rst, section 8). Each corner
has a late Liberty model and an early library, read as a max and min pair,
so a top times hold at the block's outputs from the early clock to output.

3.3 Open Items
--------------

No sign-off check of 1.0.1 is pending. For 1.0.1, ``signoff/pending`` holds
one row of the project's own, ``drc_windows``, for the DRC windows that no
draw of the sign-off deck reaches. The deck judges 74 windows of the die in
each run, and its draw favours the windows that hold the most wires, so the
other 294 are not checked in a run and some are drawn by no seed at all
(runs/drc_sweep_04a4fa2.rst). DRC judged 74 of 368 windows in the release
run and four further draws on its database. The two rules that the further
draws found broken in release 1.0 are held over the whole die by the eco
stage and by ``scripts/via_landing_census.py``, which ``make signoff`` runs.
No other rule is checked outside the drawn windows.

Every timing, power and view figure that involves a macro rests on the kit's
typical-only macro views and is an estimate.

4 Release 1.1
=============

4.1 Changes
-----------

Release 1.1 adds the flush by ASID (doc/specification.rst, section 2.8) as a
functional ECO on the routed 1.0.1 database, with no change at the pins. The
RTL and testbench changes are patches in ``eco/eco1``, which ``make
eco1-sources`` applies to a copy, so ``rtl/`` stays frozen. The Murphi model
of the new flush passes, and each of its six variants fails
(doc/model_checking.rst, section 7). The findings of the review of the
change are in doc/design_review.rst, section 3.

``make eco1`` synthesizes the patched RTL, finds the changed cones, brings
them into the routed database, and routes and repairs it as the flow variant
``eco1``. ``signoff/pwb_eco1.toml`` judges the result against the netlist of
the patched RTL, with a frozen table that starts from 1.0.1. A trial of the
stage on the 1.0 database is recorded in runs/eco1_trial_04a4fa2.rst. The
views of 1.1 are those of run views_198d61a, and doc/integration.rst,
section 12, says what changed for a top.

4.2 Sign-off
------------

Run signoff_198d61a was one ``make signoff`` from a clean checkout, brought
to commit 198d61a before sign-off with no stage input changed
(runs/signoff_198d61a.rst). It rebuilt 1.0.1 to the same database file and
built the ECO. Both levels gave SIGNOFF PASS, and every own check and
self-test passed. The recorded run of level ``pwb_eco1`` was followed by
``make signoff-1.1 SIGNOFF_ECO1_FLAGS=--release``, which gave SIGNOFF PASS
with the release bars.

The ECO database of run signoff_198d61a is drawn below.

.. figure:: ../runs/eco1_layout.png
   :width: 232px

   ECO database of run signoff_198d61a. The 1,593 cells that 1.0.1 does not
   have are drawn over the pale 1.0.1 layout: merge table red, walker green,
   counters pink, APB olive, cells outside these units grey and macros dark
   grey.

The following table compares each target of 1.1 with the figures of run
signoff_198d61a. The goals on cells and nets come from the ECO plan of
doc/specification.rst, section 2.9.

=========================================  =====================  ==========================================
Target                                     Limit                  Measured
=========================================  =====================  ==========================================
clk setup slack, SS, func                  at least 0 ps          +14.8 ps (sign-off)
Setup slack, SS, shift                     at least 0 ps          +451.0 ps (sign-off)
Hold slack, SS and FF, both modes          at least 0 ps          +10.0 ps at FF (sign-off)
clk insertion delay, SS                    at most 350 ps         300.5 ps on the routed tree
clk skew, SS                               at most 80 ps          51.9 ps on the routed tree
Clock slew at TT                           at most 60 ps          36.6 ps (sign-off)
1.0.1 pins, outline, tree and placement    unchanged but for      0 changes, 81 removed cells and 55 new
                                           the listed cells       clock sinks listed (sign-off)
Cells added                                at most 1,700          1,593 (1,542 by the patch, 51 by repair)
Cells of 1.0.1 removed                     at most 81             81
Cells of 1.0.1 resized, threshold only     at most 50             39
Cells of 1.0.1 moved                       0                      0
Nets routed                                at most 3,480          2,892
Die area                                   35,522 to 35,524 µm²   35,522.9 µm², the 1.0.1 outline
Static IR drop per rail                    at most 2.5%           1.17% on VDD, 1.28% on VSS (sign-off)
SLVT share of cells                        at most 28%            1.4%
Cells outside the approved list, routed    0                      0
Scan shift through all 8 chains            pass                   pass at 1,491, 1,495 (six chains) and
                                                                  71 flops
Four-state reset                           no control output      pass on the patched RTL and the ECO
                                           unknown                netlist
Floorplan check                            pass                   pass on the routed ECO database
Netlist against the patched RTL            proved                 6 of 6 items against its synthesized
                                                                  netlist, 17 of 33,854 compare points
                                                                  against the RTL by random cycles
                                                                  (sign-off)
DRC                                        clean                  clean on 74 of 368 windows (sign-off,
                                                                  the rules that stock blocks break left
                                                                  out)
V1 landings, even-width M6 and M7 wires    none                   none on the whole die (census)
LVS                                        clean                  clean (sign-off, metal traced to pins)
Elements in and out per cycle              at least 8.0           8.0 and 8.0
Resident latency                           at most 12 cycles      9 cycles
Mutants caught                             26 of 30 and 14 of 20  30 of 30 and 20 of 20
Mutants of the changed modules caught      26 of 30 and 14 of 20  30 of 30 and 20 of 20, one of each
                                                                  proved equivalent (make eco1-mutants at
                                                                  198d61a)
Line and branch coverage                   at least 90%           99.6% and 98.7%
=========================================  =====================  ==========================================

4.3 Open Items
--------------

The 1.1 testbench binds the release count of the APB reset synchronizer
exactly only with the clk domain held in reset. The DRC windows that no draw
reaches are open for 1.1 as for 1.0.1 (section 3.3), and the figures that
involve a macro are estimates for the same reason.

4.4 Build Targets
-----------------

``make eco1-sources`` applies the patches in ``eco/eco1`` to a copy of the
sources in ``build/eco1/src``. ``make eco1`` runs the ECO on the routed
database of ``make eco``. Its steps are listed below.

- ``eco1-synth`` synthesizes the patched RTL.
- ``eco1-cones`` finds the changed cones.
- ``eco1-patch``, ``eco1-route``, ``eco1-extract`` and ``eco1`` patch, route,
  extract and repair the flow variant ``eco1``.

``make eco1-report`` reports the slack of both databases and the paths to
the patched endpoints. ``make eco1-picture`` draws the new cells over the
1.0 layout, and ``make eco1-frozen`` writes the except list of
``signoff/pwb_eco1.toml`` from the stage's reports.

5 Release 1.2, the 900 MHz Grade
================================

5.1 Grade
---------

Release 1.2 has the function of 1.1 with clk at 1.111 ns (DDR5-7200 divided
by 8). It is closed from synthesis on the outline, pins, macro placement and
power grid of 1.0.1, so that a top can put either grade in the same slot
(doc/specification.rst, section 12, and doc/integration.rst, section 13).
Its flow settings include those of 1.0.1 (``flow/g900/config.mk``), its SDCs
bound the crossings at 1,111 ps, and ``signoff/pwb900.toml`` judges it
against the locked limits of the grade. The plan was reviewed twice before
any run was judged (doc/design_review.rst, section 4). Repair may use SLVT
cells on failing paths from the floorplan on, but no SLVT buffer from global
routing on, and the grade ends at 1.7% SLVT.

5.2 Repair of the Routed Database
---------------------------------

Setup and slew were missed after three repairs of the routed database, with
-7.9 ps and 349 ps in run signoff_fa94d60. A fourth approach met both. It is
a second repair round, ``make g900-fix``, with threshold-voltage swaps only
and a split of the one scan-enable net over the slew limit, judged on the
extracted parasitics (runs/g900fix_034ac7a.rst).

5.3 Sign-off
------------

Run signoff_cb599b8 built the three levels from committed files into an
empty build folder and judged them side by side (runs/signoff_cb599b8.rst).
It gave SIGNOFF PASS on ``pwb``, ``pwb_eco1`` and ``pwb900``, and every own
check and self-test of the three levels passed. The rebuilt 1.0.1 and 1.1
result files have the contents of run signoff_198d61a, with dates and build
folders set aside, and in this run their .odb files were the same bytes too
(``make rebuild-check``). Their hand-off views, rebuilt in the same clone,
are those of run views_198d61a, with the SPEF and GDS dates aside.

The grade's bench is that of 1.1 with ``eco/g900/bench.patch``, which takes
the first L2 delay of the flush-start sweep in run test=flush from the clk
period. The bench of 1.1 aims that sweep at 1.176 ns only, and in run
signoff_c934640 it failed at 1.111 ns with "merged in 0 of 10 steps"
(runs/bench_g900_periods.rst).

The routed layout of the grade is drawn below. Its DEF is that of run
signoff_c934640, whose picture this is.

.. figure:: ../runs/g900_layout.png
   :width: 232px

   Routed layout of the 900 MHz grade, run signoff_c934640
   (``make g900-picture``): merge table red, sorter orange, walker green,
   park queues blue, intake purple, release brown, counters pink, APB olive
   and macros dark grey.

The following table compares each target of the grade with the figures of
run signoff_cb599b8. The DRC row also names run g900fix_034ac7a, which made
two of the four further draws on the same layout.

=========================================  =====================  ==========================================
Target                                     Limit                  Measured
=========================================  =====================  ==========================================
clk period, func                           1.111 ns               1.111 ns
clk setup slack, SS, func                  at least 0 ps          +21.4 ps (sign-off)
Setup slack, SS, shift                     at least 0 ps          +464.8 ps (sign-off)
Hold slack, SS and FF, both modes          at least 0 ps          +9.8 ps at FF (sign-off)
clk insertion delay, SS                    at most 350 ps         304.5 ps on the routed tree
clk skew, SS                               at most 80 ps          63.6 ps on the routed tree
Clock slew at TT                           at most 60 ps          30.0 ps (sign-off)
Signal slew                                at most 320 ps         within the limit on every pin (sign-off)
Die area, pins and outline of 1.0.1        35,522 to 35,524 µm²   35,522.9 µm², the 1.0.1 outline and
                                                                  floorplan
IR drop per rail, macros 2.65 and 3.18 mW  at most 2.5%           1.24% on VDD, 1.38% on VSS (sign-off)
SLVT share of cells                        at most 28%            1.7%
Cells outside the approved list, routed    0                      0
Scan shift through all 8 chains            pass                   pass
Four-state reset                           no control output      pass on the grade's RTL and netlist
                                           unknown
Netlist against the RTL                    proved                 7 of 7 items (sign-off)
DRC                                        clean                  clean on 74 of 368 windows (sign-off),
                                                                  201 with four further draws
                                                                  (signoff_c934640, g900fix_034ac7a)
V1 landings, even-width M6 and M7 wires    none                   none on the whole die (census)
LVS                                        clean                  clean (sign-off, metal traced to pins)
Elements in and out per cycle              at least 8.0           8.0 and 8.0
Resident latency                           at most 12 cycles      9 cycles
Testbench at 1.111 ns                      every run passes       16 of 16 items, 12 of 12 runs
Gate-level runs                            every run passes       24 of 24 items
Mutants caught                             26 of 30 and 14 of 20  30 of 30 and 20 of 20
Line and branch coverage                   at least 90%           99.6% and 98.7%
=========================================  =====================  ==========================================

5.4 Open Items
--------------

The DRC windows that no draw reaches and the typical-only macro views hold
for the grade as for 1.0.1 (section 3.3).

5.5 Build Targets
-----------------

``make g900-sources`` applies the patches of ``eco/eco1``, and then any of
``eco/g900``, to a copy of the sources in ``build/g900/src``, which no 1.1
target writes. The stages ``make g900-synth``, ``g900-floorplan``,
``g900-place``, ``g900-cts``, ``g900-grt``, ``g900-route``, ``g900-final``
and ``g900-eco`` are those of 1.0.1 in the flow variants ``g900`` and
``g900eco``. They use ``flow/g900/config.mk``, which includes
``flow/config.mk``, and the SDCs ``constraints/pwb900_func.sdc`` and
``pwb900_shift.sdc``.

``make g900-fix`` repairs the result once more in the variant ``g900fix``,
which is signed off. It swaps threshold voltages for setup and splits each
net over the slew limit, on the extracted parasitics
(``flow/g900/eco_fix.tcl``). ``make g900-timing`` reports placement timing
with the clock gates clocked as early as the tree clocks them, and ``make
g900-slvt`` reports the SLVT share after each step that repairs.

6 Release 1.3, the Compact Derivative
=====================================

6.1 Derivative
--------------

Release 1.3 has the function of 1.1 at 850 MHz in a die of 138.348 µm by
205.200 µm, 28,389.0 µm² against the ceiling of 28,418 µm², which is 80%
of the 1.0.1 die (doc/specification.rst, section 13). It is closed from
synthesis with the scripts of 1.0.1, which its flow settings
(``flow/compact/config.mk``) reuse with the outline and a placement density
of 0.68. The power grid is that of 1.0.1, whose drop stayed within the
derivative's share on the smaller outline. The pins keep the sides, layers and order of
1.0.1, each on a track of its own layer, and the macros keep their
orientation rules. Its limits are those of 1.0.1 with the die ceiling and
a static drop of at most 1.38% per rail, the released slot's share of
the 2.5% (``signoff/pwb_compact.limits.toml``). The plan was reviewed once
before any run was judged (doc/design_review.rst, section 5).

6.2 Repair and Sign-off
-----------------------

The placement read -36.1 ps with the clock gates clocked 27 ps early, and
global routing found no overflow. After detailed routing and the eco stage
of 1.0.1, sign-off read -9.0 ps at an intake clock-gate enable. The
900 MHz grade's second round of threshold-voltage swaps on the extracted
parasitics (``make compact-fix``, 42 cells from RVT to LVT) closed it, and
``make signoff-1.3`` gave SIGNOFF PASS with +20.2 ps of setup, +10.0 ps of
hold at FF and 1.15% and 1.28% of static drop, with every own check and
self-test passing (runs/compact_84cc4ca.rst). The release run then gave
SIGNOFF PASS as well. The derivative was built and judged in the build
folder of run signoff_cb599b8. Run signoff_6a3feec then built and judged
all four levels from an empty build folder in one ``make signoff``, and the
derivative's databases came out the same bytes, with SIGNOFF PASS, its
record of 19 figures and the release run passing again
(runs/signoff_6a3feec.rst).

7 Sign-off of the Four Levels
=============================

``make signoff`` builds the chain of 1.0.1 and 1.1, the grade's chain and
the derivative's chain side by side, each followed by its judges, and
starts every flow stage and judge through a memory ledger
(``scripts/slot.py``, specification 13.7), so that no more than two routing
stages, or one beside a judge, or three judges run at once. With
``SIGNOFF_VIEWS=yes`` each level's views follow its judge, and the
derivative's release run (``make release-1.3``) runs beside its views. Each
level runs ``signoff run`` on its configuration, listed below, beside every
own check and its self-test.

============  ============================  ==============
Release       Configuration                 Flow variant
============  ============================  ==============
1.0.1         ``signoff/pwb.toml``          ``eco``
1.1           ``signoff/pwb_eco1.toml``     ``eco1``
1.2           ``signoff/pwb900.toml``       ``g900fix``
1.3           ``signoff/pwb_compact.toml``  ``compactfix``
============  ============================  ==============

The own checks are the floorplan, the four-state reset simulation, scan
shift, clock insertion and skew, the SLVT share, approved cells, V1 landings
and wire widths, and for 1.1 the except list of its frozen layout. All of
them run whatever fails, and their outcome is listed in
``build/checks/eco/summary.txt``, ``build/checks/eco1/summary.txt``,
``build/checks/g900fix/summary.txt`` and
``build/checks/compactfix/summary.txt``.

Beside them ``make rebuild-check`` holds the rebuilt result files of 1.0.1,
1.1 and 1.2 (DEF, netlists, SPEF, GDS) to those of run signoff_cb599b8 in
``runs/release_files.txt``, with dates and build folders set aside, after
its self-test. It lists the .odb files apart, because their bytes may differ
(``scripts/compare_builds.py``).

``SIGNOFF_FLAGS`` adds to the command line of every level (``--record``).
``SIGNOFF_ECO1_FLAGS``, ``SIGNOFF_G900_FLAGS`` and ``SIGNOFF_COMPACT_FLAGS``,
when given, take its place for 1.1, 1.2 and 1.3. The command refuses ``--record`` and ``--release`` together,
because a release run compares its figures with the record. A release is
therefore judged by ``make signoff-1.1 SIGNOFF_ECO1_FLAGS=--release`` after a
recorded run. ``make signoff-run VARIANT=NAME`` judges the results of another
flow variant without building.

``make views`` writes the hand-off views (GDS, LEF, late and early Liberty at
both corners, netlist, SPEF and plain SDC of each mode and corner) of 1.0
into
``build/views``, of 1.1 into ``build/views-eco1``, of the 900 MHz grade
into ``build/views-g900`` and of the compact derivative into
``build/views-compact``, and checks each of them with a self-test that must
fail (doc/integration.rst, sections 8, 12, 13 and 14). The grade's LEF is
also held to the 1.0.1 database, and the derivative's to the pin sides,
layers and order of the 1.0.1 database.

8 Shift-Mode Constraints
========================

The shift SDCs of every release (``constraints/pwb_shift.sdc`` for 1.0.1,
1.1 and 1.3, ``constraints/pwb900_shift.sdc`` for 1.2) hold only
``scan_mode`` at 1 and leave ``scan_enable`` free. They held both at 1
before, and function mode holds both at 0, so no mode timed the
``scan_enable`` net to the SE pins of the scan flops and clock gates
(11,204 pins on 1.0.1). ``scan_enable`` is launched from a virtual clock of
the tester, ``scan_clock``, with the mean clock arrival of clk as its
latency (specification section 4.7). No layout changed. The hand-off SDC
is now written once for each mode and corner on every level, because that
latency differs by corner (doc/integration.rst, section 8.5).

The worst slacks of the ``scan_enable`` net in shift mode are given below
(runs/signoff_51fdf29.rst and runs/eco1_f8959c0.rst). No level needed a
repair.

=======  ================  =========  ============  ===========
Release  Run               SE pins    Setup, SS     Hold, FF
=======  ================  =========  ============  ===========
1.0.1    signoff_51fdf29   11,204     +4,831.0 ps   +28.6 ps
1.1      eco1_f8959c0      11,259     +4,834.7 ps   +28.8 ps
1.2      signoff_51fdf29   11,250     +4,793.1 ps   +35.8 ps
1.3      signoff_51fdf29   11,185     +4,833.3 ps   +27.8 ps
=======  ================  =========  ============  ===========
