=====================================
Placement of RTL c580d37, clean clone
=====================================

This run is ``make place`` on a fresh clone of commit c580d37: the merge table
with its hit flags written from the A register, the entry data selected by the
walk result under the entry's gated clock, and the bypass claim kept off the
stall path. Synthesis gave 83,336 cells. Global placement ended at a weighted
routing congestion of 1.11 with a design area of 16,263 um2.

The timing below is from ``make timing`` on the global placement, at the
slow corner with the sign-off SDCs, 5% derates, 35 ps setup uncertainty,
ideal clocks and placement parasitics.

=====================  ==========  ===========  ==========  ==========
Run                    func WNS    func TNS     shift WNS   Hold ps
=====================  ==========  ===========  ==========  ==========
place_rtl6d123ca       -64.7 ps    -1.77 ns     met         -6.15
place_rtldaea775       -231.7 ps   -84.8 ns     met         -6.61
this run, c580d37      -27.6 ps    -0.52 ns     met         -2.80
=====================  ==========  ===========  ==========  ==========

The func miss is 2.3% of the period, inside the 5% that the placement goal
allows. 60 endpoints fail in the merge table and one in the park queues. The
worst path ends on the candidate list::

    u_merge_table/a_bypass_slot[1] -> bypass claim decode -> in-use term
        -> parallel prefix count of reusable entries
        -> u_merge_table/candidate_rank[2]                            -27.6

Diagnosis
=========

The bypass claim now sits in the in-use term, ahead of the prefix count that
ranks the candidates. The decode of the previous beat's entry by the bypass
slot adds about five levels there.

Next step
=========

Register the claim as a one-hot entry mask when the beat loads into A, from
the slot entries that are already known then, so that the prefix count starts
from flops. The hold misses at ideal clocks are on scan-in pins and are left
to hold repair after the clock tree.
