=====================================================================
Shift mode with scan_enable timed (run signoff_51fdf29)
=====================================================================

Shift mode held both ``scan_enable`` and ``scan_mode`` at 1 by case
analysis, and function mode holds both at 0, so no mode timed the
``scan_enable`` net: the SE pins of every scan flop and of every clock
gate, which switch between shift and capture in every pattern. The shift
SDCs (``constraints/pwb_shift.sdc``, also read by the derivative, and
``constraints/pwb900_shift.sdc``) now hold only ``scan_mode`` at 1 and
leave ``scan_enable`` free with the 4.5 ns budget of the scan ports. This
run rebuilt all four levels from committed files into an empty build
folder and judged them with those constraints::

    make signoff SIGNOFF_VIEWS=yes SIGNOFF_FLAGS=--record

No flow stage reads a shift SDC, so the layouts are those of the earlier
runs, and no level needed a repair for the new checks (see Results).

Three forms of the constraint
=============================

The run began at 18:52 from commit 10d852b, whose shift SDCs gave
``scan_enable`` its budget against clk alone. Before any judge ran, the
shift SDC was read on the 1.0.1 database after routing (``base/6_final``,
the flow's SPEF, OpenROAD at SS), and its worst setup path was::

    Startpoint: scan_enable (input port clocked by clk)
    Endpoint: u_apb/apb_prdata[27]$_SDFFCE_PP0P_
              (rising edge-triggered flip-flop clocked by apb_clk)
    Path Group: path delay
    4500.0 4767.0 v input external delay
      35.7 5079.2 v u_apb/apb_prdata[27]$_SDFFCE_PP0P_/SE (SDFHx1_ASAP7_75t_L)
    1176.0 1176.0   max_delay
          -3967.8   slack (VIOLATED)

``scan_enable`` also reaches the 58 flops of chain 7 on apb_clk, so a
launch against clk is a crossing there, and the crossing bound of one clk
period is smaller than the port budget. Commit 276fcea gave the port its
budget against both clocks, each launch checked only at its own clock's
registers by two false paths from one clock through ``scan_enable`` to the
other. OpenSTA then timed it as intended, but an early sign-off run on this
run's placed database (``base/3_3_place_gp``) failed::

    FAIL  constrained  18 of 19 items passed
            fail crossings/shift: clk to apb_clk: no bound on the paths to u_apb/apb_prdata[0]$_DFFE_PP_/SE, ... and 56 more;
            apb_clk to clk: no bound on the paths to u_counters/cfg_cache_enable$_SDFFE_PP1P_/SE, ... and 10485 more
    FAIL  exceptions   2 of 3 items passed
            fail paths: 2 of 20 exceptions match no path in any mode

Commit 51fdf29 launches ``scan_enable`` from a virtual clock of the tester,
``scan_clock`` at 10 ns, whose latency is the mean clock arrival of clk, so
each register checks it against its own clock and none of its paths is a
crossing. The same early run passed ``sdc`` (23 of 23), ``constrained``
(19 of 19) and ``exceptions`` (3 of 3) with it.

The clone was moved to 276fcea at 21:23 and to 51fdf29 at 21:42, with
``git status`` clean. Between 10d852b and 51fdf29 only the two shift SDCs
and ``doc/interface.rst`` changed, which no flow stage reads, so no stage
ran again. The judge of ``pwb`` had started at 21:37 and read the SDC of
276fcea, so it was stopped at 21:42 (ledger status -15) and started again
through the ledger, followed by the views of 1.0.1, outside the make
command. Every other judge, view and release run read 51fdf29. The clone
had no lock folder beside it until 22:33, so the judge of ``pwb`` gives
``lock`` as not applicable, and ``signoff run signoff/pwb.toml --only lock``
passed (3 of 3) on the same clone afterwards.

Before and after
================

The run before is ``signoff run signoff/pwb.toml --only timing -D
variant=eco`` in a clone of 12a8d48, the commit before the change, on this
run's 1.0.1 database (SIGNOFF PARTIAL, 8 of 8 passed, with timed_endpoints
45,964). The run after is the judge of ``pwb`` in this run. The lines
below are from sign-off's own endpoint tables
(``timing/shift/SS/sta.tsv`` and ``FF``): slack in ns, endpoint and
launching pin. ``u_intake/beat_asid[0]`` is clocked directly by the clock
gate ``u_intake/g_gate[8].u_gate/u_cell_clone4``.

Before, at SS::

    slack  max  setup  0  9.847197  u_intake/beat_asid[0]$_DFF_P_/SI  u_intake/beat_asid[7]$_DFF_P_/QN
    slack  min  hold   0  0.061031  u_intake/beat_asid[0]$_DFF_P_/SI  u_intake/beat_asid[7]$_DFF_P_/QN

After, at SS::

    slack  max  setup  0  5.002297  u_intake/beat_asid[0]$_DFF_P_/SE  scan_enable
    slack  max  setup  0  9.847197  u_intake/beat_asid[0]$_DFF_P_/SI  u_intake/beat_asid[7]$_DFF_P_/QN
    slack  min  hold   0  0.061031  u_intake/beat_asid[0]$_DFF_P_/SI  u_intake/beat_asid[7]$_DFF_P_/QN
    slack  min  hold   0  0.279086  u_intake/beat_asid[0]$_DFF_P_/SE  scan_enable

The table counts the endpoint lines of shift mode at SS; FF has the same
counts.

=======================================  ==========  ==========
Shift mode, SS                           Before      After
=======================================  ==========  ==========
Setup endpoints                          23,632      34,836
Scan-input (SI) endpoints                10,477      10,477
SE endpoints from ``scan_enable``        0           11,204
Worst setup, ``scan_enable``             none        +4,831 ps
Worst hold at FF, ``scan_enable``        none        +28.6 ps
Worst setup, mode                        +452.9 ps   +452.9 ps
Worst hold at FF, mode                   +7.9 ps     +7.9 ps
timed_endpoints (figure)                 45,964      57,168
=======================================  ==========  ==========

The 11,204 new endpoints are the SE pins of the 10,477 scan flops and
of the 727 clock gates. The worst ``scan_enable`` setup endpoint is the
clock gate ``u_merge_table/u_a_clock_gate/u_cell_clone58`` and the worst
hold endpoint at FF the flop ``u_counters/increment[1][1]``.

In sign-off's own session, the scan inputs of the registers behind clock
gates were already timed before the change: the 10,477 SI endpoints and
the 10,499 clock sinks are the same before and after. A plain OpenROAD
session on the same database with the old SDC (OpenSTA's
``check_setup -unconstrained_endpoints`` after ``read_sdc`` and
``set_propagated_clock``) reported 10,911 unconstrained endpoints,
``u_intake/beat_asid[0]/SI`` among them, so the gated registers lose
their shift checks in such a session but did not in sign-off's. What no
mode of sign-off timed was the ``scan_enable`` net.

Results
=======

Each level's verdict, with ``--record``, is given below. ``record`` is
not applicable in a recording run, and ``lock`` for the reason above.

::

    SIGNOFF PASS pwb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pwb_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pwb900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pwb_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (release run)

Every own check and self-test passed on each judged level
(``build/checks/eco/summary.txt``, ``compactfix`` and ``g900fix``). The record
moved only in ``timed_endpoints``, by the SE pins that shift mode now
times: 45,964 to 57,168 on ``pwb`` and 46,036 to 57,221 on
``pwb_compact`` and 46,166 to 57,416 on ``pwb900``. The derivative's
release run, after its recorded judge, passed the record check. Every other figure is that of runs
signoff_cb599b8 and compact_84cc4ca, among them setup and hold in both
modes.

The ``scan_enable`` net in shift mode, from each level's
``timing/shift/*/sta.tsv``, is given below.

=============  ========  ================  ===============
Level          SE pins   Worst setup, SS   Worst hold, FF
=============  ========  ================  ===============
pwb            11,204    +4,831.0 ps       +28.6 ps
pwb_compact    11,185    +4,833.3 ps       +27.8 ps
pwb900         11,250    +4,793.1 ps       +35.8 ps
=============  ========  ================  ===============

The worst setup endpoints are clock-gate SE pins and the worst hold
endpoints scan flops. The flow's hold repair already timed these pins, because its constraints leave
both scan ports free. No level needed a repair, so no eco stage changed and
each layout is the one built before.

The views of 1.0.1 were written and checked after its judge, 16 check
files, all passing. The plain shift SDC of each corner times as the
block's own constraints::

    PASS: shift slow: build/views/pwb_shift_slow.sdc reads alone without a message and times as the block's own constraints
          within 1.0 ps: setup worst 452.86 ps ...; hold worst 30.35 ps ...; check_setup: clean
    PASS: shift fast: build/views/pwb_shift_fast.sdc ... setup worst 789.16 ps ...; hold worst 7.93 ps ...; check_setup: clean

The first attempt at the views of 1.0.1 wrote one plain SDC for both
corners and stopped::

    plain_sdc: error: the constraints resolve differently at FF and SS, line 78:
    'set_clock_latency 174.6241196926891 [get_clocks {scan_clock}]'

The latency of ``scan_clock`` is the mean arrival of clk at each corner, so
commit b238ea4 writes one plain SDC for each mode and corner on every level,
as the grade and the derivative already did.
The derivative's views were written and checked after its judge, 18
check files, all passing (shift: setup 492.30 ps at SS and 839.92 ps at
FF, hold 31.71 ps and 10.01 ps, each equal to the block's own). The
grade's views had just started when the run was stopped (below).

The result files of 1.0.1 and the grade were compared with those of run
signoff_cb599b8 by ``scripts/compare_builds.py`` outside the make command::

    SAME      eco/6_final.def
    SAME      eco/6_final.v
    STAMPS    eco/6_final.spef
    STAMPS    eco/6_final.gds
    SAME      eco/6_final.odb
    SAME      g900fix/6_final.def
    SAME      g900fix/6_final.v
    STAMPS    g900fix/6_final.spef
    STAMPS    g900fix/6_final.gds
    SAME      g900fix/6_final.odb
    files: 6 same, 7 stamps, 0 different, 5 missing

The five missing files are those of 1.1 (below).

Not done
========

The first and third items below were done afterwards in run eco1_f8959c0
(runs/eco1_f8959c0.rst), in the same build folder.

- 1.1 (``pwb_eco1``) was not judged with the new constraints. The first
  routing stage of its chain waited in the ledger from 21:45 to 00:31 and
  was still routing when the run was stopped at about 00:45, when this
  work was committed. Each time room was freed,
  a step of another lane took it first (the grade's eco stage and second
  round, the derivative's second round, judges, the derivative's release
  run and views), because the ledger starts waiting steps in no order. The
  1.1 database, its judge and its views were therefore not built, and
  ``make rebuild-check``, the last step of ``make signoff``, did not run.
  1.1 reads the same shift SDC as 1.0.1.
- The derivative's result files were not compared with those of run
  compact_84cc4ca, whose build is not on this machine.
- The grade's views were started at 00:35 and stopped with the run, so
  its plain SDC files under the new constraints are not checked.
