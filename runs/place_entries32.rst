=====================================
Placement at ENTRIES 32, slow corner
=====================================

The first full flow ran through detailed placement on the 32-entry RTL of
the first synthesis, with scan flops swapped in at the floorplan (10,610
SDFH, 22 synchronizer flops left plain), chains stitched after global
placement (7 chains of 1,507 or 1,508 flops on clk, 58 flops on apb_clk)
and the floorplan scripts' outline of 158.06 um by 237.06 um. Global
placement took 24 minutes at 8 threads.

Timing was read with ``make timing`` at the slow corner (SS, 0.63 V, 100 C)
from the sign-off SDCs, with 5% derates, 35 ps setup uncertainty, ideal
clocks and placement parasitics.

==========================  ==========  ===========  ===========
Database                    func WNS    func TNS     shift WNS
==========================  ==========  ===========  ===========
3_3 global placement        -381.9 ps   -1,558 ns    0 ps
3_5 detailed placement      -379.9 ps   -1,536 ns    0 ps
==========================  ==========  ===========  ===========

The failing endpoints of the detailed placement are grouped by unit below.

=============  =========  ==========  ===========
Unit           Failing    Worst ps    TNS ns
=============  =========  ==========  ===========
u_merge_table  4,273      -379.9      -894.7
u_park         1,214      -354.2      -312.2
u_counters     5          -303.8      -1.1
u_sorter       1,244      -236.6      -152.7
u_intake       587        -215.8      -100.5
u_release      453        -207.1      -74.7
=============  =========  ==========  ===========

Diagnosis
=========

Repair of slew and capacitance (3_4) changed the worst slack by 2 ps, so the
misses are logic depth, not drive. Three structures of the RTL set them::

    u_merge_table/walk_queue[17][4] -> walk_req_vpn[24]      -381.9  (1,493 ps, 22 levels)
    u_merge_table/a_miss[3] -> stall -> u_sorter/sort_page_vpn  -242.7  (845 ps to the stall net,
                                                                         370 ps of fan-out)
    u_park/head_word[257] -> lookup -> head_take -> head_word   -361.0  (700 ps of lookup,
                                                                         430 ps of fan-out)

The walk-queue select chose the oldest entry and multiplexed its 36-bit VPN
in one cycle. The stall of stage A was computed from registered state, but
through about 17 levels, and then reached about 2,600 enables. The release
lookup multiplexed 32 entries, formed readiness and drove the park read and
skid update in the same cycle. Global placement reported a final weighted
routing congestion of 1.17 (target not reached), with the merge table
spread over the centre and into the park channels.

Fix
===

The paths went to the RTL owners, and the 32-entry design was dropped for
24 entries with a registered walk-queue head, victims ranked a cycle ahead
and one-hot miss ranks (commit 7c5c7bb). The park head and release register
moved their late enables onto clock gates.

Checks
======

The post-placement checks passed on this run. On a copy of the database they
were shown to fail on planted faults (a misspelt port in the SDC, a park
macro moved 4 um onto its neighbour, a cell's ground pin cut with the global
connections removed)::

    place_checks: constraint matches nothing: [WARNING STA-0366] port 'intake_vaild' not found.
    place_checks: macros u_park/g_lane\[1\].u_ram/u_macro and u_park/g_lane\[0\].u_ram/u_macro overlap
    place_checks: supply pin _03_/VSS is not on a GROUND net
    place_checks: 3 faults after global placement

``write_sdc`` drops ``set_timing_derate`` from the stage copies of the SDC,
so global placement of this run timed without derates. Every timing stage
now applies the source SDC's derates again.
