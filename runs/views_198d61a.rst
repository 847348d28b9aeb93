================================================
Hand-off views of run signoff_198d61a
================================================

``make views`` built the eleven hand-off views of both releases in the clean
checkout of run signoff_198d61a, those of 1.0.1 into ``build/views`` from the
eco database and those of 1.1 into ``build/views-eco1`` from the ECO
database. Each set took about 40 minutes at 4 threads, beside the sign-off
runs. The GDS checks ran after the recorded sign-off of each level, and that
of 1.1 again after its release run, with the same verdict.
Every check and self-test of ``doc/integration.rst``, sections 8 and 12,
passed for both, 16 reports each. The verdict lines of 1.1 follow, cut at
230 characters.

::

    PASS: every instance is on the approved list
    PASS: approved-list self-test: one HB1xp67 in build/views-eco1/work/approved/fractional.v caught
    PASS: build/views-eco1/pwb.gds (sha256 3089b2b112a36dc6), build/flow/results/asap7/pwb/eco1/6_final.odb (sha256 589a8d392cdfd3d1) as judged in build/signoff/pwb_eco1/report.json (verdict PASS, drc pass, lvs pass)
    PASS: check_views_signoff self-test: one byte of build/views-eco1/pwb.gds changed, caught (/tmp/tmpkwc8k9o7/pwb.gds (sha256 c9d2603e88172f20) is not the build/flow/results/asap7/pwb/eco1/6_final.gds that sign-off judged (sha256 30
    PASS: build/views-eco1/pwb.lef: 1378 pins as in the database, outline 154.602 by 229.77 um, M1 M2 M3 M4 M5 M6 M7 obstructed over the outline, M8 M9 straps covered
    PASS: check_views_lef self-test: pin apb_clk moved by 0.5 um caught (pin apb_clk shape M7 [76.928, 0.5, 76.96, 0.692] is not in the database)
    PASS: build/views-eco1/pwb_func_fast.lib (FF): 4054 port figures match flat timing within 1.0 ps (setup, hold), 1.0 ps (clock to output at 10 fF) and 0.001 fF (clock pins), 0 of them estimates
    PASS: build/views-eco1/pwb_func_fast_early.lib (FF): 4054 port figures match early flat timing within 1.0 ps (setup, hold), 1.0 ps (early clock to output at 10 fF) and 0.001 fF (clock pins), 0 of them estimates, 8133 other figures
    PASS: check_views_liberty self-test: build/views-eco1/pwb_func_fast.lib at SS fails with 3973 differences (apb_paddr[10] hold fall -37.55 ps in the model, -104.15 ps flat)
    PASS: check_views_liberty self-test: setup arc of apb_penable removed, caught (apb_penable has no setup arc to apb_clk rise for a fall (299.06 ps flat))
    PASS: check_views_liberty self-test: build/views-eco1/pwb_func_slow.lib as the early library fails with 1316 early differences (apb_prdata[0] early clock to output fall 217.10 ps in the model at 10 fF, 187.88 ps flat)
    PASS: check_views_liberty self-test: hold of apb_penable raised by 0.5 ps in the early library, caught (apb_penable apb_clk hold_rising rise_constraint values is -112.848 in the early library, -113.348 in the late model)
    PASS: check_views_liberty self-test: early library named pwb_func_slow fails as a pair (1 found, first pair session: [WARNING STA-1140] /work/pwb-r11/build/views-eco1/work/liberty_slow/renamed.lib line 1, library pwb_func_slow alr
    PASS: build/views-eco1/pwb_func_slow.lib (SS): 4054 port figures match flat timing within 1.0 ps (setup, hold), 1.0 ps (clock to output at 10 fF) and 0.001 fF (clock pins), 0 of them estimates
    PASS: build/views-eco1/pwb_func_slow_early.lib (SS): 4054 port figures match early flat timing within 1.0 ps (setup, hold), 1.0 ps (early clock to output at 10 fF) and 0.001 fF (clock pins), 0 of them estimates, 8133 other figures
    PASS: func fast: build/views-eco1/pwb_func.sdc reads alone without a message and times as the block's own constraints within 1.0 ps: setup worst 285.17 ps, total 0.00 ps, 0 violations (own 285.38 ps, 0.00 ps, 0); hold worst 10.03 
    PASS: func slow: build/views-eco1/pwb_func.sdc reads alone without a message and times as the block's own constraints within 1.0 ps: setup worst 14.79 ps, total 0.00 ps, 0 violations (own 14.79 ps, 0.00 ps, 0); hold worst 27.12 ps
    PASS: check_views_sdc self-test: the block's own SDC is refused (constraints/pwb_func.sdc:49 sources a file)
    PASS: check_views_sdc self-test: set_propagated_clock removed, caught (setup worst slack 35.52 ps, own 14.79 ps; hold worst slack 39.67 ps, own 27.12 ps)
    PASS: shift fast: build/views-eco1/pwb_shift.sdc reads alone without a message and times as the block's own constraints within 1.0 ps: setup worst 788.35 ps, total 0.00 ps, 0 violations (own 788.35 ps, 0.00 ps, 0); hold worst 10.0
    PASS: shift slow: build/views-eco1/pwb_shift.sdc reads alone without a message and times as the block's own constraints within 1.0 ps: setup worst 450.97 ps, total 0.00 ps, 0 violations (own 450.97 ps, 0.00 ps, 0); hold worst 27.1

The 1.0.1 views are those of run views_ef3e899 rebuilt from the same
database file, and their checks gave the same verdict lines but for the
GDS's SHA-256 (9fd2f260 here, 485674d5 there). The stream carries the date
on which it was written, and it was not compared shape by shape with the
earlier file. Sign-off's drc and lvs judged this one. Of the 1.1 views,
``pwb.lef`` equals that of 1.0.1 byte for byte, so the pins and obstructions
are unchanged. The netlist, GDS, SPEF, both Liberty pairs and both plain SDC
files differ. The SDC files differ only in the clock latencies that they
carry, a mean register arrival of 247.8 ps at SS and 175.5 ps at FF on clk
and 73.9 ps and 47.2 ps on apb_clk, against 246.1, 174.6, 71.5 and 45.6 ps
in 1.0.1.

The Liberty checks of 1.1 reported the largest differences against flat
timing below. The early clock to output of ``release_pa[55]`` lies furthest
below the late one, by 370.0 ps at SS and 211.1 ps at FF, and the pair read
with ``-max`` and ``-min`` gave 2,632 arrivals a corner equal to the tables.

=========================  =========================  =========================
Library                    SS                         FF
=========================  =========================  =========================
Late model                 0.294 ps, clock to output  0.201 ps, clock to output
Early library              0.208 ps, early clock to   0.143 ps, early clock to
                           output                     output
=========================  =========================  =========================

``derate_model.py`` set no early arrival to the late one. It set the early
slew to the late one at 1,963 of 9,212 points at SS (by up to 2.242 ps) and
523 at FF (by up to 0.851 ps). No port figure passes a macro. The plain SDC
and the Liberty pair were read in OpenROAD only.
