=================================================================
DRC draws beyond the default sample (run signoff_04a4fa2)
=================================================================

The sign-off DRC deck judges 74 of the die's 368 windows of 10 µm in each
run, and ``--seed`` draws another 74. Every sign-off run of release 1.0 used
the default draw, so 294 windows had never been judged. Seven further draws
ran on the eco database of run signoff_04a4fa2, each as
``signoff run signoff/pwb.toml --only drc --seed N --out DIR`` with its own
folder, four at ``-j 3`` and three at ``-j 2`` side by side. Together with
the default draw they judged 256 distinct windows, and five of the seven
found markers in two rules that stock blocks do not break.

Draws and markers
=================

The following table gives each draw with its time and its markers in the
rules that sign-off judges.

===========  =======  =========  ========  ========  ========
Draw         Cores    Time (s)   M6.W.3    M7.W.3    V1.S.2
===========  =======  =========  ========  ========  ========
default      10       899        0         0         0
seed 1       3        887        2         0         0
seed 2       3        913        2         0         1
seed 3       3        915        0         0         0
seed 4       3        892        0         0         0
seed 53      2        1401       6         0         0
seed 61      2        1406       8         2         1
seed 70      2        1429       6         0         0
===========  =======  =========  ========  ========  ========

The tool's lines for the widest draw::

    FAIL  drc          3 of 6 items passed, 1406 s
            fail rule/M6.W.3: 8 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (94.13, 82.06) in pwb, (94.65, 82.06) in pwb, (94.65, 82.64) in pwb and 5 more; stock blocks have none
            fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (26.70, 75.70) in pwb, (26.70, 75.25) in pwb; stock blocks have none
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (70.69, 156.23) in pwb; stock blocks have none

Fifteen distinct markers were found: twelve M6.W.3 and two M7.W.3 at the
ends of six wire segments, and one V1.S.2. The windows of each draw were
read from the window files of the deck's folder, which give the die cell of
each window, and are kept with the run's logs outside the repository.

Which windows a seed draws
==========================

The draw is not uniform. To find how many draws the whole die needs, 91
further seeds were started only until the deck's windows were cut, and
stopped then (about 40 s each). In the 96 draws, windows in the centre were
drawn in almost every one, while 54 windows, most of them over the park and
page-walk-cache macros at the west and east edges, were never drawn. Covering
the 314 windows that were drawn at all takes 33 draws, chosen greedily, of
which the last 15 add one window each. At 25 minutes a draw on two cores,
that is about 28 core-hours per database, so the sweep was not run to the
end on this database.

V1.S.2 landing
==============

The V1.S.2 marker stands between the router's V1 on the CLK pin of the
clock-gate clone ``u_merge_table/g_entry\[10\].u_clock_gate/u_cell_clone6``
(ICGx6p67DC) and the cell's own CLK V1. The GDS around the marker shows::

    V1  ICGx6p67DC_ASAP7_75t_SL  70.696 156.204 70.714 156.222
    V1  VIA_VIA12                70.668 156.240 70.686 156.258

The router's cut stands 10 nm beside and 18 nm above the cell's, 20.6 nm
corner to corner, where the rule asks 23 nm. The technology LEF gives V1 only
a plain spacing of 18 nm, which the landing meets, so neither pin access nor
detailed routing can see the rule. The earlier marker of run signoff_7a1b1f9
was the same landing on an ICGx8DC clone, and the eco stage had moved that
one cell.

``scripts/via_landing_census.py`` counts such landings over the whole GDS,
since the deck judges only a sample. On this database it found the router
V1 corner to corner with a cell V1 at the distances below::

    router V1: 3218358, cell V1: 167430
    corner distance nm: 20: 1, 25: 1835, 27: 274, 28: 7084, 29: 46
    landings under 23 nm: 1
      at (70.677, 156.249) ICGx6p67DC_ASAP7_75t_SL cell V1 (2.332, 0.144) gaps 10.0 x 18.0 nm, corner 20.6 nm

One instance on the whole die breaks the rule, and 9,239 landings lie
between 25 and 30 nm. The cause is general: cells with V1 of their own (clock
gates, scan flops, full adders and others, 15 masters of this netlist) place
them off the router's via grid, and the router sees 18 nm of cut spacing.

Wide M6 and M7 wires
====================

All fourteen width markers lie at the ends of clock-trunk segments on M6 and
M7. The tree's nets above its mid buffers had a non-default rule of double
width on M6 and M7, or 64 nm, an even multiple of the 32 nm minimum, which
M6.W.3 and M7.W.3 forbid. The layers' width tables allow 32, 160, 288, 416
and 544 nm. The census found 22 such segments on the whole die (20 on M6, 2
on M7).

Fixes tried
===========

Both causes were addressed in the flow in commit 9803d03: an obstruction on
V1, 5 nm larger on every side than each of a master's own V1, added to each
master before global routing (``flow/route_via_keepout.tcl``), so that the
router keeps at least 25 nm corner to corner from the cut; the clock trunk's
rule kept at double spacing with the minimum width; the eco stage's move of
one clone dropped; and the census run as an own check with a self-test. The
router's checker (``drt::check_drc``) on the routed database of this run with
the obstructions added reported 132 cut-spacing violations, each a router V1
within the new keep-out, and none without them, so the router reads them.

The clean ``make signoff`` of commit 8e8ff34 then ran through detailed
routing and stopped in the eco stage's incremental route after 107 min::

    [ERROR DRT-1231] Pin u_sorter/s1_offset\[61\]$_DFF_P_/SI does not have access point
    Error: eco_timing.tcl, 145 DRT-1231

With the keep-outs, at least one scan input of a placed SDFH flop has no
access point left. Commit 9803d03 was reverted so that ``make signoff``
rebuilds the signed-off 1.0 database again. The markers above stay in the
1.0 layout, the 54 windows that no draw reached and the 58 drawn windows
that no run judged are not checked, and release 1.0.1 is not built.

Draws on release 1.0.1 (run signoff_ef3e899)
=============================================

The fix of both patterns was built into run signoff_ef3e899
(``runs/signoff_ef3e899.rst``). On its eco database the four draws that had
found markers on release 1.0 ran again, each as
``signoff run signoff/pwb.toml --only drc --seed N -j 2 --out DIR``, side by
side. A draw depends on the database's wires, so these draws share 71 to 74
windows with the draws of the same seeds on release 1.0.

===========  =======  =========  ========================================
Draw         Cores    Time (s)   Outcome
===========  =======  =========  ========================================
default      10       999        pass, 3 of 3 items (the release run)
seed 2       2        1622       pass, 3 of 3 items
seed 53      2        1538       pass, 3 of 3 items
seed 61      2        1523       pass, 3 of 3 items
seed 70      2        1556       pass, 3 of 3 items
===========  =======  =========  ========================================

Together the five draws judged 220 distinct windows. Every window in which
release 1.0 had a marker was among them: the window of the V1.S.2 landing
at (70.69, 156.23) was judged by seeds 2 and 61, the window of the M6.W.3
markers at (94.13, 82.06) by seeds 53, 61 and 70, and that of the M7.W.3
markers at (26.70, 75.70) by seed 61. None of them holds a marker now. The
census over the whole GDS found no landing under 23 nm and no even-width M6
or M7 segment.

``scripts/drc_window_map.py`` reads the window files of each run folder and
maps the windows that each draw judged (the die's 16 columns of 10 µm from
west to east, and 23 rows)::

    default: 74 windows
    seed2: 74 windows
    seed53: 74 windows
    seed61: 74 windows
    seed70: 73 windows
    judged by at least one draw: 220 of 368
    draws per window, north at the top, '.' for none:
      22  ....14.11.......
      21  ....11114.......
      20  11...21.2.......
      19  2211.2131....22.
      18  ..11.22222.2114.
      17  21211.1321..112.
      16  112.233.111...13
      15  11.1.222.13..1.1
      14  21.1.121112..2.1
      13  ...3.1.2314..1..
      12  ...13321.2.1.1..
      11  13111.2131211112
      10  122.1242341..2..
       9  .....322214....1
       8  11.1.4332321...1
       7  1111.12124.11...
       6  .111112223221..1
       5  1.3.2.1331111..2
       4  1111.1.3.2.21...
       3  ..21.31121111...
       2  11.1.31321222...
       1  ..11.21133322...
       0  .....221311.1...

The other 148 windows were not judged on release 1.0.1. The draw's weights
make full coverage by seeds impractical (section above), so the census
stands in for the two patterns over the whole die, and the item stays open
as a row of the project's own in ``signoff/pending``.
