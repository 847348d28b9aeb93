=========================================
Placement of RTL daea775, bypass in stall
=========================================

This run placed commit daea775 from a clean clone (``make place``, then
``signoff --early``). The commit added the claim of bypassed entries to the
merge table (finding I3 in doc/design_review.rst) on top of the placement of
run place_registered, which met the period with +10.6 ps.

The timing below is from ``make timing`` on the global placement, at the
slow corner with the sign-off SDCs, 5% derates, 35 ps setup uncertainty,
ideal clocks and placement parasitics.

=====================  ==========  ===========  ==========  ==========
Run                    func WNS    func TNS     shift WNS   Hold ps
=====================  ==========  ===========  ==========  ==========
place_registered       +10.6 ps    0            met         -5.30
this run, daea775      -231.7 ps   -84.8 ns     met         -6.61
=====================  ==========  ===========  ==========  ==========

The worst path ran from the register of the previous beat's entries through
the new decode into the own-hit conflict, the stall and the park write::

    u_merge_table/previous_entry[0][2]/QN -> NAND2, OA211, OR3 (decode)
        -> AND5, OR4, OR5 (own-hit rank) -> 2 buffers -> AO222, OR5, OR3,
        AO222, OR5 (stall) -> INVx8 -> u_park/write_word[236]     -231.7

Diagnosis
=========

The claim was also added to the own-hit conflict, which feeds the stall. It
is not needed there. In the first cycle of a beat in A, an entry that it takes
through the bypass is either in use already (a hit or bypass of the beat
ahead, counted from the edge that loaded that beat into A) or was just
allocated, and after an allocating cycle A waits anyway. From the second
cycle on the claim itself keeps the entry in use. The merge table's assertion
``victim_free`` checks this in every testbench run.

Fix
===

Commit c580d37 keeps the claim in the in-use term of the candidate list only,
off the stall path. The testbench passes 16 of 16 items on it. Run
place_rtlc580d37 places it. ``signoff --early`` passed on this database
(lock, placement, constrained, exceptions, sdc).
