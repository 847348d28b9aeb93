============================================
Hand-off views of run signoff_e463f75
============================================

``make views`` built the nine hand-off views from the signed-off eco
database of run signoff_e463f75 on commit fa82c49, in 35 minutes beside
the release run of the sign-off command, and every check and self-test of
``doc/integration.rst``, section 8, passed. The checks' verdict lines follow,
cut at 230 characters.

::

    approved.txt:PASS: every instance is on the approved list
    approved_selftest.txt:PASS: approved-list self-test: one HB1xp67 in build/views/work/approved/fractional.v caught
    gds.txt:PASS: build/views/pwb.gds (sha256 f23f976323e9c905), build/flow/results/asap7/pwb/eco/6_final.odb (sha256 9aa84844dd607a80) as judged in build/signoff/pwb/report.json (verdict PASS, drc pass, lvs pass)
    gds_selftest.txt:PASS: check_views_signoff self-test: one byte of build/views/pwb.gds changed, caught (/tmp/tmp58sv58rg/pwb.gds (sha256 f8a4d735a58926e3) is not the build/flow/results/asap7/pwb/eco/6_final.gds that sign-off judged
    lef.txt:PASS: build/views/pwb.lef: 1378 pins as in the database, outline 154.602 by 229.77 um, M1 M2 M3 M4 M5 M6 M7 obstructed over the outline, M8 M9 straps covered
    lef_selftest.txt:PASS: check_views_lef self-test: pin apb_clk moved by 0.5 um caught (pin apb_clk shape M7 [76.928, 0.5, 76.96, 0.692] is not in the database)
    liberty_fast.txt:PASS: build/views/pwb_func_fast.lib (FF): 3998 port figures match flat timing within 1.0 ps (setup, hold), 1.0 ps (clock to output at 10 fF) and 0.001 fF (clock pins), 0 of them estimates
    liberty_selftest.txt:PASS: check_views_liberty self-test: build/views/pwb_func_fast.lib at SS fails with 3910 differences (apb_paddr[10] hold fall -44.40 ps in the model, -126.58 ps flat)
    liberty_selftest.txt:PASS: check_views_liberty self-test: setup arc of apb_penable removed, caught (apb_penable has no setup arc to apb_clk rise for a fall (291.90 ps flat))
    liberty_slow.txt:PASS: build/views/pwb_func_slow.lib (SS): 3998 port figures match flat timing within 1.0 ps (setup, hold), 1.0 ps (clock to output at 10 fF) and 0.001 fF (clock pins), 0 of them estimates
    sdc_func_fast.txt:PASS: func fast: build/views/pwb_func.sdc reads alone without a message and times as the block's own constraints within 1.0 ps: setup worst 285.64 ps, total 0.00 ps, 0 violations (own 285.60 ps, 0.00 ps, 0); hold
    sdc_func_slow.txt:PASS: func slow: build/views/pwb_func.sdc reads alone without a message and times as the block's own constraints within 1.0 ps: setup worst 16.22 ps, total 0.00 ps, 0 violations (own 16.22 ps, 0.00 ps, 0); hold w
    sdc_selftest.txt:PASS: check_views_sdc self-test: the block's own SDC is refused (constraints/pwb_func.sdc:49 sources a file)
    sdc_selftest.txt:PASS: check_views_sdc self-test: set_propagated_clock removed, caught (setup worst slack 37.23 ps, own 16.22 ps; hold worst slack 39.69 ps, own 30.16 ps)
    sdc_shift_fast.txt:PASS: shift fast: build/views/pwb_shift.sdc reads alone without a message and times as the block's own constraints within 1.0 ps: setup worst 790.43 ps, total 0.00 ps, 0 violations (own 790.43 ps, 0.00 ps, 0); h
    sdc_shift_slow.txt:PASS: shift slow: build/views/pwb_shift.sdc reads alone without a message and times as the block's own constraints within 1.0 ps: setup worst 451.45 ps, total 0.00 ps, 0 violations (own 451.45 ps, 0.00 ps, 0); h

The Liberty checks also reported the largest differences against flat
timing, 0.277 ps (SS) and 0.201 ps (FF) of clock to output, and that the
early clock to output at ``release_pa[54]`` is 371.0 ps (SS) and 212.8 ps
(FF) below the late value that the models hold. No port figure passes a
macro. The plain SDC was read in OpenROAD only.
