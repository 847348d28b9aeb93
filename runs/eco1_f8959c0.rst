=====================================================================
Release 1.1 with scan_enable timed (run eco1_f8959c0)
=====================================================================

Run signoff_51fdf29 judged 1.0.1, 1.2 and 1.3 with the shift SDCs that
leave ``scan_enable`` free (runs/signoff_51fdf29.rst), but not 1.1, whose
chain was still routing when that run was stopped. This run built and
judged 1.1 (``pwb_eco1``) with the same constraints, in the same clone and
build folder, and then wrote and checked the views of 1.1 and of the
grade. The clone was moved from b238ea4 to f8959c0 with ``git status``
clean (the recorded ``runs/signoff.csv`` of the earlier judges was set back
first; f8959c0 holds the same figures). Between the two commits only
documents and run records changed, so no stage of 1.0.1 or the grade ran
again. The commands, with the times they ran (views-g900 beside the eco1
chain, rebuild-check beside the judge)::

    make eco1 && make signoff-1.1 SIGNOFF_FLAGS=--record     # 01:09 to 03:08
    make views-g900                                           # 01:10 to 01:56, through the ledger
    make rebuild-check                                        # 02:23, after the eco1 stage
    make views-eco1                                           # 03:08 to 04:03

Every stage of 1.0.1 up to ``eco``, and ``eco1-synth`` and ``eco1-patch``,
printed "inputs unchanged since the last run". The 1.1 stages that the
earlier run had not finished ran through the memory ledger: ``eco1-route`` 01:09 to 01:34, ``eco1-extract`` to 01:35 and
``eco1`` (timing repair, final route, fill, report and GDS) to 02:06. The
judge then ran with the own checks beside it, 02:06 to 03:08.

Results
=======

::

    SIGNOFF PASS pwb_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in a recording run, and ``frozen`` passed
(6 of 6), with the except list that ``eco1-frozen-check`` holds to the
stage's reports (91 names). Every own check and self-test passed
(``build/checks/eco1/summary.txt``: floorplan-check, check-xprop,
check-scan, check-clock-tree, check-slvt, check-approved,
check-via-landings, floorplan-check-selftest, checks-selftest,
eco1-frozen-check and eco1-frozen-selftest). The record moved only in
``timed_endpoints``, from 46,184 (run signoff_cb599b8) to 57,443, by the
11,259 SE pins that shift mode now times. Every other recorded figure is
that of run signoff_cb599b8, among them setup +14.8 ps at SS and hold
+10.0 ps at FF in function mode, and shift-mode setup +451.0 ps at SS.

The ``scan_enable`` net in shift mode, from ``timing/shift/SS/sta.tsv``
and ``FF``:

=============  ========  ================  ===============
Level          SE pins   Worst setup, SS   Worst hold, FF
=============  ========  ================  ===============
pwb_eco1       11,259    +4,834.7 ps       +28.8 ps
=============  ========  ================  ===============

The 11,259 SE pins are those of the 10,532 scan flops and the 727 clock
gates. The worst setup endpoint is the clock gate
``u_release/g_lookup[0].u_gate/u_cell_clone1`` and the worst hold endpoint
the flop ``u_counters/increment[1][1]``. The register of the earlier
record, ``u_intake/beat_asid[0]``, which a clock gate clocks directly,
has these lines at SS, slack in ns, endpoint and launching pin::

    slack  max  setup  0  5.002049  u_intake/beat_asid[0]$_DFF_P_/SE  scan_enable
    slack  max  setup  0  9.847200  u_intake/beat_asid[0]$_DFF_P_/SI  u_intake/beat_asid[7]$_DFF_P_/QN
    slack  min  hold   0  0.061031  u_intake/beat_asid[0]$_DFF_P_/SI  u_intake/beat_asid[7]$_DFF_P_/QN
    slack  min  hold   0  0.279174  u_intake/beat_asid[0]$_DFF_P_/SE  scan_enable

The DRC check again judged 74 of the die's 368 windows ("the deck ran on
74 of the die's 368 windows; --seed draws others"), with signoff 1.6d, so
the tool row ``drc_windows`` stands for 1.1 as for the other levels.

Rebuild
=======

``make rebuild-check`` compared the result files of 1.0.1, 1.1 and the
grade with those of run signoff_cb599b8 (``runs/release_files.txt``), after
its self-test (10 cases)::

    files: 9 same, 9 stamps, 0 different, 0 missing
    PASS: every DEF, netlist, SPEF and GDS has the recorded contents

Each level's DEF, netlist and ``.odb`` are the same bytes, and SPEF, GDS
and the synthesis netlists differ only in their stamps. The 1.1 layout is
therefore the one that run signoff_cb599b8 signed off.

Views
=====

The grade's views, which run signoff_51fdf29 had stopped, were written
and checked: 17 check files, all passing. Its plain shift SDC of each
corner times as the block's own constraints (setup 464.75 ps at SS and
769.67 ps at FF, hold 28.32 ps and 9.83 ps), and the function SDCs give
setup 21.44 ps and 235.49 ps, each equal to the block's own.

The views of 1.1 were then written from its database and sign-off report
(03:08 to 04:03) and checked: 16 check files, all passing, with one plain
SDC of each mode and corner. Each times as the block's own constraints at
its corner:

=====================  ============  ==========
Plain SDC              Setup worst   Hold worst
=====================  ============  ==========
func, SS               14.79 ps      27.12 ps
func, FF               285.38 ps     10.03 ps
shift, SS              450.97 ps     27.12 ps
shift, FF              788.35 ps     10.03 ps
=====================  ============  ==========

The hold figure at FF passes a macro and is an estimate, from its
typical-only view. The GDS and database are those that the judge above
read (``gds.txt``), and the four Liberty files match flat timing within
1.0 ps at 4,054 port figures each.

The views of 1.1 and of the grade were not compared byte by byte with
those of earlier runs, whose files are not on this machine.
