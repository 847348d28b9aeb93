=====================================================================
Views of the 900 MHz grade (run views_g900_cb599b8)
=====================================================================

``make views-g900`` built the grade's hand-off views in the clone of run
signoff_cb599b8, from its ``g900fix`` database and sign-off report, once
the three levels' sign-off had ended. It wrote the GDS, LEF, netlist, SPEF
at SS and FF, late and early Liberty at SS and FF, and one plain SDC for
each mode and corner (``pwb_func_slow.sdc``, ``pwb_func_fast.sdc``,
``pwb_shift_slow.sdc``, ``pwb_shift_fast.sdc``). All 17 checks passed,
self-tests included.

The plain SDCs against the grade's own constraints::

    PASS: func slow: ... setup worst 21.44 ps ... (own 21.44 ps, 0.00 ps, 0); hold worst 28.32 ps ... (own 28.32 ps, 0.00 ps, 0); check_setup: clean
    PASS: func fast: ... setup worst 235.49 ps ... (own 235.49 ps, 0.00 ps, 0); hold worst 9.83 ps ... (own 9.83 ps, 0.00 ps, 0); check_setup: clean
    PASS: shift slow: ... setup worst 464.75 ps ... (own 464.75 ps, 0.00 ps, 0); hold worst 30.82 ps ... (own 30.82 ps, 0.00 ps, 0)
    PASS: shift fast: ... setup worst 769.67 ps ... (own 769.67 ps, 0.00 ps, 0); hold worst 9.83 ps ... (own 9.83 ps, 0.00 ps, 0)
    PASS: check_views_sdc self-test: the block's own SDC is refused (constraints/pwb900_func.sdc:49 sources a file)
    PASS: check_views_sdc self-test: set_propagated_clock removed, caught (setup worst slack 50.71 ps, own 21.44 ps)

The func SDC at FF, which failed by 1.19 ps as one file for both corners in
run signoff_c934640, now names the FF corner's reference registers and
times as the own constraints. Both shift checks warn of 10,911
unconstrained endpoints, as the grade's own shift constraints do.

The other checks:

- the LEF against the grade's database and against the 1.0.1 database
  (1,378 pins, outline 154.602 by 229.77 µm, M1 to M7 obstructed, M8 and M9
  straps covered), and its self-test;
- the four Liberty files against flat timing (4,054 port figures within
  1.0 ps at each corner, late and early), and five self-tests;
- the approved cells of the netlist and the GDS against the file that
  sign-off judged (report of run signoff_cb599b8, verdict PASS), each with
  its self-test.
