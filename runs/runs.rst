====
Runs
====

Each run of the flow is listed below with the furthest stage it reached.
Slack is at the slow corner in function mode, from the sign-off SDC with
ideal clocks before the tree. Hold before the tree is with ideal clocks.
Overflow is global placement's final weighted routing congestion until a
global route exists.

==================  =======  ==========  =========  ==========  ========  ========  =====  ==========
Run                 RTL      Stage       WNS ps     TNS ns      Hold ps   Overflow  DRC    Area um2
==================  =======  ==========  =========  ==========  ========  ========  =====  ==========
synth_first         working  synthesis   n/a        n/a         n/a       n/a       n/a    13,322
place_entries32     working  3_5 place   -379.9     -1,536      -0.02     1.17      n/a    18,967
synth_entries24     7c5c7bb  synthesis   n/a        n/a         n/a       n/a       n/a    11,371
place_entries24     7c5c7bb  3_3 place   -223.7     -230        -5.16     1.12      n/a    16,767
cts_trial           7c5c7bb  4_1, cut    -22.2      n/a         -89       n/a       n/a    n/a
place_registered    af46e77  3_3 place   +10.6      0           -5.30     1.08      n/a    16,585
place_rtl6d123ca    6d123ca  3_3 place   -64.7      -1.77       -6.15     1.10      n/a    16,592
place_rtldaea775    daea775  3_3 place   -231.7     -84.8       -6.61     1.05      n/a    16,246
place_rtlc580d37    c580d37  3_3 place   -27.6      -0.52       -2.80     1.11      n/a    16,263
cts_27cc0f0         27cc0f0  4_1, cut    -136.7     -179        -152      n/a       n/a    n/a
place_grouped       c580d37  3_3 place   -44.9      -0.34       -2.80     1.11      n/a    16,263
tree1 (73076db)     c580d37  5_1 grt     -30.5      n/a         +10.0     0         n/a    n/a
route_9c57ca9       c580d37  5_1 grt     +0.3       0           +10.0     0         n/a    16,963
grt_2c878a4         c580d37  5_1 grt     +0.3       0           +10.0     0         n/a    n/a
route_2c878a4       c580d37  6 final     -77.0      -3.28       -0.4      0         0      16,966
signoff_1a1cea5     c580d37  eco, sign   -2.8       -0.003      +8.5      0         0      n/a
route_174031f       c580d37  5_2, cut    +10.0      0           +10.0     0         126    17,040
grt_e5e1159         c580d37  5_1 grt     +7.5       0           +10.0     0         n/a    17,044
route_7a1b1f9       c580d37  6 final     +15.0      0           +2.0      0         0      17,044
signoff_7a1b1f9     c580d37  eco, sign   +16.2      0           +5.3      0         1      n/a
signoff_e463f75     c580d37  eco, sign   +16.2      0           +5.3      0         0      n/a
signoff_04a4fa2     c580d37  eco, sign   +16.2      0           +5.3      0         0      n/a
signoff_ef3e899     c580d37  eco, sign   +16.1      0           +7.9      0         0      n/a
signoff_198d61a     c580d37  eco, sign   +16.1      0           +7.9      0         0      n/a
eco1_198d61a        patched  eco1, sign  +14.8      0           +10.0     0         0      n/a
g900_place          patched  3_3 place   -69.5      -2.36       -5.55     1.05      n/a    16,274
g900_grt            patched  5_1 grt     +10.1      0           +10.0     0         n/a    17,165
g900_route          patched  6 final     -19.5      -0.052      +0.2      0         0      n/a
g900eco_clone       patched  eco, sign   -20.8      -0.066      +9.8      0         0      n/a
g900trim            patched  eco, sign   -38.5      -0.129      n/a       0         0      n/a
signoff_fa94d60     c580d37  eco, sign   +16.1      0           +7.9      0         0      n/a
eco1_fa94d60        patched  eco1, sign  +14.8      0           +10.0     0         0      n/a
g900_fa94d60        patched  eco, sign   -7.9       -0.015      +9.8      0         0      n/a
g900fix_034ac7a     patched  fix, sign   +21.4      0           +9.8      0         0      n/a
signoff_c934640     c580d37  eco, sign   +16.1      0           +7.9      0         0      n/a
eco1_c934640        patched  eco1, sign  +14.8      0           +10.0     0         0      n/a
g900_c934640        patched  fix, sign   +21.4      0           +9.8      0         0      n/a
signoff_cb599b8     c580d37  eco, sign   +16.1      0           +7.9      0         0      n/a
eco1_cb599b8        patched  eco1, sign  +14.8      0           +10.0     0         0      n/a
g900_cb599b8        patched  fix, sign   +21.4      0           +9.8      0         0      n/a
compact_place       patched  3_3 place   -36.1      -0.73       +0.78     1.12      n/a    13,285
compact_grt         patched  5_1 grt     +10.3      0           +10.0     0         n/a    n/a
compact_route       patched  6 final     -0.0       0           n/a       0         0      n/a
compacteco_84cc4ca  patched  eco, sign   -9.0       -0.043      +9.3      0         0      n/a
compactfix_84cc4ca  patched  fix, sign   +20.2      0           +10.0     0         0      n/a
signoff_6a3feec     c580d37  eco, sign   +16.1      0           +7.9      0         0      n/a
eco1_6a3feec        patched  eco1, sign  +14.8      0           +10.0     0         0      n/a
g900_6a3feec        patched  fix, sign   +21.4      0           +9.8      0         0      n/a
compact_6a3feec     patched  fix, sign   +20.2      0           +10.0     0         0      n/a
signoff_51fdf29     c580d37  eco, sign   +16.1      0           +7.9      0         0      n/a
g900_51fdf29        patched  fix, sign   +21.4      0           +9.8      0         0      n/a
compact_51fdf29     patched  fix, sign   +20.2      0           +10.0     0         0      n/a
eco1_f8959c0        patched  eco1, sign  +14.8      0           +10.0     0         0      n/a
==================  =======  ==========  =========  ==========  ========  ========  =====  ==========

The two clock-tree runs have propagated clocks and were stopped during hold
repair, so their hold figure is the worst before repair. From tree1 on, slack
is from the flow's SDC with propagated clocks after the flow's repair, where
``scan_enable`` and ``scan_mode`` are free, and overflow is global routing's.
tree1 was stopped in detailed routing to free memory for route_9c57ca9.
route_2c878a4 is the detailed route of the saved global route, judged by the
flow's final report (extracted parasitics read once for both corners), and
its DRC count is the router's. signoff_1a1cea5 is the eco variant built on
it, judged by the sign-off command, whose figures it gives.
Areas at synthesis are standard cells only. Placed areas are ORFS's design
area, macros included.

route_174031f was stopped in detailed routing with 126 rectangle-only
violations of the wide clock rule, its DRC figure the router's, and
grt_e5e1159 in detailed routing after a netlist name clash
(runs/route_174031f.rst). route_7a1b1f9 is the base variant of run
signoff_7a1b1f9, judged by the flow's final report, and signoff_7a1b1f9 its
eco variant, judged by the sign-off command, whose DRC count is the deck's
on 74 of 368 windows (runs/signoff_7a1b1f9.rst). signoff_e463f75 is the eco
variant with the DRC repair, on the same base, and gives SIGNOFF PASS.
signoff_04a4fa2 is one ``make signoff`` from a clean checkout into an empty
build folder, through every stage to SIGNOFF PASS, and its eco database is
the same file as that of signoff_e463f75 (runs/signoff_04a4fa2.rst).
signoff_ef3e899 is one ``make signoff`` from a clean checkout of the commit
that fixes the two DRC patterns that later draws found on signoff_04a4fa2,
through every stage to SIGNOFF PASS (runs/signoff_ef3e899.rst). ecotest is
its eco stage run alone on the base database of signoff_04a4fa2 at 6
threads, which found and routed again the same two V1 landings, and is not
signed off.

signoff_198d61a is one ``make signoff`` from a clean checkout that built both
releases through every stage, and its eco database is the same file as that
of signoff_ef3e899. eco1_198d61a is the ECO database of release 1.1 in the
same run, built from the RTL c580d37 with the patches of ``eco/eco1`` and
judged by ``signoff/pwb_eco1.toml``, with SIGNOFF PASS on both levels
(runs/signoff_198d61a.rst). The trial of the ECO stage on the 1.0 database
is recorded in runs/eco1_trial_04a4fa2.rst and has no row, since it gave no
verdict.

The g900 rows are the 900 MHz grade of release 1.2, built from the RTL
c580d37 with the patches of ``eco/eco1`` at clk = 1.111 ns
(runs/g900_bbf4ba2.rst). g900_place is judged with the clock gates clocked
27 ps early, g900_route by the flow's final report, and the three eco rows
by the sign-off command: g900eco_clone is the first repair with gate
cloning, g900trim a second pass on it, and g900_fa94d60 the third repair, without
cloning, judged in the same ``make signoff`` as 1.0.1 and 1.1
(runs/signoff_fa94d60.rst). None of them is signed off.
g900fix_034ac7a is the grade's second repair round on the third repair's
database (``make g900-fix``), judged by the sign-off command
(runs/g900fix_034ac7a.rst), and signoff_c934640, eco1_c934640 and
g900_c934640 are the three levels of one ``make signoff`` in the same clone
(runs/signoff_c934640.rst): 1.0.1 and 1.1 give SIGNOFF PASS, and the grade
SIGNOFF OPEN, with every check passing but the four that rest on the locked
testbench's run test=flush. signoff_cb599b8, eco1_cb599b8 and g900_cb599b8
are the three levels of one ``make signoff`` that built every stage from an
empty build folder (runs/signoff_cb599b8.rst), with the grade's bench patch,
and all three give SIGNOFF PASS.

The compact rows are release 1.3, the compact derivative, built from the
RTL c580d37 with the patches of ``eco/eco1`` in the outline of
``flow/compact/config.mk`` (runs/compact_84cc4ca.rst). compact_place is
judged with the clock gates clocked 27 ps early, compact_grt on the global
route's parasitics and compact_route by the flow's final report.
compacteco_84cc4ca is the eco stage of 1.0.1 on it, judged by the sign-off
command with SIGNOFF FAIL on setup alone, and compactfix_84cc4ca the
grade's second repair round on that database, with SIGNOFF PASS.

signoff_6a3feec, eco1_6a3feec, g900_6a3feec and compact_6a3feec are the
four levels of one ``make signoff`` that built every stage from an empty
build folder, with every level's views and the derivative's release run
(runs/signoff_6a3feec.rst).

signoff_51fdf29, g900_51fdf29 and compact_51fdf29 are the levels that
the ``make signoff`` of the shift-mode change judged, with ``scan_enable``
timed in shift mode and the same layouts (runs/signoff_51fdf29.rst).
eco1_f8959c0 is the 1.1 level of the same change, built and judged
afterwards in the same build folder (runs/eco1_f8959c0.rst).
