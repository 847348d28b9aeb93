==========================================
Placement with the long paths registered
==========================================

This run placed commit af46e77, in which the stall of stage A drives the
enables of one clock gate each for S1, S2, A and the intake lanes instead of
about 2,500 flop multiplexers, the release takes its readiness from the
table's entry flags through one-hot selects held with the park head, and a
lookup register stands ahead of the release register (latency 9 cycles).
The outline was sized with the scan flops' area and is 152.60 um by
228.96 um.

The run had 87,839 cells after synthesis, 10,477 scan flops, 22 plain
synchronizer flops and 68 clock gates on scan_enable. Global placement took
25 minutes at 8 threads and ended at a weighted routing congestion of 1.08.

The timing below is from ``make timing`` on the global placement, at the
slow corner with the sign-off SDCs, 5% derates, 35 ps setup uncertainty,
ideal clocks and placement parasitics.

==================  ==========  ===========  ==========  ==========
Run                 func WNS    func TNS     shift WNS   Hold ps
==================  ==========  ===========  ==========  ==========
entries 24, 7c5c7bb -223.7 ps   -230 ns      0 ps        -5.16
af46e77             +10.6 ps    0            +496.8 ps   -5.30
==================  ==========  ===========  ==========  ==========

The closest paths into each unit are listed below::

    u_merge_table/a_miss[3] -> u_merge_table/allocated_last      +10.6
    u_merge_table/a_miss[1] -> u_park/write_word[267]            +20.4
    u_merge_table/a_miss[1] -> u_counters/increment[0][16]       +33.8
    u_park/head_word[24]    -> u_release/g_lookup[0].lookup_lane  +76.4
    u_merge_table/a_miss[1] -> u_intake/next_seq[0]              +126.0
    u_merge_table/a_miss[1] -> u_sorter/sort_valid               +143.6

Placed timing is within the period in both modes, so the RTL meets the
placement goal. The hold misses are on scan-in pins at ideal clocks.

``place_checks``, ``signoff run --early`` (lock, placement, constrained,
exceptions, sdc) and ``scripts/check_floorplan.py`` passed on this
database. The crossings check, run on it with ``-D stage=3_3_place_gp``,
passed 10 of 10 items once the crossings were listed.

The clock-gate enables are timed against an ideal clock here. Once the tree
is built they see the gate's early clock, which a trial run showed first
(see cts_trial.rst).
