=======================
PWB Integration Notes
=======================

1 Block
=======

The page-walk batcher ``pwb`` is a hard block placed once per vector core in
the MMU complex, between the core's vector load unit on its west edge and the
L2 walker port on its east edge. It is signed off flat as one level. Its
behaviour at the ports is given in doc/interface.rst, and its design and
derived budgets in doc/specification.rst.

2 Clocks
========

The block takes two clocks, listed below. They are asynchronous to each other,
and the block contains every crossing between them.

=========  ===================  ===================  ======================
Clock      func mode            shift mode           Domain
=========  ===================  ===================  ======================
clk        850 MHz (1.176 ns)   100 MHz              load unit, L2 port
apb_clk    100 MHz              100 MHz              APB
=========  ===================  ===================  ======================

clk is the mesh rate, DDR5-6800 divided by 8. The clk tree inside the block has
at most 350 ps of insertion delay and 80 ps of skew at SS. The load unit and the
L2 side must balance their trees to the same insertion, so that the port
budgets of section 4 hold.

3 Resets
========

Both resets are active low and sampled by synchronizers inside the block, and
both the assertion and the release are synchronous. Both clocks must therefore
run while either reset is asserted, because a reset takes effect only at the
edges of its own clock. Each reset must stay asserted for at least 8 apb_clk cycles
(80 ns). Power-up proceeds as follows.

#. Apply the supplies and start both clocks.
#. Hold ``rst_n`` and ``apb_rst_n`` low for at least 80 ns with both clocks
   running.
#. Release the two resets in either order.
#. Wait for ``intake_ready`` before sending beats. Walks start after a
   256-cycle sweep of the page-walk cache.

Either reset can also be asserted alone at any time. A reset of ``rst_n``
discards every element in the block without answering it, so the load unit
must be reset with ``rst_n``, or drop its in-flight gathers, and the L2 side of
the walker port must be reset with ``rst_n`` (section 6). The APB requester should be reset
with ``apb_rst_n``. In shift mode the reset synchronizers are bypassed and the
pins act directly.

4 Port Budgets
==============

The external delays below apply to inputs and outputs alike, at SS, relative
to the balanced clock. Inside the block every output comes from a flop near its
pin.

=======================  ===========  ===========================  =========
Interface                Edge         Ports                        Delay
=======================  ===========  ===========================  =========
Vector load unit         west         ``intake_*``, ``release_*``  470 ps
L2 walker port           east         ``l2_*``                     590 ps
APB                      south        ``apb_*``                    4.5 ns
Scan (shift mode)        south        ``scan_*``                   4.5 ns
=======================  ===========  ===========================  =========

The load unit's side must meet the 470 ps on its own flops, and the path across
the MMU complex must meet the 590 ps. ``intake_ready`` and ``release_valid`` come
straight from flops, so neither side needs a combinational path through the
block.

5 Load Unit
===========

The load unit drives the intake and takes the release, both valid/ready, and
keeps the beat rules of doc/interface.rst, section 3.1. It supplies
``intake_user``, ``intake_sum`` and ``intake_mxr`` with each beat from the
privilege of the issuing instruction. Software must write FLUSH after it
changes a root table or a PTE that may have been used. The release returns
every element in intake order on the lane on which it arrived, and
``release_ready`` may be held low for any time.

6 L2 Side
=========

The L2 side takes 8-byte PTE reads with a 3-bit id and must return exactly one
response per accepted request, with the request's id and in any order. It
sets ``l2_rsp_error`` when a read fails. ``l2_rsp_ready`` is high whenever the
block is out of reset, so responses are never held. At most 8 reads are
outstanding.

The L2 side must be reset with ``rst_n``. It must drop every read that it has
accepted and every response that it has not delivered before the block's L2
ports open after ``rst_n``, which is no earlier than the fourth clk edge after
the pin rises. The block matches responses by id only, so it cannot tell a late
response from the answer to a new read with the same id.

7 Pins and Power
================

The signal pins are placed by edge as listed below. The west order is the load
unit's and is given in doc/interface.rst, section 10.

=======  =====  =========================================  ========
Edge     Pins   Ports                                      Layers
=======  =====  =========================================  ========
West     1139   intake and release, lanes 0 to 7 from      M4, M6
                south to north
East     127    L2 walker port                             M4, M6
South    110    APB, ``clk``, ``rst_n``, ``apb_clk``,      M5, M7
                ``apb_rst_n``, scan
=======  =====  =========================================  ========

Signals inside the block route on M1 to M7. M8 and M9 carry only power, and
the block's VDD and VSS pins are its M9 straps, reached from above. The static
IR drop inside the block stays within 2.5% of the supply per rail (15.75 mV at
0.63 V) measured from those pins. The block is signed off flat and takes the
whole 2.5% as its share, so any drop in the grid above the M9 pins must be
budgeted by the integration on top of it.

8 Hand-off Views
================

The block is handed off as the views below. SRAM timing in the Liberty model
and the SPEF-based timing rests on typical-only macro views, so those arcs are
estimates.

=================================  ============================================
View                               Content
=================================  ============================================
GDS                                routed layout of ``pwb``
LEF                                abstract with pins, M8 and M9 power straps
                                   and routing obstructions for M1 to M7
Liberty                            timing model of the block at SS and FF
Netlist                            routed Verilog netlist
SPEF                               parasitics of the routed block
SDC                                constraints of the func and shift modes
``scripts/approved_cells.py``      derives the approved cell list from the
                                   installed libraries
=================================  ============================================

``make views`` builds them from the routed database into ``build/views/`` as
``pwb.gds``, ``pwb.lef``, ``pwb.v``, ``pwb_slow.spef``, ``pwb_fast.spef``,
``pwb_func_slow.lib``, ``pwb_func_fast.lib``, ``pwb_func.sdc`` and
``pwb_shift.sdc``. Each Liberty model covers func mode at one corner and is
written in a session that reads only that corner's cell libraries, with the
extracted parasitics and the clock tree propagated. Its arcs include the
block's derates of 5% on cells and nets and 10% on the SRAMs. The model is
written without driving cells on the inputs, because the top times its own
drivers, ``clk`` included. The kit's extraction rules hold one RC corner, so
both SPEF files contain the same parasitics. The SDC files read the port budget
helper of the sign-off installation (``/opt/signoff/sdc.tcl``) and must be
read with it.

9 Test
======

The block has eight scan chains, split by clock domain, with chains 0 to 6 on
clk and chain 7 on apb_clk. In shift mode ``scan_mode`` and ``scan_enable`` are
1 and both clocks run at 100 MHz. The scan flops have only a QN output, so each
chain may invert, and its polarity is given by the chain definition of the
netlist.
