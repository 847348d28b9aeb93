===========================================================
Views of the compact derivative (run views_compact_84cc4ca)
===========================================================

``make views-compact`` built the derivative's hand-off views at commit
84cc4ca, from its ``compactfix`` database and the sign-off report of run
compact_84cc4ca, beside the release run of the same level. It wrote the
GDS, LEF, netlist, SPEF at SS and FF, late and early Liberty at SS and FF,
and one plain SDC for each mode and corner. All 18 checks passed,
self-tests included, in 32 min.

The LEF against the derivative's own database and against the 1.0.1
database, whose pin positions it does not share::

    PASS: build/views-compact/pwb.lef: 1378 pins as in the database, outline 138.348 by 205.2 um, M1 M2 M3 M4 M5 M6 M7 obstructed over the outline, M8 M9 straps covered
    PASS: build/views-compact/pwb.lef: 1378 pins on the edges and layers of build/flow/results/asap7/pwb/eco/6_final.odb, in its order along each edge (west 1139, east 127, south 110, north 0)

The second check's self-test swaps two west pins and moves an east pin to
the west edge, and both faults were caught. The plain SDCs against the
block's own constraints::

    PASS: func slow: ... setup worst 20.17 ps ... (own 20.17 ps, 0.00 ps, 0); hold worst 31.71 ps ...
    PASS: func fast: ... setup worst 255.61 ps ... (own 255.61 ps, 0.00 ps, 0); hold worst 10.01 ps ...
    PASS: shift slow: ... setup worst 492.30 ps ... (own 492.30 ps, 0.00 ps, 0) ...
    PASS: shift fast: ... setup worst 839.92 ps ... (own 839.92 ps, 0.00 ps, 0) ...

The other checks:

- the four Liberty files against flat timing (4,054 port figures within
  1.0 ps at each corner, late and early), and five self-tests;
- the approved cells of the netlist, and the GDS against the file that
  sign-off judged (verdict PASS), each with its self-test.

The views were not rebuilt after the next commit, which removes the
derivative's own grid script. The floorplan stage writes the same database
without it (runs/compact_84cc4ca.rst).
