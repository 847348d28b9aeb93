===========================================
Placement of RTL 6d123ca from a clean clone
===========================================

This run is ``.ci/run`` on a fresh clone of commit 72121c6, whose RTL is that
of commit 6d123ca: 24 table entries, the lookup register ahead of the release
register, the stall driving clock-gate enables only, and the S1, S2, A,
intake, park head and release registers loading through clock gates. It
started from an empty build folder and ran every CI step: sign-off of lock,
design, bench and mutants, the four-state RTL check and its self-test, the
flow through global placement, ``signoff --early`` on the placed database and
the floorplan check.

The CI steps ended as below.

==========================  =============================================
Step                        Result
==========================  =============================================
lock, design, bench         PASS (bench 16 of 16 items, 97 s)
mutants                     PASS (2 of 2 items, 533 s)
four-state RTL check        PASS, and the self-test saw its fault fail
synthesis                   87,414 cells, 7 min 49 s
global placement            22 min 9 s at 8 threads, overflow 0.0997
signoff --early             PASS (lock, placement, constrained,
                            exceptions, sdc)
floorplan check             PASS (utilization 47.01%, aspect 1.5,
                            10,477 scan flops on 8 chains)
summary                     6 passed, 0 failed
==========================  =============================================

Timing
======

``make timing`` read the placed database with the sign-off SDCs, 5% derates,
35 ps setup uncertainty, ideal clocks and placement parasitics, at the slow
corner. ORFS's own report on the same database gave -56.5 ps.

============  ==========  ==========  ==========  ===========
Mode          WNS ps      TNS ns      Failing     Hold ps
============  ==========  ==========  ==========  ===========
func, 32      -381.9      -1,558      7,827       0.16
func, 24      -223.7      -230        4,499       -5.16
func, this    -64.7       -1.77       78          -6.15
shift, this   0           0           0           -6.15
============  ==========  ==========  ==========  ===========

The first two rows are runs place_entries32 and place_entries24 on the older
RTL of commit 7c5c7bb. Every failing endpoint now lies in the merge table::

    u_merge_table/a_miss[7] -> miss count -> stall -> entry_seq[2], vpn   -64.7
    u_merge_table/a_miss[7] -> stall -> a_miss[1] (A hold)                -64.7

Diagnosis
=========

The lookup path of stage L (-223.7 ps before) and the stall fan-out into the
intake (-110 ps) are gone. What is left is the miss count of the beat in A,
which feeds the stall and, through it, the enables of the hit entries'
in-use and sequence registers and the A register's own hold. One miss bit
drives about 50 loads and reaches the stall through a buffer chain. The hold
misses at ideal clocks are on scan-in pins and wait for hold repair after the
clock tree.

Fix
===

Commits 1aac227 and 0a88f1c write the hit entries' flags from the A register
one cycle after the compare and select the entry data by the walk result under
the entry's gated clock, which took the unit-level worst path from -36.6 to
-23.6 ps. Run place_rtldaea775 places them.
