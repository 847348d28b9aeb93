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

clk is the mesh rate, DDR5-6800 divided by 8. Both clocks enter on the south
edge, ``clk`` at its middle, and each drives an SLVT port buffer beside its
pin, which heads the block's own tree. The clk tree has at most 350 ps of
insertion delay and 80 ps of skew at SS. The routed tree of run
signoff_ef3e899 measured the figures below with extracted parasitics, from
the ``clk`` pin (driven by a BUFx2) to the clock pins.

===========================  ==============  ==============  ==============
Figure                       SS              TT              FF
===========================  ==============  ==============  ==============
Latest register, clk         299.0 ps        n/a             n/a
Skew over every clk sink     51.9 ps         n/a             n/a
Mean register arrival, clk   246.1 ps        198.9 ps        174.6 ps
Mean register arrival,       71.5 ps         54.6 ps         45.6 ps
apb_clk
===========================  ==============  ==============  ==============

The first two rows come from ``scripts/check_clock_tree.py`` (5% late
derate, registers, clock gates and the 20 macro clock pins) and the mean
arrivals from the sign-off command, against which the port budgets of
section 4 count. The chip's tree must balance the block to the mean arrival
at each corner, as it balances its neighbours, so that the port budgets
hold. Figures that involve the macros' clock pins rest on the macros'
typical views and are estimates.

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

Each scan input and output counts from the balanced clock of its chain.
``scan_enable`` reaches the registers of both clocks, and its 4.5 ns count
from the balanced arrival of clk in both domains. The shift SDC launches it
from a virtual tester clock, ``scan_clock``, whose latency is that arrival.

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
the block's VDD and VSS pins are its M9 straps (14 shapes each), reached from
above. The static IR drop inside the block stays within 2.5% of the supply per
rail (15.75 mV at 0.63 V) measured from those pins. Run signoff_ef3e899 measured
1.17% (7.4 mV) on VDD and 1.27% (8.0 mV) on VSS, with ideal supplies at the M9
pins. The block uses 1.27% of the chip's 2.5%, which leaves 1.23% for the grid
above the M9 pins.

The block's power on the sustained workload at SS is given below, from the
power check of run signoff_ef3e899. Budget a batcher at 56.1 mW. The sign-off
figure of 103.4 mW counts the macros twice, once with their Liberty power
(47.4 mW, typical-only views) and once with their stated figures (8 x 2.5 mW
and 4 x 3 mW). The IR drop above was analysed at 103.4 mW and is therefore
conservative.

=====================================  ========
Part                                   Power
=====================================  ========
Flops                                  8.0 mW
Clock tree buffers                     6.6 mW
Clock gates                            2.7 mW
Other logic, hold buffers included     6.7 mW
Logic                                  24.1 mW
Macros at their stated figures         32.0 mW
Block                                  56.1 mW
=====================================  ========

The logic's power by unit is in section 7.2 of the specification. The macro
figures are estimates, so the block figure is too.

8 Hand-off Views
================

The block is handed off as the views below. ``make views`` builds them from
the routed database of the eco variant (``6_final.odb``) into
``build/views/``, and runs a check on each of them. A view whose check fails
is not fit for hand-off. The reports of the checks and of their self-tests
are kept in ``build/views/work/checks/``. The views of this release were built
from the eco database of run signoff_ef3e899 (``runs/views_ef3e899.rst``).

=================================  ============================================
View                               Content
=================================  ============================================
``pwb.gds``                        routed layout, the file judged by sign-off
``pwb.lef``                        abstract with pins, routing obstructions on
                                   M1 to M7 and the M8 grid
``pwb.v``                          routed netlist with every placed cell
``pwb_slow.spef``,                 parasitics of the routed block, the same in
``pwb_fast.spef``                  both files
``pwb_func_slow.lib``,             late timing model of func mode at SS and FF
``pwb_func_fast.lib``
``pwb_func_slow_early.lib``,       early timing model of func mode at SS and
``pwb_func_fast_early.lib``        FF, read beside the late model of its corner
``pwb_func_slow.sdc``,             constraints of each mode and corner in
``pwb_func_fast.sdc``,             plain SDC
``pwb_shift_slow.sdc``,
``pwb_shift_fast.sdc``
``scripts/approved_cells.py``      derives the approved cell list from the
                                   installed libraries
=================================  ============================================

SRAM macros have typical views only, and the block's constraints derate them
by 10%. Every figure whose path passes a macro is therefore an estimate, and
each check below marks such figures.

8.1 GDS and Netlist
-------------------

``pwb.gds`` is a copy of the eco variant's ``6_final.gds``. The sign-off
report records the SHA-256 of every file that it read, and the GDS and the
database must match the files on which its DRC and LVS ran. The check reports
the verdict of that run, which is open while the block is not signed off, and
its self-test changes one byte of the GDS, which must fail.

``pwb.v`` is written from the routed database, so it contains the fillers,
decaps and tap cells that the flow's ``6_final.v`` leaves out. The views step
requires the instance count of every master to be that of the database, and,
without the physical-only cells, the netlist to equal ``6_final.v`` statement
for statement, which is the netlist that sign-off simulates and compares. The
approved-list check of ``scripts/approved_cells.py`` runs on it with the three
SRAM masters allowed beside the list, and its self-test, one buffer replaced
by the fractional ``HB1xp67``, must fail. The physical-only cells have no
Liberty view, so a timer reads them from the cell LEF files.

8.2 LEF Abstract
----------------

The abstract is written by OpenROAD's ``write_abstract_lef`` and its
obstructions are then drawn again. Signals route on M1 to M7, and each of
these layers is obstructed over the whole outline, as in the kit's macro
abstracts. The tool alone bounds each layer by the shapes on it, which leaves a
strip along the north edge open. M8 and M9 carry only the grid. The M9 straps
are the ``VDD`` and ``VSS`` pins, and every M8 strap is an obstruction of its
own extent, so the top can route M8 between the straps. The size is the frozen
outline of 154.602 µm by 229.770 µm.

The check (``scripts/check_views_lef.py``) reads the database again and fails
on any difference from the abstract:

- every pin of the database, and no other, with its direction, use, layer and
  rectangles, exactly on the 1 nm grid;
- M1 to M7, and every layer that a wire or a cell of the block uses, covered
  over the whole outline;
- every grid shape on M8 and M9 covered by an obstruction or a supply pin;
- the size equal to the frozen outline, the origin at 0 0, and no obstruction
  outside the outline.

Its self-test moves one signal pin by 0.5 µm, which must fail.

8.3 Parasitics
--------------

The SPEF is extracted from the routed database by OpenRCX with the kit's
extraction rules. Those rules hold a single RC corner, with no minimum or
maximum RC, so ``pwb_fast.spef`` is a copy of ``pwb_slow.spef`` and both files
carry the same parasitics. The SS and FF corners differ only in their cell
libraries. Sign-off extracts its own parasitics from the same database.

8.4 Liberty Models
------------------

Each corner has a late model and an early library, both written in one
OpenROAD session of their own that reads only that corner's cell libraries,
the macros' typical views, the routed database and the SPEF, with the func
constraints and every clock propagated. Two lines of the
constraints are left out. A driving cell on the clock port would be counted
into every arc by ``write_timing_model``, and the top times its own drivers.
The output load is left out because each output table runs over the load that
the top adds.

``write_timing_model`` leaves out the timing derates and builds each output
table from the driver's arc alone, without the resistance of the port wire.
The same session therefore measures the port timing with the derates of the
constraints (5% on cells and nets, 10% on the SRAMs), and
``flow/views/derate_model.py`` sets these figures into both libraries:

- setup and hold of every input, with the data at the port at time zero, an
  ideal input slew and the clock edge at its port;
- clock to output and output slew at external loads of 0, 2.88, 5.76, 11.52,
  23.04, 46.08 and 92.16 fF, late in the late model and early in the early
  library, each table indexed by the model pin's own capacitance plus that
  load, as a timer adds the two;
- the earliest and latest clock latency at the registers.

The early library (library ``pwb_func_slow_early`` or ``pwb_func_fast_early``)
holds the same cell ``pwb``, pins, setup, hold, clock latency and pin
capacitance as the late model. Only its clock-to-output and output slew tables
differ. Each early figure is at most the late one at the same load, and
``derate_model.py`` reports every point that it lowers to the late figure. In
run signoff_ef3e899 no early arrival lay above the late one. The early slew
did at 1,971 of 9,212 points at SS (by up to 2.242 ps) and at 526 points at FF
(by up to 0.851 ps), and these points hold the late slew. A top reads the two
libraries of a corner as a pair, the late one for max and the early one for
min analysis.

.. code-block:: tcl

   read_liberty -max pwb_func_slow.lib
   read_liberty -min pwb_func_slow_early.lib
   set_propagated_clock [all_clocks]

The early arrival cannot be held in the late model, because OpenSTA gives two
``rising_edge`` groups of one cell the tables of the first. The two libraries
carry different names, since a second library of the same name gives warning
STA-1140. The clock at the block's pins must be propagated, because with an
ideal clock OpenSTA takes the model's clock latency out of every
clock-to-output arc.

Setup and hold are scalars at ideal slew, so a top that drives an input with a
slow edge must allow for it. Sign-off also holds every output to the minimum
output delay of 0 ps against the mean clock arrival with the hold uncertainty
of 8 ps, so no output changes earlier than 8 ps after the mean clock arrival at
the block's registers. An arc whose path passes a macro carries the comment
``estimate`` in either library, and the library comment states how many do.

The check (``scripts/check_views_liberty.py``) times the routed database with
its SPEF flat, in a session of its own, with the block's own func constraints
without the driving cells and with their load of 10 fF. It reads each library
as a timer does and compares the figures listed below. The early library is
held to the early flat arrival of the same session.

=========================  =====================================  =========
Figure                     Library value                          Tolerance
=========================  =====================================  =========
Setup and hold, inputs     constraint at zero slew                1.0 ps
Clock to output, outputs   late table at 10 fF plus the pin's     1.0 ps
                           capacitance, against late flat
Early clock to output      early table at 10 fF plus the pin's    1.0 ps
                           capacitance, against early flat
Clock pin capacitance      pin capacitance                        0.001 fF
Early library, all but     the late model's figure                exact
clock to output
Arrival of the pair        late table for max, early table for    0.01 ps
                           min
=========================  =====================================  =========

Every port and arc that flat timing sees must be in the library, the library
must hold no arc that flat timing does not see, and every figure whose flat
path passes a macro must be marked as an estimate. The pair is read as shown
above in an OpenROAD session with the technology LEF, ``pwb.lef`` and a top of
one ``pwb`` instance, with a load of 10 fF on every output. Any warning of that
session fails the check. The self-test must fail on each of the following
inputs:

- the FF model against SS flat timing;
- the SS model with one setup arc removed;
- the SS late model given as its own early library;
- the SS early library with one hold figure raised by 0.5 ps;
- the SS early library under the late model's name, read as a pair.

The pair gave the arrivals below at ``release_pa[55]`` from the rising edge of
``clk`` with 10 fF on the output, equal to the tables that the check read
(run views_ef3e899). Over the 2,632 arrivals of each corner the largest
difference from the tables was below 0.001 ps. The early clock to output of
this pin is the furthest below the late one at both corners.

==========  =====  ==============  ==============  ==============  ==============
Corner      Edge   Late table      Max arrival     Early table     Min arrival
==========  =====  ==============  ==============  ==============  ==============
SS          rise   720.662 ps      720.662 ps      352.618 ps      352.618 ps
SS          fall   718.656 ps      718.656 ps      348.755 ps      348.755 ps
FF          rise   428.053 ps      428.053 ps      217.023 ps      217.023 ps
FF          fall   422.544 ps      422.544 ps      219.071 ps      219.071 ps
==========  =====  ==============  ==============  ==============  ==============

8.5 SDC
-------

The block's own constraints (``constraints/pwb_func.sdc`` and
``constraints/pwb_shift.sdc``) use the port budget helper of the sign-off
installation, which an integrator does not have. The hand-off SDC files need
no helper and no other file. They are written in two steps:

- ``flow/views/constraints.tcl`` reads the block's constraints at each mode and
  corner in one session on the routed database and SPEF, as sign-off reads
  them, and keeps every SDC command with the objects that it received;
- ``flow/views/plain_sdc.py`` writes the commands of each corner as one file,
  with the comments of the source above them.

A top reads each file at its own corner only. The shift SDC differs by
corner in its reference registers and in the latency of ``scan_clock``,
which is the mean clock arrival of clk at that corner (section 4).

Every value is in ps and fF (``set_units``), every object is named (ports by
name, a whole bus as ``name[*]``), the conditions of the source are resolved as
sign-off resolves them, and every exception keeps the comment that gives its
reason. ``set_propagated_clock`` is stated, which the helper sets itself. The
port budgets count from the mean clock arrival at the registers. The helper
names the register clock pin nearest that mean at each corner, which can be a
different register at SS and FF, and each file names the pick of its own
corner. A comment gives that pin and the mean.

The check (``scripts/check_views_sdc.py``) reads the plain SDC in a new
OpenROAD session with only the cell and macro LEF files, the corner's Liberty
files, ``pwb.v`` and the SPEF. It fails when the file holds a ``source``,
Tcl variables or filters, when the timer gives any warning or error from
``read_sdc`` to the end of timing, when ``check_setup`` reports otherwise than
with the block's own constraints, or when the worst setup or hold slack differs
by more than 1.0 ps from the block's own at that mode and corner. The total
negative slack may differ by 1.0 ps at each violating endpoint, since an
endpoint within that of zero may change sides. A worst slack whose path passes
a macro is marked as an estimate. Its self-test requires the block's own SDC to
be refused, and the plain func SDC without ``set_propagated_clock`` to fail at
SS.

9 Test
======

The block has eight scan chains, split by clock domain, with chains 0 to 6 on
clk and chain 7 on apb_clk. In test mode ``scan_mode`` is 1 and both clocks
run at 100 MHz. ``scan_enable`` is 1 while the chains shift, which also opens
every clock gate, and 0 in the capture cycles. The shift SDC holds
``scan_mode`` at 1 and leaves ``scan_enable`` free with its 4.5 ns budget
(section 4), so a top times the ``scan_enable`` net and both the shift and the
capture paths in that mode. The scan flops have only a QN output, so each chain may invert.
The chains of run signoff_ef3e899 are listed below, as the scan shift
simulation traced them through the routed netlist. Each ``scan_out`` pin is
driven by a buffer of its own.

=======  =========  ======  ==========
Chain    Clock      Flops   Inverting
=======  =========  ======  ==========
0        clk        1,488   no
1        clk        1,488   no
2        clk        1,489   yes
3        clk        1,488   no
4        clk        1,489   yes
5        clk        1,488   no
6        clk        1,489   yes
7        apb_clk    58      no
=======  =========  ======  ==========

The chain order follows the placement, so it is given by the netlist of each
run and not by the RTL.

10 Approved Cells
=================

Only cells of the yield-approved list may appear in the block. The list is
derived from the installed libraries, and a netlist or database is checked
against it, as follows.

.. code-block:: sh

   python3 scripts/approved_cells.py derive --out build/flow/approved
   python3 scripts/approved_cells.py check build/views/pwb.v \
       --approved build/flow/approved/approved.txt \
       --allow fakeregfile_128x64 fakeram7_256x34 fakeram_256x64

``derive`` reads ``$FLOW_HOME/platforms/asap7`` and writes ``approved.txt``
and ``dont_use.txt``. ``check`` exits with 1 and lists every instance whose
master is not on the list. The three SRAM masters are allowed beside it.

11 Open Items
=============

Release 1.0.1 is signed off (run signoff_ef3e899, SIGNOFF PASS), and no
sign-off check is open. Its DRC deck judged 74 of the die's 368 windows in the
release run and 220 in five draws on the same database. The windows that no
draw judged are open, and the census of section 11 of the specification
covers only the two patterns that later draws found in release 1.0.

The views have the following limits, which the checks of section 8 do not
remove.

- Setup and hold of the inputs are scalars at ideal input slew.
- The plain SDC files, and the late and early Liberty libraries as a pair,
  were read and checked in OpenROAD only.

Hold at the top on the block's outputs is timed from the early libraries of
section 8.4. Their early clock to output at 10 fF is up to 369.9 ps below the
late one at SS and 211.0 ps at FF (``release_pa[55]``), so a top that reads
only the late model is that much optimistic for hold.

Every figure of the Liberty models, the SPEF-based timing and the power that
passes an SRAM rests on typical-only macro views and is an estimate.

12 Release 1.1
==============

Release 1.1 adds the flush by ASID (doc/specification.rst, section 2.8) as a
functional ECO on the routed 1.0.1 database. Nothing changes at the pins: the
outline, the pin names, their order, sides, layers and places, the supplies
and the power grid are those of 1.0.1, so a top that placed 1.0.1 takes 1.1
in the same place without a change of its own floorplan or routing.

12.1 Software
-------------

The new fields are in bits of FLUSH that 1.0 did not read, and every other
register is unchanged (doc/interface.rst, section 7). A write of 0x1 is the
full flush of 1.0. A write with bits 1:0 = 11 and both upper strobes set
flushes the ASID in bits 27:16, and one whose ASID strobes are not both set
is taken as a full flush. Software of 1.0 that wrote bit 1 as well now gets a
by-ASID flush and must write 0x1 instead. While a by-ASID sweep runs, no walk
starts for 768 clk cycles against 256 for a full one, and ``STATUS.busy``
is set until every queued flush has ended.

12.2 Views
----------

``make views`` builds the views of both releases. Those of 1.1 come from the
routed ECO database (flow variant ``eco1``) into ``build/views-eco1/`` and
pass the same checks as those of section 8, against the sign-off report of
level ``pwb_eco1``. A top that takes 1.1 must take every view from
``build/views-eco1/``: the LEF and the pins equal those of 1.0.1, but the
netlist, GDS, parasitics and timing models differ. The views of this release
were built in run views_198d61a (``runs/views_198d61a.rst``).

12.3 Clocks and Test
--------------------

The patch adds 42 registers on clk and 13 on apb_clk, each clocked from the
nearest leaf buffer of the 1.0 tree, so the tree keeps its cells and its
trunk. The figures of run signoff_198d61a are compared below with those of
1.0.1, measured as in section 2.

===========================  ==================  ==================
Figure, SS                   1.0.1               1.1
===========================  ==================  ==================
Latest register, clk         299.0 ps            300.5 ps
Skew over every clk sink     51.9 ps             51.9 ps
Mean register arrival, clk   246.1 ps            247.8 ps
Mean register arrival,       71.5 ps             73.9 ps
apb_clk
===========================  ==================  ==================

At TT and FF the mean register arrivals of 1.1 are 200.1 ps and 175.5 ps on
clk, and 56.5 ps and 47.2 ps on apb_clk. The plain SDC files of section 8.5
carry these latencies, so a top that balanced 1.0.1 to its mean arrival
must move it by 1.7 ps on clk and 2.4 ps on apb_clk at SS.

The new scan flops join the existing chains, with no new scan port. The
chains of run signoff_198d61a, as the scan shift simulation traced them
through the routed netlist, are listed below. Each added scan flop inverts
the shift data, so chains that gained an odd number of flops changed their
parity, and every chain of 1.1 inverts.

=======  =========  ======  ==========
Chain    Clock      Flops   Inverting
=======  =========  ======  ==========
0        clk        1,491   yes
1        clk        1,495   yes
2        clk        1,495   yes
3        clk        1,495   yes
4        clk        1,495   yes
5        clk        1,495   yes
6        clk        1,495   yes
7        apb_clk    71      yes
=======  =========  ======  ==========

12.4 Open Items
---------------

Release 1.1 is signed off on level ``pwb_eco1`` (run signoff_198d61a,
SIGNOFF PASS), with the same open items as 1.0.1 in section 11: the DRC deck
judged 74 of the 368 windows, and every figure that passes an SRAM rests on
typical-only macro views and is an estimate. The limits of the views in
section 11 hold for those of 1.1 too. Their early clock to output at 10 fF is
up to 370.0 ps below the late one at SS and 211.1 ps at FF
(``release_pa[55]``).

13 Release 1.2, the 900 MHz Grade
=================================

Release 1.2 is the block at clk = 1.111 ns (900 MHz, DDR5-7200 divided by
8) with the function of release 1.1 (doc/specification.rst, section 12). It
has the outline, pins, pin order, macro placement and power grid of 1.0.1,
so a top can put either grade in the same slot. Its views come from the
routed database of the flow variant ``g900fix`` into ``build/views-g900/``
(``make views-g900``, part of ``make views``), which checks them as section
8 does and holds the grade's LEF to the 1.0.1 database.

13.1 What Differs for a Top
---------------------------

The following table lists what a top changes when it takes the 900 MHz
grade in place of 1.0.1 or 1.1.

=============================  ============================================
Item                           900 MHz grade
=============================  ============================================
LEF, pins, outline, supplies   none: the grade has the 1.0.1 pins, outline
                               and grid, and its abstract passes the LEF
                               check against the 1.0.1 database (1,378
                               pins, outline 154.602 by 229.77 µm, run
                               views_g900_cb599b8)
GDS, netlist, SPEF             all different: take them from
                               ``build/views-g900/``
Liberty models                 different: the block's arcs at 1.111 ns,
                               from the grade's database
SDC                            one file for each mode and corner in place
                               of one for each mode, with clk at 1,111 ps
                               and the crossing bound of 1,111 ps in func
                               mode (section 13.5)
Software                       that of release 1.1 (section 12.1)
Clock latency                  the figures of section 13.2
Power and IR drop              the figures of section 13.3
Scan chains                    the lengths of section 13.4
=============================  ============================================

13.2 Clocks
-----------

The clk tree is built by the same script as for 1.0.1, on the grade's own
placement. The figures of run signoff_cb599b8 are compared below with those of 1.1,
measured as in section 2.

===========================  ==================  ==================
Figure, SS                   1.1                 1.2
===========================  ==================  ==================
Latest register, clk         300.5 ps            304.5 ps
Skew over every clk sink     51.9 ps             63.6 ps
Mean register arrival, clk   247.8 ps            245.3 ps
Mean register arrival,       73.9 ps             74.7 ps
apb_clk
===========================  ==================  ==================

At TT and FF the mean register arrivals of 1.2 are 198.3 ps and
174.3 ps on clk, and 57.2 ps and 48.0 ps on apb_clk. The grade's
plain SDC views carry these latencies once they are built. A top that balances
the slot to the mean arrival must use the figure of the grade that it
places.

13.3 Power and IR Drop
----------------------

The grade's power on the sustained workload at SS, from the power check of
run signoff_cb599b8 with the macros at the locked figures of 900 MHz (2.65 mW per park
macro and 3.18 mW per page-walk-cache macro), is given below.

=====================================  ==========  ==========
Part                                   1.0.1       1.2
=====================================  ==========  ==========
Logic                                  24.1 mW     25.6 mW
of it leakage                          2.46 mW     2.60 mW
Macros at their stated figures         32.0 mW     33.92 mW
Block                                  56.1 mW     59.5 mW
Static IR drop, VDD                    1.17%       1.24%
Static IR drop, VSS                    1.27%       1.38%
=====================================  ==========  ==========

The drop was analysed at the sign-off power figure, which counts the macros
twice, so it is conservative. Either grade can stand in the slot, so the
slot's share of the 2.5% is that of the grade with the larger drop,
1.38%, and the top's grid above the M9 pins must stay within
1.12%. A top sized for the 1.0.1 share of 1.23% must not take the
900 MHz grade.

13.4 Test
---------

The grade's scan chains, as the scan shift simulation traced them through
its routed netlist in run signoff_cb599b8, are listed below. The chains keep their
ports and clocks, and their lengths follow the grade's own placement.

The following table gives each chain.

=======  =========  ======  ==========
Chain    Clock      Flops   Inverting
=======  =========  ======  ==========
0        clk        1,494   no
1        clk        1,494   no
2        clk        1,495   yes
3        clk        1,494   no
4        clk        1,495   yes
5        clk        1,494   no
6        clk        1,495   yes
7        apb_clk    71      yes
=======  =========  ======  ==========

Chains 0, 1, 3 and 5 hold an even number of flops and do not invert, unlike
those of 1.1, so a tester's patterns for 1.1 must not be reused.

13.5 SDC
--------

As on every level, the grade's plain SDC is written once for each mode and
corner (section 8.5). A top reads the files of the following table, each at
its own corner only.

=======  ======================  ======================
Mode     SS                      FF
=======  ======================  ======================
func     ``pwb_func_slow.sdc``   ``pwb_func_fast.sdc``
shift    ``pwb_shift_slow.sdc``  ``pwb_shift_fast.sdc``
=======  ======================  ======================

On the database of run signoff_cb599b8 each file times as the grade's own
constraints at its corner, with the same worst slacks to 0.01 ps. The
worst func setup slack is 21.44 ps at SS and 235.49 ps at FF, where the
single file of both corners read 236.68 ps in run signoff_c934640
(``runs/views_g900_cb599b8.rst``, ``runs/views_g900_c934640.rst``).

13.6 Open Items
---------------

Release 1.2 is signed off (run signoff_cb599b8). The grade's views pass
every check of section 8, with the plain SDC files of section 13.5 (run
views_g900_cb599b8).

The same items as for 1.0.1 and 1.1 hold besides: the DRC deck judged 74
of the 368 windows of the grade in sign-off and 201 with four further
draws (runs/g900fix_034ac7a.rst), and every figure that passes an SRAM rests on
typical-only views.

14 Release 1.3, the Compact Derivative
======================================

Release 1.3 is the block with the function of release 1.1 at 850 MHz in a
smaller outline (doc/specification.rst, section 13). A slot for it is 80%
of the 1.0.1 slot. Its views come from the routed database of the flow
variant ``compactfix`` into ``build/views-compact/`` (``make
views-compact``, part of ``make views``), which checks them as section 8
does and holds the derivative's LEF to the pin sides, layers and order of
the 1.0.1 database. The views of this release were built in run
views_compact_84cc4ca (``runs/views_compact_84cc4ca.rst``), where all 18
checks passed.

14.1 What Differs for a Top
---------------------------

The following table lists what a top changes when it takes the derivative
in place of 1.0.1 or 1.1.

=============================  ============================================
Item                           Compact derivative
=============================  ============================================
Slot and outline               138.348 µm by 205.200 µm (28,389.0 µm²),
                               against 154.602 µm by 229.770 µm
Pins                           same ports, sides, layers and order along
                               each edge, at new positions (section 14.2)
LEF, GDS, netlist, SPEF        all different: take them from
                               ``build/views-compact/``
Liberty models                 different: the block's arcs from the
                               derivative's database
SDC                            one file for each mode and corner, as for
                               the 900 MHz grade (section 13.5), with the
                               budgets of 1.0.1
Software                       that of release 1.1 (section 12.1)
Clock latency                  the figures of section 14.3
Power and IR drop              the figures of section 14.4
Scan chains                    the lengths of section 14.5
=============================  ============================================

14.2 Pins
---------

The pins keep the edges, layers and order of section 7, spread over the
smaller edges. The derivative's LEF places them as listed below.

=======  =====  ========  ===========  =====================================
Edge     Pins   Layers    Pitch        Span (µm from the die's corner)
=======  =====  ========  ===========  =====================================
West     1139   M4, M6    0.176 µm     2.460 to 202.764, lane 0 at the south
East     127    M4, M6    0.720 µm     57.228 to 147.948
South    110    M5, M7    0.384 µm     43.836 to 85.712, ``clk`` at 69.180
=======  =====  ========  ===========  =====================================

Each pin lies on a track of its own layer, so the west pitch of 0.176 µm
is a mean: neighbouring pins alternate between M4 (0.048 µm tracks) and M6
(0.064 µm tracks), and each layer carries a pin about every 0.352 µm. The
block's VDD and VSS pins are its M9 straps at a pitch of 10.80 µm, as in
1.0.1.

14.3 Clocks
-----------

The clk tree is built by the same script as for 1.0.1, on the derivative's
own placement. The figures of run compact_84cc4ca are compared below with
those of 1.1, measured as in section 2.

===========================  ==================  ==================
Figure, SS                   1.1                 1.3
===========================  ==================  ==================
Latest register, clk         300.5 ps            294.3 ps
Skew over every clk sink     51.9 ps             52.3 ps
Mean register arrival, clk   247.8 ps            245.0 ps
Mean register arrival,       73.9 ps             94.2 ps
apb_clk
===========================  ==================  ==================

At TT and FF the mean register arrivals of 1.3 are 197.9 ps and 173.7 ps
on clk, and 73.0 ps and 61.8 ps on apb_clk. A top that balances the slot
to the mean arrival must use the figures of the release that it places.

14.4 Power and IR Drop
----------------------

The derivative's power on the sustained workload at SS, from the power
check of run compact_84cc4ca with the macros at their stated figures, is
given below.

=====================================  ==========  ==========
Part                                   1.0.1       1.3
=====================================  ==========  ==========
Logic                                  24.1 mW     23.7 mW
Macros at their stated figures         32.0 mW     32.0 mW
Block                                  56.1 mW     55.7 mW
Static IR drop, VDD                    1.17%       1.15%
Static IR drop, VSS                    1.27%       1.28%
=====================================  ==========  ==========

The block draws about the same power from 80% of the area, so a top's grid
over the slot carries about 1.25 times the current per unit of area. The
derivative's share of the 2.5% per rail is 1.38%, the same as that of the
released slot, and its measured drop stays within it. The top's grid above
the M9 pins must therefore stay within 1.12%, at the higher current
density, as for a slot that may hold the 900 MHz grade.

14.5 Test
---------

The derivative's scan chains, as the scan shift simulation traced them
through its routed netlist in run compact_84cc4ca, have the lengths and
polarities of the 900 MHz grade (section 13.4), listed below.

=======  =========  ======  ==========
Chain    Clock      Flops   Inverting
=======  =========  ======  ==========
0        clk        1,494   no
1        clk        1,494   no
2        clk        1,495   yes
3        clk        1,494   no
4        clk        1,495   yes
5        clk        1,494   no
6        clk        1,495   yes
7        apb_clk    71      yes
=======  =========  ======  ==========

14.6 Open Items
---------------

Release 1.3 is signed off (run compact_84cc4ca). The DRC deck judged 59 of
the derivative's 294 windows in sign-off and 177 with four further draws,
all clean, and every figure that passes an SRAM rests on typical-only
views.
