==================================================================
Scripted SLVT clock tree, routed and signed off (run signoff_7a1b1f9)
==================================================================

The flow was rebuilt on commit 7a1b1f9 (RTL c580d37) from an empty build
folder, with the register arrays mapped ahead of synthesis, the pinned
outline, SLVT clock cells, the scripted clock tree, the fitted wire RC and
the scan-out buffers of the stitch step. Synthesis, floorplan and placement
ran once, on commit 174031f. The clock tree, global routing and everything
after them ran again twice, after the wide rule's rectangle-only violations
and the netlist name clash of ``runs/route_174031f.rst``. Stages ran at 12
threads, detailed routing and the eco stage at 10. The eco stage's changes
(commits 4bcb97d and b499e2c) were in place before it first ran.

Stages
======

The following table gives each stage's time and main figures.

================  ==========  =======  ==================================================
Stage             Time        Peak GB  Figures
================  ==========  =======  ==================================================
Synthesis         3 min       0.9      83,338 cells, 15,071 µm² (``make synth``)
Floorplan         3 min       1.2      47.02% utilization, aspect 1.50, frozen die
Global placement  11 min      2.1      8 chains of 1,488 or 1,489 flops, and 58 on apb_clk
Resize, detailed  6 min       1.6      design area 16,206 µm², 48%
Clock tree        3 min       2.0      727 gates, 329 leaf buffers, 481 tree nets on clk
Global route      17 min      3.8      0 overflow, setup +7.5 ps, hold met, 17,044 µm²
Detailed route    37 min      17.8     6 passes (36,537, 7,632, 6,466, 315, 9, 0)
Final report      6 min       3.8      setup +15.0 ps, hold +2.0 ps, extracted
Eco               18 min      19.9     130 hold buffers, 280 nets routed again, 0 DRC
================  ==========  =======  ==================================================

Before global routing, the repair buffered the clock-gate enable nets, whose
fan-out the clones had raised (170 buffers in 49 nets, slews of up to 1.8 ns
before), and repaired 1,148 setup endpoints and 2,324 hold endpoints to the
10 ps margins. The global route's own estimate then read 54 ps worse, and its
repair brought setup back to +7.5 ps. The detailed route gained 7.5 ps on it,
so the route kept the slack and no setup repair was needed on the routed
database. The eco stage resized one cell for setup and added 130 hold
buffers to reach its 10 ps hold margin.

=================================  ============  ============  ============
Figure, SS, flow SDC               Global route  Routed        Eco
=================================  ============  ============  ============
Setup WNS                          +7.52 ps      +14.98 ps     +16.34 ps (estimate before routing)
Setup TNS                          0             0             0
Hold WNS                           met           +2.04 ps      +10.01 ps (estimate before routing)
=================================  ============  ============  ============

Clock tree
==========

``scripts/check_clock_tree.py`` measured the routed tree of the base variant
with its extracted parasitics at 299.0 ps of insertion and 52.2 ps of skew,
against 327.5 ps and 52.6 ps on the placement estimate
(runs/cts_tree_trials.rst).

Sign-off
========

``make signoff`` then ran the sign-off command on the eco variant
(``-D variant=eco``, ``-j 10``, ``--record``, 22 min) beside the project's
own checks, on commit b8e58c8 with an empty pending list. Every check passed
but DRC, so the verdict was SIGNOFF FAIL. The DRC miss is one marker::

    FAIL  drc          3 of 4 items passed, 918 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (81.54, 212.05) in pwb; stock blocks have none
            note: the deck ran on 74 of the die's 368 windows; --seed draws others

The router's only via within 0.15 µm of the marker is a V1 of net
clk_tree_l1_119 at (81.549, 212.031) µm, on the CLK pin of the clock-gate
clone u_merge_table/g_entry[1].u_clock_gate/u_cell_clone8
(ICGx8DC_ASAP7_75t_SL). The cell's layout holds 19 V1 shapes of its own. The
deck's rule, which applies only to two V1 with 5 nm M2 end-caps, has no
counterpart in the technology LEF, so detailed routing cannot see it. The
miss was repaired by the eco stage (run signoff_e463f75, below). The other
294 windows of the die were not judged in either run.

The following table gives each check's outcome.

=============  =======  =======================================================
Check          Outcome  Figure or note
=============  =======  =======================================================
lock, design   pass     locked limits equal, 14 of 14
bench          pass     16 of 16, 8.0 elements in and out per cycle, 9 cycles
coverage       pass     lines 99.6%, branches 98.5%
mutants        pass     30 of 30 and 20 of 20 caught
size           pass     83,338 cells after synthesis
structure      pass     3 constant outputs and 40 unread inputs listed
equiv          pass     with scan held off
rtl            pass     7 of 7, 17 of 33,689 compare points by 20,000 random
                        cycles
gatesim        pass     24 of 24
crossings      pass     10 of 10
placement      pass     4 of 4, 87,321 placed cells, 50.3%
macros, grid   pass     15 of 15 and 7 of 7
routing        pass     6 of 6, 0 opens and shorts, 835,963 µm of wire
power          pass     103.4 mW at SS on the workload run, 79.4 mW of it
                        in the macros (estimate, macro views)
ir             pass     1.17% on VDD, 1.27% on VSS, worst at
                        clk_tree_l1_109_buffer
lvs            pass     metal traced to the cells' pins, no device extracted
drc            fail     1 V1.S.2 marker in 74 of 368 windows
parasitics     pass     3 of 3
corners        pass     11 of 11
slack          pass     36 of 36, worst setup +16.2 ps, worst hold +5.3 ps
clocks         pass     clock slew 35.9 ps at TT, port skew 18.8 ps of 58.8
electrical     pass     13 of 13, every scan output through its own buffer
sdc            pass     23 of 23
constrained    pass     19 of 19, 45,964 timed endpoints
exceptions     pass     18 exceptions, each with its reason
goals          pass     5 of 5, die 35,522.9 µm²
record         n/a      17 figures written to runs/signoff.csv
=============  =======  =======================================================

The project's own checks all passed (``build/checks/summary.txt``):
floorplan and scan, four-state reset on the RTL and the routed netlist, scan
shift through all eight chains (1,488 or 1,489 flops on chains 0 to 6 and 58
on chain 7), clock insertion 299.0 ps and skew 52.2 ps, SLVT share 1.4% (1,214
of 87,321 cells), approved cells, and every self-test.

Worst paths
===========

The worst path of each mode and kind, as the sign-off command reported it:

==============  ======  ========  ======================================================
Check           Mode    Corner    Slack and path
==============  ======  ========  ======================================================
Setup           func    SS        +16.2 ps, a_miss[2] to the ENA of entry 8's clock gate
Setup           shift   SS        +451.5 ps, APB counter_select[1] to counter_value[1]
Output setup    func    SS        +192.9 ps, release_lane[18] to release_pa[63]
Hold            func    FF        +5.3 ps, s1_element_valid[5] to sort_elem_slot[17]
Hold            shift   FF        +5.3 ps, the same path
Output hold     func    FF        +45.4 ps, release_index[66]
==============  ======  ========  ======================================================

The worst func setup path at SS runs from the miss flags of stage A through
the victim choice to an entry's clock-gate enable::

     1    2.6218    0.0251    0.0103    0.0103 ^ clk (in)
     1   21.3673    0.0158    0.0262    0.0364 ^ clk_tree_port_0_buffer/Y (BUFx24_ASAP7_75t_SL)
     2   19.7443    0.0259    0.0590    0.0954 ^ clk_tree_root_0_buffer/Y (BUFx16f_ASAP7_75t_SL)
     2   15.0462    0.0196    0.0352    0.1306 ^ clk_tree_l4_1_buffer/Y (BUFx16f_ASAP7_75t_SL)
     4   33.1983    0.0300    0.0334    0.1640 ^ clk_tree_l3_2_buffer/Y (BUFx24_ASAP7_75t_SL)
     8   40.3202    0.0363    0.0496    0.2136 ^ clk_tree_l2_5_buffer/Y (BUFx24_ASAP7_75t_SL)
     8   35.0043    0.0348    0.0442    0.2578 ^ clk_tree_l1_36_buffer/Y (BUFx16f_ASAP7_75t_SL)
    20   13.6452    0.0231    0.0259    0.2837 ^ u_merge_table/u_a_clock_gate/u_cell_clone11/GCLK (ICGx8DC_ASAP7_75t_SL)
                    0.0235    0.0018    0.2855 ^ u_merge_table/a_miss[2]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
     8   14.4161    0.0518    0.0779    0.3634 v u_merge_table/a_miss[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
     ...
     2    6.1235    0.0424    0.0473    1.3027 ^ load_slew19951/Y (BUFx2_ASAP7_75t_L)
                    0.0427    0.0022    1.3048 ^ u_merge_table/g_entry[8].u_clock_gate/u_cell/ENA (ICGx8DC_ASAP7_75t_SL)
                                        1.3048   data arrival time
     ...
                    0.0485    0.0099    1.4065 ^ u_merge_table/g_entry[8].u_clock_gate/u_cell/CLK (ICGx8DC_ASAP7_75t_SL)
                             -0.0350    1.3715   clock uncertainty
                              0.0285    1.4000   clock reconvergence pessimism
                             -0.0790    1.3210   library setup time
                                        0.0162   slack (MET)

The clock report of the sign-off command, at SS unless named:

==========================  =========================================================
Figure                      Value
==========================  =========================================================
Mean clk arrival            245.9 ps at SS, 198.6 ps at TT, 174.4 ps at FF
clk skew                    48.2 ps
Port register skew, clk     18.8 ps against 58.8 ps, 1,959 port registers
Clock slew at TT            35.9 ps against 60 ps, 0 of 10,499 pins over
==========================  =========================================================

DRC repair and the passing sign-off (run signoff_e463f75)
=========================================================

A second sign-off on commit d3140d6, with the marker in the pending list,
was stopped after two minutes in favour of a repair. The eco stage now moves
the clock-gate clone under the marker by one free site before it routes the
changed nets, so the clone's pins get new access points (commits fda79b8 and
e463f75). The first try stopped at once, because Tcl list parsing removed
the escaped brackets of the instance name (``eco: no instance``). The second
ran the same repair as before and then::

    eco: u_merge_table/g_entry\[1\].u_clock_gate/u_cell_clone8 moved by 0.054 um
    eco: 284 nets to route again

The incremental route ended with no violation after four passes (339, 24,
16, 0). ``make signoff`` then judged the new eco variant on commit fa82c49
with an empty pending list (``-j 8``, ``--record``, 21 min)::

    PASS  drc          3 of 3 items passed, 1149 s
    SIGNOFF PASS pwb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed with the figures of the table above to the digits
shown, and every own check and self-test passed (``PASS  signoff, exit 0``
in ``build/checks/summary.txt``). The moved cell changed the wire length by
2 µm. The DRC deck still judged 74 of the die's 368 windows, with the 50,919
markers of the 15 rules that stock blocks break too left out.

==========================  ==================  ==================
Figure                      signoff_7a1b1f9     signoff_e463f75
==========================  ==================  ==================
Verdict                     FAIL (drc)          PASS
V1.S.2 markers              1                   0
Setup, func, SS             +16.2 ps            +16.2 ps
Hold, FF                    +5.3 ps             +5.3 ps
Insertion and skew, clk     299.0 and 52.2 ps   299.0 and 52.2 ps
Nets routed again by eco    280                 284
==========================  ==================  ==================

The sign-off command's release bars (``--release``, ``-j 6``, 25 min) then
ran on the same database and commit 3965e25, beside ``make views``, with the
record check comparing the run to ``runs/signoff.csv``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pwb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
