=======================================================================
Plain SDC of the 900 MHz grade by corner (views of run signoff_c934640)
=======================================================================

The plain SDC files of the grade were rebuilt from the ``g900fix``
database of run signoff_c934640 with ``make views-g900``, which now writes
one file for each mode and corner (``VIEWS_SDC_PER_CORNER=1``). The
netlist, SPEF, Liberty models and the timer's reading of the grade's own
constraints (``constraints_*.tsv``) were those of that run, copied and
dated in build order, so make wrote only the four SDC files and ran their
five checks. Every session ran at 4 threads.

Cause
=====

In run signoff_c934640 the single func SDC of both corners failed its check
at FF::

    FAIL: func fast: setup worst slack 236.68 ps, own 235.49 ps

The port budget helper names the register nearest the mean clock arrival
at each corner, a different register at SS and FF. The generator chose the
one register closest to both picks, and the best of the grade lay 1.19 ps
from the FF pick. A register for each clock edge cannot help, since the
timer takes one reference register for a port's ``-max`` and ``-min``
delays.

Fix
===

``flow/views/plain_sdc.py`` writes a file of one corner when it is given
one corner's timing, and that file names the helper's own pick at that
corner. ``mk/views.mk`` passes each corner's timing alone under
``VIEWS_SDC_PER_CORNER=1``, and each SDC check reads the file of its mode
and corner. Only ``views-g900`` sets the parameter. The shift mode is
split as well, so that a top reads one file for each mode and corner in
either mode. The check's tolerance stays at 1.0 ps.

The five checks read::

    PASS: func slow: build/views-g900/pwb_func_slow.sdc reads alone without a message and times as the block's own constraints within 1.0 ps: setup worst 21.44 ps, total 0.00 ps, 0 violations (own 21.44 ps, 0.00 ps, 0); hold worst 28.32 ps, total 0.00 ps, 0 violations (own 28.32 ps, 0.00 ps, 0); check_setup: clean
    PASS: func fast: build/views-g900/pwb_func_fast.sdc reads alone without a message and times as the block's own constraints within 1.0 ps: setup worst 235.49 ps, total 0.00 ps, 0 violations (own 235.49 ps, 0.00 ps, 0); hold worst 9.83 ps, total 0.00 ps, 0 violations (own 9.83 ps, 0.00 ps, 0); check_setup: clean
    PASS: shift slow: build/views-g900/pwb_shift_slow.sdc reads alone without a message and times as the block's own constraints within 1.0 ps: setup worst 464.75 ps, total 0.00 ps, 0 violations (own 464.75 ps, 0.00 ps, 0); hold worst 30.82 ps, total 0.00 ps, 0 violations (own 30.82 ps, 0.00 ps, 0); check_setup: Warning: There are 10911 unconstrained endpoints.
    PASS: shift fast: build/views-g900/pwb_shift_fast.sdc reads alone without a message and times as the block's own constraints within 1.0 ps: setup worst 769.67 ps, total 0.00 ps, 0 violations (own 769.67 ps, 0.00 ps, 0); hold worst 9.83 ps, total 0.00 ps, 0 violations (own 9.83 ps, 0.00 ps, 0); check_setup: Warning: There are 10911 unconstrained endpoints.
    PASS: check_views_sdc self-test: the block's own SDC is refused (constraints/pwb900_func.sdc:49 sources a file)
    PASS: check_views_sdc self-test: set_propagated_clock removed, caught (setup worst slack 50.71 ps, own 21.44 ps)

The unconstrained endpoints in shift mode are those of the grade's own
constraints too. The worst setup slack of each check is compared below
with the single file of run signoff_c934640.

==========  ==========  ===================  ===================
Mode        Corner      One file, before     One per corner
==========  ==========  ===================  ===================
func        SS          21.44 ps             21.44 ps
func        FF          236.68 ps (fails)    235.49 ps
shift       SS          464.75 ps            464.75 ps
shift       FF          769.67 ps            769.67 ps
==========  ==========  ===================  ===================

The own constraints read 21.44, 235.49, 464.75 and 769.67 ps. Hold was
equal to the own figures before and after.

Releases 1.0.1 and 1.1
======================

Without the parameter, ``make -n views-one`` with the settings of
``views-1.0`` and of ``views-eco1`` printed the same 145 lines before and
after the change, the same file names and the same ``plain_sdc.py``
commands included. The new generator, given both corners' timing of the
released 1.0.1 and 1.1 views (run signoff_198d61a), wrote ``pwb_func.sdc``
and ``pwb_shift.sdc`` of each release byte for byte as released.

What was not run
================

The GDS, LEF, netlist, Liberty and approved-cell checks were not run again,
and their reports are those of run signoff_c934640. No view of 1.0.1 or
1.1 was rebuilt on its database, and the plain SDC files were read in
OpenROAD only.
