========================================================
Wire RC calibration against the routed run route_2c878a4
========================================================

Run route_2c878a4 (commit 2c878a4, RTL c580d37) read setup +0.3 ps after
global routing and -77.0 ps, -3.28 ns of total negative slack, in the final
report with extracted parasitics. Both figures rest on the same netlist, so
the loss lies between the wires as estimated and as routed. Placement and
global routing estimate them with the platform's ``setRC.tcl``, a fit to
other designs. It was fitted again here, layer by layer, to the extraction of
this run.

``scripts/rc_calibrate.py --run route_2c878a4`` ran at 4 threads in 250 s
with 1.3 GB peak. It measured the routed centre-line length of every net on
each layer and its vias on each cut layer from the wires of ``6_final.odb``,
and took each net's capacitance (ground and coupling) and resistance from the
flow's OpenRCX extraction ``6_final.spef``. That SPEF carries no pin
capacitance. A non-negative least-squares fit over all 91,312 routed nets gave
the capacitance of each layer from wire length alone, and its resistance from
wire length after the platform's via resistance was taken off. Sign-off's
extraction of the eco variant (run signoff_1a1cea5, 91,489 nets on nearly the
same wires) was fitted the same way for comparison. The script writes
``flow/layer_rc.tcl``.

Units
=====

``set_layer_rc`` and ``set_wire_rc`` take the units of the first Liberty file
read. The ASAP7 libraries give ps, fF and kohm (``report_units``), so every
value below is in kohm/um, fF/um and kohm per via. The routed
database agrees. Its technology gives M2 0.832 ohm per square and 0.01025
pF/um² on a wire of 0.018 um, which is 46.2 ohm/um and 0.1845 fF/um, the
platform's M2 values read in those units.

Per-layer values
================

The following table compares the platform's values with the fit. Share is
each layer's part of the 895,202 um of routed wire.

=====  ======  ==========  ==========  ==========  ==========  ==========
Layer  Share   R platform  R fitted    C platform  C fitted    C sign-off
                                                               extraction
=====  ======  ==========  ==========  ==========  ==========  ==========
M1     0.0%    0.07042     kept        1e-10       kept        n/a
M2     13.7%   0.04623     0.03150     0.1845      0.1994      0.1990
M3     30.3%   0.03633     0.03184     0.1540      0.1649      0.1655
M4     19.1%   0.02031     0.01840     0.1894      0.2056      0.2055
M5     22.5%   0.01930     0.01914     0.1716      0.2039      0.2037
M6     6.7%    0.01186     0.01197     0.1761      0.1743      0.1737
M7     7.8%    0.01253     0.01260     0.1470      0.2058      0.2054
=====  ======  ==========  ==========  ==========  ==========  ==========

The platform's capacitance is 7 to 8% low on M2 to M4, 16% low on M5, 1%
high on M6 and 29% low on M7. Its resistance is 47% high on M2, 14% on M3 and
10% on M4, and within 1% on M5 to M7. The fit of sign-off's extraction agrees
within 0.4% for capacitance and 0.03% for resistance. M1 carries no routed wire (the
router starts on M2 and reaches M1 pins by vias only), so M1 keeps the
platform's placeholder.

Vias carry 47.4% of the extracted resistance. A free fit of the via
resistance gave 17.5 to 17.8 ohm on V1 to V3, 12.2 on V4 and V5 and 8.6 on
V6, 2 to 5% above the platform's 17.2, 11.8 and 8.2 ohm. The extraction takes
via resistance from those same platform figures in the database, so the fit
can only confirm them, and ``flow/layer_rc.tcl`` keeps them.

Fit quality on the routed lengths, as the ratio of model to extraction per
net:

===================================  ======  ======  ======  ======
Model                                p10     p50     p90     Total
===================================  ======  ======  ======  ======
Platform C, all nets                 0.762   0.928   1.211   0.906
Fitted C, all nets                   0.826   1.004   1.308   1.013
Fitted C, nets of 10 um and more     0.906   1.001   1.221   n/a
Platform R, all nets                 1.012   1.065   1.146   1.083
Fitted R, all nets                   0.987   0.996   1.006   0.999
===================================  ======  ======  ======  ======

The remaining spread of capacitance is what a figure per layer cannot
follow, mainly coupling, which depends on the neighbours, and on short nets
the vias and pin access.

Placement wire model
====================

The ``set_wire_rc`` values are the fitted layer values weighted by the routed
length of each kind of net on each layer.

============================  ==========  ==========  =====================================
Nets                          R           C           Layer usage
============================  ==========  ==========  =====================================
Signal, platform              0.03232     0.1733      n/a
Signal, fitted                0.02348     0.1901      M2 14%, M3 30%, M4 19%, M5 23%,
                                                      M6 7%, M7 8%
Clock, platform               0.05140     0.1446      n/a
Clock, flow (``-layer M5``)   0.01930     0.1716      M5
Clock, fitted                 0.02556     0.1873      M2 18%, M3 38%, M4 23%, M5 15%,
                                                      M6 5%, M7 1%
Clock trunk only, fitted      0.01749     0.1993      M4 31%, M5 44%, M6 16%, M7 7%
============================  ==========  ==========  =====================================

Only the 82 trunk nets of the clock, which drive tree cells alone, are on
M4 to M7 (97% of their 4,371 um). The clock layer range of the global route
held for these only. The 750 leaf nets that reach the flops and macros
(25,761 um, 85% of the clock wire) have 64% of their wire on M2 and M3, like
signal nets. The ``-clock`` value in ``flow/layer_rc.tcl`` is weighted over
all 832 clock nets, as ``estimate_parasitics -placement`` applies it to all
of them.

Net-level correlation
=====================

``estimate_parasitics -global_routing`` and ``-placement`` ran on
``5_1_grt.odb`` from the global route saved in it, once with the platform's
values and once with ``flow/layer_rc.tcl``, and their SPEF was compared net
by net with ``6_final.spef``. All 91,312 nets are in both. Signal nets are
binned by routed length. The delay is the largest Elmore delay from the
driver to a load, with the SS Liberty pin capacitance of the loads and the
coupling capacitance grounded, over the nets whose extracted delay is 1 ps or
more (14,717 signal and 649 clock nets). The script's lines for the long
nets read::

    global route, platform, signal 50-200 um    5571  0.765  0.861  1.041  0.869 ...
    global route, calibrated, signal 50-200 um  5571  0.888  0.974  1.179  0.995 ...

The following table gives the capacitance of the global-route estimate over
the extracted capacitance.

======================  ======  ======  ======  ======  ======  ======  ======
Nets                    Count   Platform                Calibrated
----------------------  ------  ----------------------  ----------------------
\                               p50     p90     Total   p50     p90     Total
======================  ======  ======  ======  ======  ======  ======  ======
Signal, under 10 um     72,971  1.346   3.138   1.217   1.450   3.381   1.313
Signal, 10 to 50 um     11,906  0.940   1.211   0.953   1.024   1.321   1.045
Signal, 50 to 200 um    5,571   0.861   1.041   0.869   0.974   1.179   0.995
Signal, 200 um and up   32      0.839   0.906   0.839   0.965   1.022   0.974
Signal, all             90,480  1.198   2.835   0.939   1.295   3.053   1.050
Clock, all              832     1.091   1.335   1.040   1.179   1.448   1.138
======================  ======  ======  ======  ======  ======  ======  ======

The next table gives resistance (R) and Elmore delay (D) of the global-route
estimate over the extraction.

======================  ======  ======  ======  ======  ======  ======  ======  ======
Nets                    R platform      R calibrated    D platform      D calibrated
----------------------  --------------  --------------  --------------  --------------
\                       p50     p90     p50     p90     p50     p90     p50     p90
======================  ======  ======  ======  ======  ======  ======  ======  ======
Signal, under 10 um     1.527   2.292   1.349   2.057   0.956   1.249   0.800   1.114
Signal, 10 to 50 um     1.089   1.242   0.974   1.135   0.986   1.376   0.894   1.343
Signal, 50 to 200 um    1.037   1.106   0.966   1.046   1.015   1.493   1.014   1.610
Signal, 200 um and up   1.018   1.070   0.984   1.021   0.902   1.111   0.985   1.239
Signal, all             1.388   2.199   1.217   1.979   0.995   1.417   0.935   1.443
Clock, all              1.230   1.379   1.084   1.210   1.224   1.643   1.077   1.546
======================  ======  ======  ======  ======  ======  ======  ======  ======

The placement estimate, which the repair ahead of global routing uses
(``flow/route_pre.tcl``), compares as follows. The flow row is the platform
with ``set_wire_rc -clock -layer M5``. The total capacitance of the signal
nets goes from 0.883 to 0.968 of extraction.

======================  =============  =============  =============  =============
Nets                    C p50,         C p50,         Delay p50,     Delay p50,
                        platform       calibrated     platform       calibrated
======================  =============  =============  =============  =============
Signal, 10 to 50 um     0.905          0.993          0.782          0.605
Signal, 50 to 200 um    0.841          0.923          1.140          0.889
Signal, 200 um and up   0.776          0.851          1.277          1.008
Signal, all             0.997          1.094          0.902          0.700
Clock, all              1.007          1.112          0.697          0.557
Clock, all, flow        1.014          n/a            0.698          n/a
======================  =============  =============  =============  =============

Cause
=====

With the platform's values the global-route estimate gave the long signal
nets 14 to 16% less capacitance than extraction (median 0.861 from 50 to 200
um and 0.839 above), while it overstated their resistance. Repair after
global routing thus saw the nets on which wire load matters most about a
seventh lighter than routed. On the worst path of the final report of
route_2c878a4, the AO21x1 ``u_merge_table/_88676_`` drives the net
``u_merge_table/_40391_``, 53.7 um of wire with 97% of it on M6 and M7. Its
wire capacitance compares as follows.

================================  ==========  ==========
Source                            C, fF       Ratio
================================  ==========  ==========
Extraction                        12.63       1
Global route, platform            8.53        0.68
Global route, calibrated          10.61       0.84
Placement, platform               6.46        0.51
Placement, calibrated             7.08        0.56
================================  ==========  ==========

With the fitted values the median on nets of 10 um and more is 0.97 to 1.02
of extraction and the total 0.97 to 1.05. Nets under 10 um, which are 80%
of the nets but carry little delay, are overstated by the global-route
estimate, because it connects each pin to the centre of its routing cell. That pessimism
grows from 1.22 to 1.31 in total with the fitted values.

The wire part of the delay follows resistance more than capacitance, and the
fitted resistance is lower, so the median Elmore ratio on nets of 10 to 50 um
falls from 0.99 to 0.89. Half of the extracted resistance is in vias, whose
places along the net the estimate does not follow. This delay is a few ps on
these nets, while the load capacitance sets the driver's delay.

Not done
========

- ``flow/layer_rc.tcl`` is not read by the flow yet, and no flow run has used
  it, so its effect on slack after routing is not measured. The flow reads it
  when ``LAYER_PARASITICS_FILE`` names it, which replaces the platform's
  ``setRC.tcl`` wherever a stage loads its design. ``detail_place.tcl`` of
  the flow sources the platform file again for its own report, and
  ``flow/cts_pre.tcl`` still overrides the ``-clock`` value with
  ``set_wire_rc -clock -layer M5``.
- The placement estimate stays 8 to 15% low on nets of 50 um and more with the
  fitted values, because the routed length exceeds the Steiner length. No
  detour factor was fitted.
- The delay comparison uses Elmore delays from the SPEF networks. No timing
  analysis with the estimated and extracted parasitics was compared path by
  path.
- The fit rests on one routed run and one set of extraction rules, which
  give the same parasitics at every corner (sign-off's SS, FF and TT files are
  identical). The capacitance per micron includes coupling at this run's
  routing density.
- M1 and the vias keep the platform's values, for the reasons above.
