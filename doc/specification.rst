==========================================
PWB Vector Page-Walk Batcher Specification
==========================================

1 Design
========

The page-walk batcher (PWB) translates the addresses of vector gathers for one
long-vector core. It sits in the MMU complex between the core's vector load
unit and the L2 walker port, and the die carries 96 of them, one per core. Each
cycle it accepts a beat of eight gather elements, sorts the beat by virtual
page, merges the pages with those already pending or translated, walks each new
page once and returns eight physical addresses per cycle in the order in which
the beats arrived. Elements wait in eight park queues, one SRAM per lane, until
their pages are translated.

Translation follows the RISC-V Sv48 format with 4 KiB pages. A virtual address
has 48 bits and its virtual page number (VPN) 36 bits. A physical address has
52 bits and its physical page number (PPN) 40 bits. The address-space
identifier (ASID) has 12 bits. The behaviour at the ports and registers,
including the translation and fault rules, is specified in doc/interface.rst.

The block is implemented flat as one sign-off level, ``pwb``, on the ASAP7 PDK
with the yield-approved cell list, at 850 MHz. Its main parameters are listed
below.

==========================  ===================  ================================
Parameter                   Value                Note
==========================  ===================  ================================
Lanes per beat              8
Gather tags                 8                    up to 8 gathers in flight
Merge-table entries         32 (``ENTRIES``)     legal range 24 to 48, set by the
                                                 first synthesis
Park queue depth            128 beats            one word per lane and beat
Walker slots                8
Page-walk cache             2 ways x 256 sets    levels 3, 2 and 1 pointers
Beat sequence number        8 bits
==========================  ===================  ================================

2 Pipeline
==========

2.1 Units
---------

The RTL has one module per unit and one module per file. The units are listed
below.

===================  ==============================  ==========================================
Unit                 Module                          Function
===================  ==============================  ==========================================
Intake               ``pwb_intake``                  intake and skid registers, sequence
                                                     number, park credits
Page sorter          ``pwb_sorter``                  rank sort by VPN, collapse of equal pages
Merge table          ``pwb_merge_table``             probe, victim list, allocation, walk
                                                     requests and results, release lookup
Park queues          ``pwb_park``                    eight lane queues, read skid
Release              ``pwb_release``                 head-beat readiness, permission check,
                                                     first-fault order, release register
Walker               ``pwb_walker``                  slots, page-walk cache, L2 arbiter, flush
                                                     and sweep sequencer
Registers            ``pwb_apb``, ``pwb_counters``   APB4 slave on apb_clk, configuration
                                                     receiver and counters on clk
Wrappers             ``pwb_park_ram``,               macros, clock gates and synchronizers
                     ``pwb_pwc_tag_ram``,
                     ``pwb_pwc_entry_ram``,
                     ``pwb_clock_gate``,
                     ``pwb_sync``,
                     ``pwb_reset_sync``
===================  ==============================  ==========================================

2.2 Stages
----------

A resident beat passes the stages below. Each stage is numbered by the clock
edge that loads its register, counted from the edge that accepts the beat into
the intake register.

=====  =====  ==================================================================
Edge   Stage  Work
=====  =====  ==================================================================
0      I      intake register
1      S1     28 pairwise compares of the beat's VPNs
2      S2     ranks, permutation into page order, collapse into at most eight
              distinct pages, slot of each element
3      P      each distinct page against the pending and translated entries and
              against the distinct pages of the beat in A
4      A      victims for misses from the registered list, table write, walk
              requests, entry number of each element
5      W      park word register
6-8    R      park write of the whole beat, one word in each lane macro, read
              of the head beat into the read skid register
9      L      entry state and PPN of each lane, permission and first-fault
              checks, release register
=====  =====  ==================================================================

A resident beat therefore reaches the release register 9 edges after it is
accepted, 3 below the limit in doc/interface.rst. Up to three stages can be
added where timing needs them. A stage added between P and A must widen the
bypass in P and the victim exclusion in A to all beats between the two.

2.3 Flow control
----------------

``intake_ready`` is driven by a flop, so a beat can arrive in the cycle in which
a stall begins. The intake stage has a skid register for that beat, and
``intake_ready`` falls while the skid register is full. A stall of A reaches
S2, S1 and I through registered holds, not through a combinational path to
the pins.

A beat is accepted only while the park credit count covers all parked beats
and all beats from the intake register to A, the skid register included.
Beats are written at the address given by the low 7 bits of their sequence
number and read in the same order.

2.4 Merge table
---------------

Each entry holds valid, state (pending, translated or stale), ASID, VPN, PPN,
fault, the R, X and U bits of the leaf, a walk-issued flag, an in-use flag and
the sequence number of the youngest parked beat that uses it. While an entry is
pending its PPN field holds the root table, which the walker replaces with the
translation. Release of a beat clears the in-use flag of each entry whose
youngest sequence number equals that beat's.

P compares each distinct page of its beat against each valid pending or
translated entry with the beat's ASID. Stale entries are never matched. A beat
has one ASID, so each entry's ASID is compared once per beat and shared by the
eight page compares, which saves about 2,700 XNOR cells at 32 entries. P also
compares its pages with the distinct pages of the beat in A. A page that equals
one of A's pages takes A's entry for it, whether A hit or allocated that entry.
A writes the table at the end of the cycle in which P compares, so back-to-back
beats to one page walk it once.

Victims come from a candidate list that is registered one cycle ahead: free
entries first, then translated or stale entries that are not in use. A takes
the first candidates that are neither hit by its own beat nor hit or allocated
by the beat that was in A in the previous cycle, because the registered list
does not yet show that beat's writes. When A has fewer usable candidates than
misses it stalls whole, allocates nothing and tries again in the next cycle.
The victim choice and the stall follow from registered state early in the
cycle, because a compare, a mask and a count of 32 candidates in series with
the stall fan-out do not fit in one period. P treats a hit on an entry that A
replaces in the same cycle as a miss, unless the bypass matches, since that
page leaves the table at the end of the cycle.

A writes each new entry as pending with the beat's root, walk-issued clear, in
use, and the beat's sequence number. Hit entries are marked in use and take
the beat's sequence number. Two entries never hold the same ASID and VPN in the
pending or translated state.

2.5 Release
-----------

Beats release whole and in order, so the eight lane queues always hold the same
beat at their heads. The head beat leaves when the entries of all its valid elements
are translated or stale. Stage L fans the ``ENTRIES`` entries' PPN, fault and
permission bits into the eight lanes. The first-fault flags, one per gather
tag, are kept in ``pwb_release``.

2.6 Walker and page-walk cache
------------------------------

A free slot takes the oldest entry that is pending with walk-issued clear,
while fewer than ``WALK_LIMIT`` slots are busy and no sweep is running. The
slot looks up the page-walk cache for the level-1, level-2 and level-3 pointers
in that order, one lookup per cycle on the shared macro port, and starts the
walk below the first hit, or at the root when none hits. The rest of the walk
is read from L2, one outstanding read per slot with ``l2_req_id`` equal to the
slot number.

Each non-leaf PTE read at level 3, 2 or 1 that passes the checks fills the
cache, into an invalid way if the set has one, otherwise into the way given by
the cache's round-robin bit. The pointer read at level L is keyed by the ASID
and VPN[35:9L], and its set index is the low 8 bits of that field,
VPN[9L+7:9L]. Walk results are written to the table one per cycle. With
``CTRL.cache_enable`` clear, walks that start afterwards neither look up nor
fill the cache.

2.7 Flush and sweep
-------------------

A flush holds intake and waits until the skid register and all stages up to
and including A are empty, no entry is pending and no slot is busy. In one
cycle it then marks all translated entries stale and starts a sweep of the
page-walk cache, and intake resumes. The sweep writes a tag word with valid
clear to both ways of each set, one set per cycle, in 256 cycles, and no walk
starts until it ends. Beats parked before the flush release with the stale
entries' translations.

The release of ``rst_n`` starts the same sweep, because the tag macros hold
random or old words after power-up, scan shift or a reset. Intake can accept
and park beats while the sweep runs.

3 Memories
==========

3.1 Macros
----------

Each macro sits behind a wrapper with the PDK's pin names and a behavioural
model of the project's own. The macros are listed below.

========================  =====  ===================  ============  =====  =============
Use                       Count  PDK macro            Words x bits  Ports  Size (µm)
========================  =====  ===================  ============  =====  =============
Park queue, one per lane  8      fakeregfile_128x64   128 x 64      1R1W   8.36 x 33.60
Page-walk cache tags      2      fakeram7_256x34      256 x 34      1RW    8.93 x 42.00
Page-walk cache entries   2      fakeram_256x64       256 x 64      1RW    16.72 x 42.00
========================  =====  ===================  ============  =====  =============

Each park macro has its own ``wclk`` and ``rclk``, and both are on clk. A read
returns the data after the edge that samples the address. A read and a write
of one address in one cycle return the old word. The park write mask is tied
high.

The macros occupy the area below.

=====================  ==================================  ===========
Macro                  Calculation                         Area (µm²)
=====================  ==================================  ===========
fakeregfile_128x64     8 x 8.36 x 33.60                    2,247.2
fakeram7_256x34        2 x 8.93 x 42.00                    750.1
fakeram_256x64         2 x 16.72 x 42.00                   1,404.5
Total                                                      4,401.8
=====================  ==================================  ===========

3.2 Word formats
----------------

A park word uses 38 of its 64 bits. Its fields are listed below, from bit 0
upwards. The lane is implied by the macro.

==============  =====  ====================================================
Field           Bits   Content
==============  =====  ====================================================
valid           1      element valid
index           11     element index
offset          12     page offset, VA[11:0]
entry           6      merge-table entry of the element's page
tag             3      gather tag
first_fault     1      element belongs to a first-fault gather
last            1      last element of its gather
user, sum, mxr  3      privilege of the beat
==============  =====  ====================================================

A page-walk cache tag word holds the fields below. The entry word holds the
next table's PPN in bits 39:0, with the other bits zero.

==========  =====  ==========================================================
Field       Bits   Content
==========  =====  ==========================================================
valid       1      word holds a pointer
level       2      level of the PTE that gave the pointer (3, 2 or 1)
ASID        12     address space
key         19     VPN bits of the key above the set index, zero-extended
==========  =====  ==========================================================

The key is widest for a level-1 pointer, VPN[35:9] less its 8 index bits, or
VPN[35:17] (19 bits), which is why the tag word has 34 bits.

3.3 Macro timing
----------------

The PDK's views of these macros are typical-only, so all SRAM timing figures in
this document are estimates and carries a 10% derate. A read costs 218 ps of
clock-to-output, or 240 ps with the derate. With the period, uncertainty,
derates and an RVT setup of section 5.1, that leaves 1176 - 35 - 59 - 240 - 44
= 798 ps after a macro output. The park read data therefore goes straight into
the read skid register, and the tag read data meets only the hit compare and
way select before a register.

4 Clocks, Resets and Modes
==========================

4.1 Clocks
----------

The two clocks are asynchronous to each other. Their figures are listed below.

=========  =========================  ================  ===========================
Clock      Period                     Uncertainty       Sinks
                                      (setup, hold)
=========  =========================  ================  ===========================
clk        1.176 ns (850 MHz) in      35 ps, 8 ps       pipeline, table, walker,
           func, 10 ns in shift                         counters, 12 macros
apb_clk    10 ns (100 MHz) in both    35 ps, 8 ps       APB slave and registers
           modes
=========  =========================  ================  ===========================

Signals cross between the domains only through ``pwb_sync`` (two plain flops
per bit) or a request and acknowledge handshake with held data. The crossing
delay is limited to one clk period (1.176 ns).

4.2 Reset synchronizers
-----------------------

Each reset pin is sampled in its own domain by ``pwb_reset_sync``, so both the
assertion and the release are synchronous. Two plain flops synchronize the pin
and a third gives the logic reset one cycle later. No flop in the block has an
asynchronous reset. The port reset drives the port handshake flops
(``intake_ready``, ``release_valid``, ``l2_req_valid``, ``l2_rsp_ready`` and
``apb_pready``) low. It is asserted from the second synchronizer flop, one
cycle before the logic reset, and must be released no earlier than the logic
reset, so a port never accepts a transfer while the logic behind it is in
reset. Each domain also sees the other's logic reset through a two-flop
synchronizer.

Both clocks must run while a reset is asserted, because the assertion is
synchronous.

4.3 Reset of the clk domain alone
---------------------------------

A reset of the clk domain alone discards all beats in flight, parked
elements, table entries and walks, and clears the counters. None of them is
released. The L2 side is reset with ``rst_n``, so no response to an earlier
request arrives afterwards. The APB registers keep their values, and accesses
that need the clk domain complete with PSLVERR while it is in reset. When the
reset ends, the page-walk cache sweep starts and the APB side sends CTRL and
WALK_LIMIT again. Intake stays closed until the clk domain has received that
configuration.

4.4 Reset of the APB domain alone
---------------------------------

A reset of the APB domain alone returns the APB registers to their reset
values. The clk domain sees the APB logic reset through its partner
synchronizer and returns its copies of CTRL and WALK_LIMIT to their reset
values (enable set, cache enable set, limit 8), so the two sides agree. Intake
closes while the clk domain sees the APB domain in reset. Beats already
accepted, walks and the counters continue. When the reset ends, the APB side
sends the configuration again and intake reopens once it arrives.

4.5 Minimum reset length
------------------------

A reset must last until the partner domain has seen it and both sides of each
crossing handshake have returned to idle. The steps that run in series are
listed below in apb_clk cycles, with clk steps rounded up to whole apb_clk
cycles. A synchronizer step counts sampling (one cycle, which also covers
metastability) and two flops.

==========================================================  ==========  ==========
Step (apb_clk cycles)                                       clk alone   APB alone
==========================================================  ==========  ==========
Logic reset shorter than the pin by the sampling at each    1           1
end of its own synchronizer
Partner synchronizer sees the logic reset                   3           1
Partner ends its side of the handshake (an APB access       1           1
ends with PSLVERR, an acknowledge drops)
Other side's synchronizer sees the handshake idle           1           3
Total                                                       6           6
==========================================================  ==========  ==========

With both resets together the two sequences run in parallel and need the same
6 cycles. The minimum length of each reset, alone or together, is set at 8
apb_clk cycles (80 ns) with both clocks running, which leaves 2 cycles of
margin. Verification tests each reset at exactly this length.

4.6 Modes and scan
------------------

In func mode ``scan_mode`` and ``scan_enable`` are 0. In shift mode both are 1,
both clocks run at 100 MHz, all clock gates are forced on through its test
enable (``scan_enable``), and each reset synchronizer is bypassed so that its
outputs follow the pin.

The flow stitches eight scan chains split by clock domain, chains 0 to 6 on clk
and chain 7 on apb_clk. The synchronizer flops are not scanned. ASAP7 scan
flops have only a QN output, so the chains invert.

5 Timing Budgets
================

5.1 Stage budget
----------------

Each stage must fit one clk period at the slow corner (SS, 0.63 V, 100 C) with
5% OCV derates. The budget for logic and wires between two scan flops (SDFHx1)
is derived below.

==================================  ============  ============
Item (ps)                           RVT flops     LVT flops
==================================  ============  ============
Period                              1176          1176
Setup uncertainty                   -35           -35
Derates, 5% of the period           -59           -59
Clock-to-QN, worst edge             -125          -94
Setup                               -44           -33
Logic and wires                     913           955
==================================  ============  ============

This allows about 20 gate levels at 45 ps. SLVT flops give about 15 ps more,
but each SLVT cell counts against the cap in section 9, so they are kept for
the flops of the critical stages (S2, P, A and L). Placed timing at SS must be
within about 60 ps of the period before routing starts.

5.2 Port budgets
----------------

The external delays of section 4 of doc/integration.rst leave the internal
budgets below. The clock insertion delay of the neighbours is balanced to the
same cap as this block's, so it cancels at the boundary.

=====================================  ===========  ===========  ===========
Item (ps)                              Load unit    L2 port      APB, scan
=====================================  ===========  ===========  ===========
Period                                 1176         1176         10000
External delay                         -470         -590         -4500
Inside the block                       706          586          5500
Setup uncertainty                      -35          -35          -35
Derates, 5% of the inside part         -35          -29          -275
Output: clock-to-QN (RVT)              -125         -125         -125
Output: left for buffers and wire      511          397          5065
Input: setup (RVT)                     -44          -44          -44
Input: left for fan-out and wire       592          478          5146
=====================================  ===========  ===========  ===========

Each output port is driven by a flop within a few microns of its pin, and
``intake_ready`` and ``release_valid`` come straight from flops. Inputs that
only load a register need one buffer. The inputs with a wide fan-out
(``intake_valid``, ``release_ready`` and ``l2_req_ready``) drive the enables of
several hundred flops and must be buffered within the margin above. If the
neighbours' insertion delay were not credited, the load-unit outputs would
still keep 161 ps after the full 350 ps of insertion.

6 Floorplan
===========

6.1 Area and outline
--------------------

The core is sized for 47% utilization, counting the synthesized standard cells
and the macros over the core, at 1.5 times taller than wide. Utilization and
aspect are taken on the core. The figures below are estimates before synthesis.
The first synthesis replaces them, sets ``ENTRIES`` and fixes the outline.

====================================  ==========================================
Quantity                              Estimate before synthesis
====================================  ==========================================
Instances at 32 entries               56,000 to 60,000
Standard-cell area                    about 11,000 µm²
Macro area (section 3.1)              4,401.8 µm²
Core area                             (11,000 + 4,402) / 0.47 = 32,770 µm²
Core width                            sqrt(32,770 / 1.5) = 147.8 µm
Core height                           1.5 x 147.8 = 221.7 µm
Macro share of the core               13.4%
====================================  ==========================================

The core is snapped to the row height (0.270 µm) and the site width
(0.054 µm), which gives about 148 µm by 222 µm.

6.2 Regions
-----------

The regions follow the data flow from the load unit on the west to the L2 port
on the east. Their widths are estimates before synthesis. The macro columns
take the width their macros and channels need, the west strip takes its
registers at about 30% density, and the centre takes the rest. After the first
synthesis each region is sized from its units' area at a placement density of
about 60%.

==================  =================  ============================================
Region              Width (estimate)   Contents
==================  =================  ============================================
West pin strip      10 µm, full        intake and release pins, intake, skid and
                    height             release registers (about 1,710 flops,
                                       620 µm²)
Park columns        34 µm              two columns of four park macros
                                       (2 x 8.36 µm) facing a 14 µm channel with
                                       the park write and read registers and the
                                       hold buffers
Centre              64 µm              sorter to the west, merge table and probe in
                                       the middle, release lookup beside the park
                                       channel, about 7,700 µm² at 61% of the
                                       region above the south block
East                40 µm              page-walk cache group (16.72 + 12 + 8.93 µm),
                                       walker slots north and south of it, L2
                                       registers along the east edge outside the
                                       group's rows
South               25 µm tall,        APB slave, registers, crossings, counters,
                    centre             clock entry, scan ports
==================  =================  ============================================

6.3 Macro placement
-------------------

The park macros alternate between the two columns so that each lane's macro
lies level with that lane's pins. The west column is mirrored (MY) and the east
column is unmirrored (R0), so the pins of both columns face the channel. The
page-walk cache macros form two rows, one per way, each an entry macro (MY) and
a tag macro (R0) facing a 12 µm channel that holds the cache's port logic.
Macros keep orientations R0 and MY so that their M4 pins stay on track, sit at
least 10 µm apart, and carry a halo for the hold buffers that their inputs need
(about five buffers per input pin). Routes that cross a macro use M5 to M7 above
its M1 to M4 obstruction.

6.4 Pins and routing layers
---------------------------

The pins by edge are listed in doc/integration.rst, section 7, and the west
order in doc/interface.rst, section 10. Their spacing is derived below.

=======  =====  ======  ===========
Edge     Pins   Layer   Mean pitch
=======  =====  ======  ===========
West     1139   M4      0.195 µm
East     127    M4      1.75 µm
South    110    M5      1.35 µm
=======  =====  ======  ===========

The west edge is the tightest. Its 1139 pins on 222 µm use about one M4 track
in four (pitch 0.048 µm). Signals route on M1 to M7, and M8 and M9 carry only
power.

7 Power Grid and IR Drop
========================

7.1 Grid
--------

Supply enters from the top on M9 and reaches the cells through the layers
below.

=========  ===========  =====================================================
Layer      Direction    Use
=========  ===========  =====================================================
M1, M2     rails        follow-pin rails along the 0.270 µm rows
M5         vertical     straps over rows and macros, joined to the macros'
                        M4 supply stripes
M6         horizontal   straps
M7         vertical     straps, shared with signal routing
M8         horizontal   straps
M9         vertical     straps, which are the block's VDD and VSS pins
=========  ===========  =====================================================

7.2 Static IR drop
------------------

The limit is 2.5% of the supply per rail at the slow corner, or 15.75 mV on VDD
and 15.75 mV on VSS, measured from the M9 pins. In a hierarchy the limit is
shared out between the levels because their drops add. This block is signed off
flat as one level, so its share is the whole 2.5%, and any drop in the grid
above its M9 pins is outside this budget.

The current drawn at full activity is derived below.

=================================  ==========================  ============
Load                               Power                       Current
                                                               at 0.63 V
=================================  ==========================  ============
Park macros                        8 x 2.5 mW = 20 mW          31.7 mA
Page-walk cache macros             4 x 3 mW = 12 mW            19.0 mA
All macros                         32 mW                       50.8 mA
Logic (estimate before power       about 15 mW                 about 24 mA
analysis)
Total                              about 47 mW                 about 75 mA
=================================  ==========================  ============

The logic estimate is made of the clock network (about 10,500 sinks at 1 fF
each, about 7 mW with the tree's own buffers), data switching at 10% activity
(about 6 mW with internal power) and leakage at 100 C (about 2 mW). The power
analysis of the sustained workload replaces it. At 75 mA the effective resistance from the M9 pins
to the farthest cell must stay below 15.75 mV / 75 mA = 0.21 Ω per rail. The
park macros sit in two columns on the west and draw 31.7 mA there, so the
straps over the park columns are the densest in the grid.

8 Clock Tree
============

The clk tree must stay within 350 ps of insertion delay and 80 ps of skew at
SS. The clock enters at the south edge near the centre, and the farthest sink
lies about 74 + 222 = 296 µm away. The sinks below are found by query, not from
a fixed list.

==================================  ======================  ==============================
Sink                                Count                   Note
==================================  ======================  ==============================
Flops                               about 10,500            estimate before synthesis
Clock gates (``pwb_clock_gate``)    ``ENTRIES`` + 8 = 40    one per entry and walker slot
Macro clock pins                    20                      8 ``wclk``, 8 ``rclk``, 4 ``clk``
==================================  ======================  ==============================

At a fan-out of about 12 per buffer, which the approved buffers (BUFx2 and
larger) can drive at SS, about 10,500 sinks need four buffer levels
(12^4 = 20,736), and the entry and slot clock gates add a fifth. Each level
may then average at most 70 ps, including its share of the 296 µm route. The macro clock pins are larger loads
than flop pins and are balanced with them. The apb_clk tree has no cap of its
own beyond the setup and hold targets.

9 Cell List and Threshold Voltages
==================================

Only cells on the yield-approved list may appear in the routed netlist,
including the clock tree, hold buffers, tie and filler cells. The script
``scripts/approved_cells.py`` derives the list from the installed libraries and
only removes cells. It removes:

* every logic cell with a drive below x1 (names with ``xp``, such as
  ``NAND2xp5`` and ``HB1xp67``), while fillers and tap cells stay;
* every AO, OA, AOI and OAI cell with more than six inputs (such as
  ``AO332x1`` and ``OA333x2``).

Hold fixing therefore uses ``BUFx2`` and larger, and the clock tree has no
fractional buffers or inverters.

SLVT cells may make up at most 28% of the standard-cell instances of the routed
netlist, counted without fillers, tap cells and decaps. At 58,000 instances
that is about 16,200 cells. All-SLVT flops would use about 18% of the cells, so
SLVT is kept for the flops and worst paths of the critical stages. LVT and RVT
are unrestricted.

10 Protocol Models
==================

The merge-table pipeline (stages P and A with the table, walk completion,
replacement and release) and the walker's L2 protocol are model-checked in
Murphi. The models, what they check and leave out, and the decisions taken
while writing them are described in doc/model_checking.rst.

Writing the models settled the rules below, which the RTL follows. The
models and their counterexamples are described in doc/model_checking.rst.

* The victim list is loaded every cycle from the table as it stands before
  that cycle's writes, free entries first, then translated or stale entries
  that are not in use, each group by ascending entry number.
* A excludes the entries that its own beat hits and every entry that the
  previous A beat hit or allocated. Excluding only the allocated entries is
  not enough.
* A stalled beat writes nothing. When release clears ``in_use`` of an entry
  that A writes in the same cycle, A's write wins.
* A pending entry is never a victim, so a walk result never meets a
  replacement of its entry.
* A flush waits until P, A and every earlier stage are empty, no entry is
  pending and no walker slot holds a result. A beat accepted in the cycle of
  the flush request still belongs to the old translations.
* The L2 side must drop every accepted read and undelivered response before
  the block's ports open after ``rst_n``, because a late response cannot be
  told from the answer to a new read with the same id.

11 Sign-off
===========

The block is one sign-off level, ``pwb``, configured in ``signoff/pwb.toml``
with the locked limits in ``signoff/pwb.limits.toml``, in the modes func and
shift. The project's own scripts measure the targets below, which the sign-off
command does not.

=======================================  ====================================
Target                                   Limit given in
=======================================  ====================================
clk insertion delay and skew             section 8
Utilization and aspect at floorplan      section 6.1
SLVT share                               section 9
Approved-list check on routed netlist    section 9
Scan shift simulation                    each chain shifts through
Four-state reset simulation              no control output unknown after
                                         reset
=======================================  ====================================
