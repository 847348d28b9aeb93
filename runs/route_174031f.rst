=================================================================
Detailed routing of the wide clock rule, stopped (run 174031f)
=================================================================

``make eco`` ran on commit 174031f (RTL c580d37) from an empty build folder
at 12 threads, with detailed routing at 10. A first start on commit c9f085a
stopped in placement, where ``repair_design`` could not buffer the last flop
of scan chain 6 because the new scan-out buffer on that net was dont_touch::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_out_buffer_6/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_walker/_00089_

The stitch step now marks the buffer's port net dont_touch instead, which
keeps the buffer in place and leaves its input net free for repair (commit
174031f).

Global routing then met setup and hold with no overflow. Detailed routing
fell to 640 violations in four passes, and then stalled. Every violation
after the fourth pass was a rectangle-only violation on M4 or M5, on 19 of
the 26 clock nets of the wide rule (double width and spacing on M4 to M7)::

    violation type: Rect Only
        srcs: net:clk_tree_l3_2
        bbox = (95.6640, 86.6080) - (95.6880, 86.6350) on Layer M5

The notches lie where a double-width M4 or M5 wire lands on a via of
ordinary enclosure. No such violation was found on M6 or M7.

=====  ==========  ==========  ==========  ==========
Pass   Violations  Rect Only   M4          M5
=====  ==========  ==========  ==========  ==========
5      247         237         134         109
10     191         189         90          101
15     145         144         54          91
20     144         141         51          91
23     126         n/a         n/a         n/a
=====  ==========  ==========  ==========  ==========

The route was stopped after 23 passes. The wide rule keeps its double
spacing on M4 to M7 and its double width on M6 and M7 only (commit e5e1159),
and the build went on from the clock tree stage (commit e5e1159). Its
global route read setup +7.5 ps against +10.0 ps here, with the same layer
usage and no overflow.

Three minutes into that detailed route, the sign-off command's RTL
comparison, run alone on the global-route database, could not read the
netlist::

    ERROR: Cannot add cell `\apb_clk_tree_leaf_1' because a signal with the same name was already created

The tree script gave each buffer the name of the net that it drives, which
Verilog does not allow. The buffers now end in ``_buffer`` (commit 7a1b1f9),
and the build went on once more from the clock tree stage as run
signoff_7a1b1f9.

=================================  ============  ============
Figure after global routing        174031f       e5e1159
=================================  ============  ============
Setup WNS, SS, flow SDC            +10.03 ps     +7.52 ps
Hold misses, flow SDC              0             0
Overflow                           0             0
Slew, capacitance, fanout misses   0             0
=================================  ============  ============
