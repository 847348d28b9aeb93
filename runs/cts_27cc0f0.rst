==================================
Clock tree on RTL 27cc0f0, stopped
==================================

``make cts`` ran on commit 27cc0f0, whose merge table still had the bypass
claim on the stall path (placed at -231.7 ps, see place_rtldaea775.rst). It
was the first tree built by the flow itself on the full design, at 8
threads, and was stopped during hold repair after 62 minutes of the CTS
step. Its results were not kept.

The tree builder again split the clock into a macro tree and a register
tree::

    [INFO CTS-0011]  Clock net "clk" for macros has 88 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 3097 sinks.

The 88 macro-tree sinks are the 20 SRAM clock pins and the 68 clock gates.
The 3,097 sinks are the flops on the ungated clock, and 71 gated nets got
trees of their own below the gates.

After the SDC was read again on the tree, the worst endpoints were clock-gate
enables. Repair ran 1,300 iterations on setup and stopped short::

    [INFO RSZ-0094] Found 1592 endpoints with setup violations.
           0* ... WNS -467.327 ... u_merge_table/g_entry\[21\].u_clock_gate/u_cell/ENA
        final ... WNS -136.655 ... u_sorter/u_s2_clock_gate/u_cell/E
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 8680 endpoints with hold violations.
         1740 |   0 | 1191 | 0 | +1.4% | -152.023 | -169655.359 | u_park/skid_word[0][19]$_DFFE_PP_/SI

================================  ===============  ==============
Figure                            After the tree   When stopped
================================  ===============  ==============
Setup WNS, SS, propagated         -467 ps          -137 ps
Setup failing endpoints           1,592            1,027
Hold failing endpoints (10 ps)    8,680            repair running
Hold WNS                          -152 ps          -152 ps
Hold buffers                      0                1,191
================================  ===============  ==============

Diagnosis
=========

A clock gate's enable is checked at the gate's clock pin, which sits on the
macro tree near the root, so an enable from a flop of the register tree loses
the whole latency of the gated branch. The enables of the S1, S2 and A gates
and of the table's entry gates come from the stall and allocate logic, which
has no such margin.

Most hold misses were on scan-in pins. The chains were ordered by place
alone, so neighbours on a chain were often on different gated branches:
5,706 steps of the chains crossed from one clock net to another.

Fix
===

The chains now keep the flops of one clock net together along each
column's path. On the placed database of this run that cut the steps
between clock nets from 5,706 to 191, for 53% more chain wire (31.6 mm to
48.4 mm). The gate enables went to the RTL owners, and hanging the SRAM
clock pins and the gates on the register tree is the next change to the
tree.

Not measured: insertion delay, skew, the fast corner and any routing.
