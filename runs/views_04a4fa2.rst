============================================
Hand-off views of run signoff_04a4fa2
============================================

``make views`` built the eleven hand-off views from the signed-off eco
database of run signoff_04a4fa2 in the same clean checkout, after it had
moved to commit c4dc2ea, which adds the early Liberty library of each
corner. It took 38 minutes beside the release run of the sign-off command,
and every check and self-test of ``doc/integration.rst``, section 8,
passed. The checks' verdict lines follow, cut at 230 characters.

::

    approved.txt:PASS: every instance is on the approved list
    approved_selftest.txt:PASS: approved-list self-test: one HB1xp67 in build/views/work/approved/fractional.v caught
    gds.txt:PASS: build/views/pwb.gds (sha256 f2513c5216066c28), build/flow/results/asap7/pwb/eco/6_final.odb (sha256 9aa84844dd607a80) as judged in build/signoff/pwb/report.json (verdict PASS, drc pass, lvs pass)
    gds_selftest.txt:PASS: check_views_signoff self-test: one byte of build/views/pwb.gds changed, caught (/tmp/pwb.gds (sha256 a58732b159a3015e) is not the build/flow/results/asap7/pwb/eco/6_final.gds that sign-off judged (sha256 f2513c5216066c28))
    lef.txt:PASS: build/views/pwb.lef: 1378 pins as in the database, outline 154.602 by 229.77 um, M1 M2 M3 M4 M5 M6 M7 obstructed over the outline, M8 M9 straps covered
    lef_selftest.txt:PASS: check_views_lef self-test: pin apb_clk moved by 0.5 um caught (pin apb_clk shape M7 [76.928, 0.5, 76.96, 0.692] is not in the database)
    liberty_fast.txt:PASS: build/views/pwb_func_fast.lib (FF): 3998 port figures match flat timing within 1.0 ps (setup, hold), 1.0 ps (clock to output at 10 fF) and 0.001 fF (clock pins), 0 of them estimates
    liberty_fast_early.txt:PASS: build/views/pwb_func_fast_early.lib (FF): 3998 port figures match early flat timing within 1.0 ps (setup, hold), 1.0 ps (early clock to output at 10 fF) and 0.001 fF (clock pins), 0 of them estimates, 8077 other figures equa
    liberty_selftest.txt:PASS: check_views_liberty self-test: build/views/pwb_func_fast.lib at SS fails with 3910 differences (apb_paddr[10] hold fall -44.40 ps in the model, -126.58 ps flat)
    liberty_selftest.txt:PASS: check_views_liberty self-test: setup arc of apb_penable removed, caught (apb_penable has no setup arc to apb_clk rise for a fall (291.90 ps flat))
    liberty_selftest.txt:PASS: check_views_liberty self-test: build/views/pwb_func_slow.lib as the early library fails with 1316 early differences (apb_prdata[0] early clock to output fall 214.68 ps in the model at 10 fF, 185.68 ps flat)
    liberty_selftest.txt:PASS: check_views_liberty self-test: hold of apb_penable raised by 0.5 ps in the early library, caught (apb_penable apb_clk hold_rising rise_constraint values is -107.183 in the early library, -107.683 in the late model)
    liberty_selftest.txt:PASS: check_views_liberty self-test: early library named pwb_func_slow fails as a pair (1 found, first pair session: [WARNING STA-1140] build/views/work/liberty_slow/renamed.lib line 1, library pwb_func_slow already exists.)
    liberty_slow.txt:PASS: build/views/pwb_func_slow.lib (SS): 3998 port figures match flat timing within 1.0 ps (setup, hold), 1.0 ps (clock to output at 10 fF) and 0.001 fF (clock pins), 0 of them estimates
    liberty_slow_early.txt:PASS: build/views/pwb_func_slow_early.lib (SS): 3998 port figures match early flat timing within 1.0 ps (setup, hold), 1.0 ps (early clock to output at 10 fF) and 0.001 fF (clock pins), 0 of them estimates, 8077 other figures equa
    sdc_func_fast.txt:PASS: func fast: build/views/pwb_func.sdc reads alone without a message and times as the block's own constraints within 1.0 ps: setup worst 285.64 ps, total 0.00 ps, 0 violations (own 285.60 ps, 0.00 ps, 0); hold worst 5.28 ps, to
    sdc_func_slow.txt:PASS: func slow: build/views/pwb_func.sdc reads alone without a message and times as the block's own constraints within 1.0 ps: setup worst 16.22 ps, total 0.00 ps, 0 violations (own 16.22 ps, 0.00 ps, 0); hold worst 30.16 ps, tot
    sdc_selftest.txt:PASS: check_views_sdc self-test: the block's own SDC is refused (constraints/pwb_func.sdc:49 sources a file)
    sdc_selftest.txt:PASS: check_views_sdc self-test: set_propagated_clock removed, caught (setup worst slack 37.23 ps, own 16.22 ps; hold worst slack 39.69 ps, own 30.16 ps)
    sdc_shift_fast.txt:PASS: shift fast: build/views/pwb_shift.sdc reads alone without a message and times as the block's own constraints within 1.0 ps: setup worst 790.43 ps, total 0.00 ps, 0 violations (own 790.43 ps, 0.00 ps, 0); hold worst 7.05 ps (
    sdc_shift_slow.txt:PASS: shift slow: build/views/pwb_shift.sdc reads alone without a message and times as the block's own constraints within 1.0 ps: setup worst 451.45 ps, total 0.00 ps, 0 violations (own 451.45 ps, 0.00 ps, 0); hold worst 30.16 ps,

The Liberty checks reported the largest differences against flat timing
below. The early clock to output of ``release_pa[54]`` lies furthest below
the late one, by 371.0 ps at SS and 212.8 ps at FF, and the pair read with
``-max`` and ``-min`` gave 2,632 arrivals a corner equal to the tables.

=========================  =========================  =========================
Library                    SS                         FF
=========================  =========================  =========================
Late model                 0.277 ps, clock to output  0.201 ps, clock to output
Early library              0.265 ps, early clock to   0.144 ps, early clock to
                           output                     output
=========================  =========================  =========================

``derate_model.py`` set no early arrival to the late one. It set the early
slew to the late one at 1,967 of 9,212 points at SS (by up to 2.241 ps) and
503 at FF (by up to 0.849 ps). No port figure passes a macro. The plain SDC
and the Liberty pair were read in OpenROAD only.
