=======================================
Placement at ENTRIES 24, slow corner
=======================================

The flow ran through global placement on commit 7c5c7bb: 24 table entries,
a registered walk-queue head, victims ranked a cycle ahead, one-hot miss
ranks, and clock gates on the park head and release registers. The
floorplan was 149.58 um by 224.37 um. Scan swapped 9,676 flops (22
synchronizer flops plain) and the chains hold 1,374 flops each on clk and 58
on apb_clk. Global placement took 29 minutes at 8 threads and ended with a
weighted routing congestion of 1.12 (1.17 at 32 entries).

The timing below is from ``make timing`` on the global placement, at the
slow corner with the sign-off SDCs, 5% derates, 35 ps setup uncertainty,
ideal clocks and placement parasitics.

===============  ==========  ===========  ==========  ===========
Mode             WNS ps      TNS ns       Failing     Hold ps
===============  ==========  ===========  ==========  ===========
func, 32         -381.9      -1,558       7,827       0.16
func, 24         -223.7      -230         4,499       -5.16
shift, 24        0           0            0           -5.16
===============  ==========  ===========  ==========  ===========

The failing endpoints of the 24-entry placement are grouped by unit below.

=============  =========  ==========  ===========
Unit           Failing    Worst ps    TNS ns
=============  =========  ==========  ===========
u_park         307        -223.7      -31.2
u_merge_table  2,694      -180.0      -136.8
u_release      48         -168.2      -4.2
u_sorter       950        -114.6      -40.9
u_intake       499        -110.4      -17.0
u_counters     1          -68.8       -0.1
=============  =========  ==========  ===========

Diagnosis
=========

Two paths remain, both through registered state that still drives a long
cone in the same cycle::

    u_park/head_word[66] -> table lookup (500 ps) -> release readiness (280 ps)
        -> head take -> u_park/head_seq[6] increment (280 ps)             -223.7
    u_merge_table/a_miss[5] -> stall (590 ps, 11 levels)
        -> 4 x BUFx5 in series, fanout 40 to 50 (700 ps) -> alloc_index    -180.0

The stall path ends on every hold enable of the merge table, sorter, intake
and counters. The lookup path ends on the park head sequence and on the
release lane registers.

Fix
===

The RTL owners have the paths: a registered lookup readiness (or head take)
for the park and release, and a stall computed a cycle ahead and registered
once per destination. Shift mode meets setup. The hold misses of 5 ps at
ideal clocks are on scan-in pins and are left to hold repair after the tree.

Checks
======

``place_checks`` passed. ``signoff run --early`` on this database passed
lock, placement (taps), constrained, exceptions and sdc. The floorplan check
failed on utilization (49.20% at the floorplan against 47%), because the
outline was sized from the synthesized netlist before scan flops and tie
cells were added. That went to the floorplan scripts.
