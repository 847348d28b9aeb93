============================================
Hand-off views of run signoff_ef3e899
============================================

``make views`` built the eleven hand-off views from the signed-off eco
database of run signoff_ef3e899 in the same clean checkout of commit
ef3e899, after the sign-off run. It took 40 minutes beside four further DRC
draws, and every check and self-test of ``doc/integration.rst``, section 8,
passed. The checks' verdict lines follow, cut at 230 characters.

::

    PASS: every instance is on the approved list
    PASS: approved-list self-test: one HB1xp67 in build/views/work/approved/fractional.v caught
    PASS: build/views/pwb.gds (sha256 485674d57f4c5402), build/flow/results/asap7/pwb/eco/6_final.odb (sha256 bbf7b353c0eee89f) as judged in build/signoff/pwb/report.json (verdict PASS, drc pass, lvs pass)
    PASS: check_views_signoff self-test: one byte of build/views/pwb.gds changed, caught (/tmp/tmpyz_5rq2i/pwb.gds (sha256 0984eb5c62155671) is not the build/flow/results/asap7/pwb/eco/6_final.gds that sign-off judged (sha256 485674d5
    PASS: build/views/pwb.lef: 1378 pins as in the database, outline 154.602 by 229.77 um, M1 M2 M3 M4 M5 M6 M7 obstructed over the outline, M8 M9 straps covered
    PASS: check_views_lef self-test: pin apb_clk moved by 0.5 um caught (pin apb_clk shape M7 [76.928, 0.5, 76.96, 0.692] is not in the database)
    PASS: build/views/pwb_func_fast.lib (FF): 3998 port figures match flat timing within 1.0 ps (setup, hold), 1.0 ps (clock to output at 10 fF) and 0.001 fF (clock pins), 0 of them estimates
    PASS: build/views/pwb_func_fast_early.lib (FF): 3998 port figures match early flat timing within 1.0 ps (setup, hold), 1.0 ps (early clock to output at 10 fF) and 0.001 fF (clock pins), 0 of them estimates, 8077 other figures equa
    PASS: check_views_liberty self-test: build/views/pwb_func_fast.lib at SS fails with 3917 differences (apb_paddr[10] hold fall -45.07 ps in the model, -128.27 ps flat)
    PASS: check_views_liberty self-test: setup arc of apb_penable removed, caught (apb_penable has no setup arc to apb_clk rise for a fall (289.62 ps flat))
    PASS: check_views_liberty self-test: build/views/pwb_func_slow.lib as the early library fails with 1316 early differences (apb_prdata[0] early clock to output fall 215.23 ps in the model at 10 fF, 186.21 ps flat)
    PASS: check_views_liberty self-test: hold of apb_penable raised by 0.5 ps in the early library, caught (apb_penable apb_clk hold_rising rise_constraint values is -108.071 in the early library, -108.571 in the late model)
    PASS: check_views_liberty self-test: early library named pwb_func_slow fails as a pair (1 found, first pair session: [WARNING STA-1140] /var/cache/pwb-r102/build/views/work/liberty_slow/renamed.lib line 1, library pwb_func_slow al
    PASS: build/views/pwb_func_slow.lib (SS): 3998 port figures match flat timing within 1.0 ps (setup, hold), 1.0 ps (clock to output at 10 fF) and 0.001 fF (clock pins), 0 of them estimates
    PASS: build/views/pwb_func_slow_early.lib (SS): 3998 port figures match early flat timing within 1.0 ps (setup, hold), 1.0 ps (early clock to output at 10 fF) and 0.001 fF (clock pins), 0 of them estimates, 8077 other figures equa
    PASS: func fast: build/views/pwb_func.sdc reads alone without a message and times as the block's own constraints within 1.0 ps: setup worst 285.59 ps, total 0.00 ps, 0 violations (own 285.51 ps, 0.00 ps, 0); hold worst 7.93 ps (es
    PASS: func slow: build/views/pwb_func.sdc reads alone without a message and times as the block's own constraints within 1.0 ps: setup worst 16.11 ps, total 0.00 ps, 0 violations (own 16.11 ps, 0.00 ps, 0); hold worst 30.35 ps, tot
    PASS: check_views_sdc self-test: the block's own SDC is refused (constraints/pwb_func.sdc:49 sources a file)
    PASS: check_views_sdc self-test: set_propagated_clock removed, caught (setup worst slack 36.53 ps, own 16.11 ps; hold worst slack 39.67 ps, own 30.35 ps)
    PASS: shift fast: build/views/pwb_shift.sdc reads alone without a message and times as the block's own constraints within 1.0 ps: setup worst 789.16 ps, total 0.00 ps, 0 violations (own 789.16 ps, 0.00 ps, 0); hold worst 7.93 ps (
    PASS: shift slow: build/views/pwb_shift.sdc reads alone without a message and times as the block's own constraints within 1.0 ps: setup worst 452.86 ps, total 0.00 ps, 0 violations (own 452.86 ps, 0.00 ps, 0); hold worst 30.35 ps,

The Liberty checks reported the largest differences against flat timing
below. The early clock to output of ``release_pa[55]`` lies furthest below
the late one, by 369.9 ps at SS and 211.0 ps at FF, and the pair read with
``-max`` and ``-min`` gave 2,632 arrivals a corner equal to the tables.

=========================  =========================  =========================
Library                    SS                         FF
=========================  =========================  =========================
Late model                 0.294 ps, clock to output  0.201 ps, clock to output
Early library              0.208 ps, early clock to   0.143 ps, early clock to
                           output                     output
=========================  =========================  =========================

``derate_model.py`` set no early arrival to the late one. It set the early
slew to the late one at 1,971 of 9,212 points at SS (by up to 2.242 ps) and
526 at FF (by up to 0.851 ps). No port figure passes a macro. The plain SDC
and the Liberty pair were read in OpenROAD only.
