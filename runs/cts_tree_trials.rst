================================
Clock tree trials on RTL c580d37
================================

The flow's tree on commit 73076db (``make cts``, 8 threads) was the first to
finish its repair. Its macro clock pins hang on register-tree leaves, but the
tree builder still put the 68 clock gates on a macro tree of their own and
then delayed the register tree by four BUFx12 (about 145 ps) to match the
gated branches. The clk pin's BUFx2 driving cell took another 80 ps to drive
the wire to the root::

     2   23.3  188.6   79.4   79.4 ^ clk (in)
     1    5.1   23.0   55.7  135.1 ^ delaybuf_29_clk/Y (BUFx12_ASAP7_75t_L)
     ...
    12    8.6   19.1   44.0  490.4 ^ clkbuf_leaf_162_clk_regs/Y (BUFx12_ASAP7_75t_L)

Trees were then built from the same placed database in separate sessions at
4 threads, with the project's clock check (``scripts/check_clock_tree.py``,
placement parasitics with clock wires on M5, SS, 5% late derate). Arrivals
are in picoseconds from the clk pin.

=========================================  ============  ============  ============  =========  ======
Tree                                       Registers     Gates         Macros        Insertion  Skew
=========================================  ============  ============  ============  =========  ======
Flow of 73076db (gates on a macro tree)    423.7-538.5   236.0-420.9   493.9-556.3   556.3      132.5
Gates cloned to 40 flops, ICGx2            402.6-512.9   281.2-404.6   468.6-530.9   530.9      128.3
Clones of 20 flops, ICGx4, gates hung      295.3-430.1   299.1-355.2   317.3-365.6   430.1      134.8
on leaves after the build, pin buffer
Clones of 20, stand-in flops during the    304.4-421.5   305.7-341.9   333.1-354.5   421.5      117.2
build, pin buffer (flow of 6279ff5)
As above, clones of 10 flops (779 gates)   303.5-411.4   310.2-352.5   335.3-370.1   411.4      107.9
As above (20 flops), each gate moved to    310.2-426.2   272.5-331.5   343.4-398.7   426.2      116.0
the net that drives its leaf buffer
As above (20 flops), ICGx5, BUFx24 at the  291.9-434.9   294.5-359.4   338.6-397.1   434.9      143.0
pin, leaf clusters of 30 within 60 um
=========================================  ============  ============  ============  =========  ======

Skew is over the register and macro clock pins. Gates hung on leaves after the
build overloaded some leaves (65.6 fF on one BUFx12), which stand-in flops
avoid, because the tree builder then sizes each leaf with the gate on it.

In the stand-in tree the ungated flops arrive at 305 to 320 ps and the gated
ones at 355 to 420 ps, so the remaining skew is the delay of the gate itself
(about 50 ps, up to 80 ps with an input slew of 85 ps), on top of the spread of
the leaves. The insertion delay is made of about 35 ps at the pin, 56 ps of
wire to the root in the middle of the die, five levels of about 36 ps, the
leaf and the gate.

The last three trees test what would shorten that. Halving the flops on each
gate saves 10 ps of both figures for twice the gates. Moving the gates one
level up loads the upper levels with their clock pins and slows every flop
below them. Larger leaf clusters, a stronger gate and a stronger pin buffer
make the leaves slower and the spread wider. The limits of 350 ps and 80 ps
are not met by any of these trees, and the flow keeps the stand-in tree of 20
flops a gate.

Setup and hold of the tree of 73076db
=====================================

The flow's tree of 73076db was repaired in its CTS step (setup on the worst
fifth of endpoints, hold to 10 ps) and carried on through routing as flow
variant ``tree1``::

    final |  6 | 389 | 9 | 12 | 4 | +0.0% | -18.174 | ... | u_apb/apb_prdata\[30\]$_SDFFCE_PP0P_/SE
    [INFO RSZ-0032] Inserted 6057 hold buffers.
    worst slack max -18.23
    worst slack min 7.40
    tns max -111.24

The worst endpoint is a scan-enable pin, which the flow times at the clk
period because it leaves ``scan_enable`` free; sign-off times it in shift mode
at 100 MHz.

The tree of 6279ff5 crashed in the same step (signal 11 in repair_design, in
the session that had edited the netlist through odb). The same database
repairs in a new session, so repair moved ahead of global routing
(``flow/route_pre.tcl``, commit 9c57ca9).

Scripted trees
==============

The tree builder's own structure missed both limits in every trial above, so
the tree is now built by ``flow/cts_tree.tcl`` (specification, section 8).
Each trial below ran the flow's CTS step at 4 threads as its own flow variant
on a copy of the placed database of RTL c580d37 above, with the SLVT LEF read
into it, and was judged by ``scripts/check_clock_tree.py`` on ``4_1_tree.odb``
with the wire settings named in the table (``--rc``). "Platform, M5" is the
platform's layer RC with clock wires on M5, "fitted, M5" is
``flow/layer_rc.tcl`` with clock wires on M5, and "platform clock" is the
platform's clock default of 51 ohm/um, which the check uses without ``--rc``.

=====  ========================================  ===============  =========  ======
Trial  Structure                                 Wire RC          Insertion  Skew
=====  ========================================  ===============  =========  ======
tree1  gate clones of 20 flops, 322 leaf         platform clock   429.1      110.6
       buffers, root fanout 8, two levels of 8   platform, M5     332.3      83.3
tree2  as tree1, clones also within 40 um,       platform, M5     302.7      42.4
       root, halves and quarters, two levels
       of 8 (781 gates, 256 mid buffers)
tree3  as tree2, two trunk repeaters             platform, M5     316.9      42.4
tree4  as tree2                                  fitted, M5       320.1      45.6
                                                 platform clock   374.1      59.1
=====  ========================================  ===============  =========  ======

In tree1 the latest flop sat under a gate clone whose 18 flops spanned 129 µm
of half-perimeter, with a 105 ps edge at the far flop::

  u_merge_table/g_entry\[15\].ppn\[7\]$_DFF_P_/CLK      332.3 slew 105.0  fanout 18 hpwl 129
  u_merge_table/g_entry\[15\].u_clock_gate/u_cell_clone1/CLK  269.9 slew 76.3
  clk_tree_branch_3/A                                   161.0 slew 156.1  net clk_tree_root_0 fanout 8 hpwl 260

The root drove eight branches across the whole die (260 µm), which took 90 ps
and gave a 156 ps edge. Bounding each gate's flops to 40 µm and splitting the
top into halves and quarters (tree2) took the slowest leaf to 28 ps and the
root's children to 45 and 32 ps. The trunk repeaters of tree3 added 14 ps of
insertion on the placement estimate and were dropped. The flow keeps tree2's
structure, and tree4 is its figure with the fitted wire RC. The table of
stages is in the specification, section 8.3.

The same structure was then built in the flow on the placement of the
register-named netlist (run signoff_7a1b1f9). The gates were cloned into 727
gates of at most 20 flops within 40 µm, the clk tree has 329 leaf buffers and
481 tree nets, and the apb_clk tree four leaf buffers. The table gives the
check's figures on that run, at SS with 5% late derate.

===========================  ======================  =========  ======
Database                     Parasitics              Insertion  Skew
===========================  ======================  =========  ======
4_cts.odb                    fitted RC (``--rc``)    327.5      52.6
6_final.odb, base variant    extracted SPEF          299.0      52.2
===========================  ======================  =========  ======

On the routed tree the registers arrive between 246.8 and 299.0 ps, the
clock gates between 227.3 and 271.6 ps and the 20 macro clock pins between
259.4 and 277.8 ps. The routed tree is 28.5 ps faster than its placement
estimate. The fitted clock value assumes the layer mix of the previous run's
clock nets, two thirds of whose leaf wire lay on M2 and M3, while every tree
and gated net is now a clock net that global routing keeps to M4 to M7. The
routed layer mix of the clock nets was not measured in this run.
