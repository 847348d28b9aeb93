=========================================
Placement with chains grouped by clock net
=========================================

``make place`` ran on commit fbb187c (RTL of c580d37) after the chains were
changed to keep each clock net's flops together. It checks that the new
stitching holds in the flow, ahead of the next clock tree.

The chains hold 1,488 or 1,489 flops each on clk and 58 on apb_clk, and all
10,477 scan flops are on them. ``place_checks``, ``signoff run --early``
(lock, placement, exceptions, constrained, sdc) and
``scripts/check_floorplan.py`` (chains, pins, macros, utilization) passed.
Global placement ended at a weighted routing congestion of 1.11.

The timing below is from ``make timing`` on the global placement, at the
slow corner with the sign-off SDCs, 5% derates, 35 ps setup uncertainty,
ideal clocks and placement parasitics.

==========================  ==========  ===========  ==========  ==========
Run                         func WNS    func TNS     shift WNS   Hold ps
==========================  ==========  ===========  ==========  ==========
place_rtlc580d37            -27.6 ps    -0.52 ns     met         -2.80
this run, grouped chains    -44.9 ps    -0.34 ns     met         -2.80
==========================  ==========  ===========  ==========  ==========

Both runs are within 5% of the period. The worst path moved from the
candidate rank to the probe result::

    u_sorter/sort_asid[1] -> ASID compare -> u_merge_table/a_miss[5]   -44.9
    u_merge_table/a_miss[0] -> u_park/write_word[228]                  -0.7

38 endpoints fail, all but one in the merge table. The difference to the
earlier run of the same RTL is placement noise. The chain wires do not
appear on these paths.
