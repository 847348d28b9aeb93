==========================
Clock tree trial, stopped
==========================

To try the clock-tree hook before the RTL met placement, the 24-entry
placement of commit 7c5c7bb went through resizing, detailed placement and
CTS in a separate flow variant at 4 threads. The run was stopped during hold
repair and decided three things.

The hook worked. With ``SKIP_CTS_REPAIR_TIMING = 1`` the SDC was read again
after ``set ::clock_tree_built 1``, at_mean_arrival gave reference pins on
the built tree, and repair followed::

    [INFO RSZ-0094] Found 5632 endpoints with setup violations.
           0* ... WNS -353.130 ... u_merge_table/g_entry\[8\].u_clock_gate/u_cell/ENA
        2551+ ... WNS  -22.191 ... u_sorter/sort_page_vpn\[85\]$_DFF

The worst endpoints after the tree were clock-gate enables, which are timed
against the gate's own clock pin near the root of the tree, so they lose the
insertion delay that the flops gain. Enables of gates must come from flops
or short logic.

The tree builder put the 20 macro clock pins and the 48 clock gates on one
macro tree (``Clock net "clk" for macros has 68 sinks``) and the 5,707 direct
flops on another, so the two trees are balanced apart.

Hold repair found 3,885 endpoints, the worst at -89 ps on scan-in pins
(``u_merge_table/g_entry[21].ppn[20]/SI``), and had inserted over 2,100
buffers when it was stopped. The chains connect neighbouring flops QN to SI
with no logic, so every skew between neighbours shows as hold.

==============================  =============  ==============
Figure                          Before repair  When stopped
==============================  =============  ==============
Setup WNS, SS, propagated       -353 ps        -22 ps (setup done)
Hold WNS                        -89 ps         -89 ps
Hold buffers                    0              2,165
==============================  =============  ==============

Not measured: insertion delay, skew, hold at the fast corner, routing.
