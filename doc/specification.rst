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
Merge-table entries         24 (``ENTRIES``)     legal range 24 to 48, section 6.1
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
                                                     queue and results, release lookup
Park queues          ``pwb_park``                    park word register, eight lane macros,
                                                     read skid and head register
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
the intake register. The P compare has no register of its own. It runs on the
sorter register in the cycle before edge 3, and its result is loaded into the
A register together with the beat.

=====  ======  =================================================================
Edge   Stage   Work
=====  ======  =================================================================
0      I       intake register (or the skid register, section 2.3)
1      S1      28 pairwise compares of the beat's VPNs, first lane of each page
2      S2      ranks, collapse into at most eight distinct pages in ascending
               VPN order, slot of each element (sorter register)
3      P, A    P compares each distinct page with the pending and translated
               entries and with the pages of the beat in A, and the A register
               takes the beat with its hits, misses and bypasses
4      W       victims for the misses, table write, walk queue, entry number
               of each element, park word register
5      R       park write of the whole beat, one word in each lane macro
6      R       park read of the head beat
7      H       head register, loaded from the macro or the read skid, with a
               one-hot select of each lane's entry
8      K       readiness from the table's per-entry ready flags, lookup
               register with the PPN, fault and leaf bits of each lane
9      L       permission and first-fault checks, release register
=====  ======  =================================================================

A resident beat therefore reaches the release register 9 edges after it is
accepted, 3 below the limit of 12 in doc/interface.rst. The testbench measures
9 in every run on commit daea775 (``FIGURE max_resident_latency_cycles``). The
head beat leaves the park queues as it enters the lookup register, and the
release of its entries' in-use flags follows from there, because the lookup
register already holds their translations. Stages can be added
where timing needs them. A register added between the P compare and A must
widen the bypass in P and the victim exclusion in A to every beat between the
two.

2.3 Flow control
----------------

``intake_ready`` is driven by a flop, so a beat can arrive in the cycle in which
a stall begins. The intake stage has a skid register for that beat, and
``intake_ready`` falls while the skid register is full. A stall of A holds the
A, S2, S1 and intake registers through one clock gate each (one per lane and
one for the beat-wide fields at intake), so the stall drives a few gate
enables and no path from it reaches the pins.

Park credits count a beat from its acceptance, into the intake or the skid
register, until its words are read out of the park macros. A beat is accepted
only while the count stays below 128. Beyond the credits a beat can sit in the
read in flight, the two read skid words, the head register and the release
register, so at most 133 beats lie between the pins, and the 8-bit sequence
numbers never alias. Beats are written at the address given by the low 7 bits
of their sequence number and read in the same order.

2.4 Merge table
---------------

Each entry holds valid, state (pending, translated or stale), ASID, VPN, PPN,
fault, the R, X and U bits of the leaf, an in-use flag and the sequence number
of the youngest beat that uses it. While an entry is pending its PPN field
holds the root table, which the walk result replaces with the translation.
Entries are filled from entry 0 upwards after a reset and are never freed
again except by a reset, so the free entries are always the highest ones.

P compares each distinct page of its beat with each valid pending or
translated entry with the beat's ASID. Stale entries are never matched. A beat
has one ASID, so each entry's ASID is compared once per beat and shared by the
eight page compares, which saves about 2,000 XNOR cells at 24 entries. P also
compares its pages with the distinct pages of the beat in A. A page that equals
one of A's pages takes A's entry for it, whether A hit or allocated that entry.
A writes the table at the end of the cycle in which P compares, so back-to-back
beats to one page walk it once. P treats a hit on an entry that A replaces in
the same cycle as a miss, unless the bypass matches, since that page leaves
the table at the end of the cycle. From the edge that loads A, each entry
that the beat hits or takes through the bypass counts as in use in the
candidate list, and its in-use flag and sequence number are written from the A
register in every cycle that the beat spends in A.

Victims come from a candidate list that is loaded every cycle from the table
flags as they stand before that cycle's writes. It holds the free entries
first, then the translated or stale entries that are not in use, each group in
ascending entry number. The missed pages of A take the first candidates in
slot order, which is ascending VPN. Because the list is one cycle old, A holds
its beat for a cycle (a stall) in each of the cases below.

* It has more misses than the list has candidates. It then waits until
  releases free entries.
* One of the candidates that it would take is an entry that its own beat hits.
  The list of the next cycle already shows that entry in use.
* The beat that left A in the previous cycle allocated entries, and this beat
  has a miss. The list of the next cycle already shows those allocations.

The entries hit by the previous A beat need no check, because they were marked
in use a cycle before the list was loaded. A stalled beat writes nothing, and
P holds and compares again in each cycle of the stall. The stall is formed
from the registered list and A's registered misses, because a compare, a mask
and a count of all candidates in series with the stall fan-out do not fit in
one period.

A writes each new entry as pending with the beat's root, marks it in use with
the beat's sequence number and queues it for a walk. Entries taken through the
bypass are marked in the same way. When a release clears the in-use flag of an
entry that A or the P-to-A transfer marks in the same cycle, the mark wins. Two
entries never hold the same ASID and VPN in the pending or translated state,
and a pending entry is always in use, so it is never a victim.

2.5 Release
-----------

Beats release whole and in order, so the eight lane queues always hold the same
beat at their heads. The park read runs ahead into two read skid words, so the
head register refills at the edge at which its beat leaves. The head beat
leaves when the entries of all its valid elements are translated or stale.
Stage L fans the ``ENTRIES`` entries' PPN, fault and leaf bits into the eight
lanes, forms each lane's permission fault and first-fault outcome, and loads
the release register whenever the register has room, so only
``release_valid`` waits for the readiness of the head beat. The other release
outputs are undefined while ``release_valid`` is low, and ``release_pa`` is
forced to 0 after the register for lanes that fault, are suppressed or are
invalid.

The first-fault flags, one per gather tag, are kept in ``pwb_release``. They
are updated, lane 0 to lane 7, as the head beat enters the release register,
and cleared only by a ``last`` flag and by a reset of the clk domain. When a
beat leaves the head register, the table clears the in-use flag of each entry
whose sequence number equals the beat's, one cycle later.

2.6 Walker and page-walk cache
------------------------------

The table queues new entries for walks in the order of allocation, and within
a beat in ascending VPN order. The lowest free slot takes the head of the queue
while fewer than ``WALK_LIMIT`` slots are busy and no sweep is running. The
walker's ready signal is a flop, so a change of the limit takes effect one
clk cycle after the clk domain's copy changes, and a slot that finishes counts
as busy for one more cycle. ``CTRL.cache_enable`` is sampled when a slot takes
a walk. A walk that starts with it clear neither looks up nor fills the cache.

The slot looks up the pointers of levels 1, 2 and 3 in that order, deepest
first, on consecutive free cycles of the shared cache port, and stops at the
first hit. The walk then starts below the hit pointer, or at the root when none
hits. When both ways hit, way 0 is used. A lookup takes 4 cycles (registered
grant, port register, macro read, registered compare). The port serves the
sweep first, then fills, then lookups, each to the lowest slot first. The rest
of the walk is read from L2, one outstanding read per slot with ``l2_req_id``
equal to the slot number, granted round robin between the slots.

The pointer read at level L (1 to 3) is keyed by the ASID and VPN[35:9L]. Its
set index is VPN[9L+7:9L], and its tag key is VPN[35:9L+8], zero-extended to
19 bits. Each non-leaf PTE read at level 3, 2 or 1 that passes the checks of
doc/interface.rst, section 4.2, is written to the cache before the walk's next
L2 read. It goes into a way that the walk's own lookup of that set found
invalid, otherwise into the way given by the cache's round-robin bit, which
toggles on each fill that replaces a valid word. Another walk can fill the set
in between, so a fill may replace a valid way while the other is free, and two
walks on one path can hold the same pointer in both ways. Both cost only hit
rate. Walk results are written to the table one per cycle.

2.7 Flush and sweep
-------------------

A FLUSH write reaches the walker as a one-cycle request. The next cycle the
walker holds intake, and because ``intake_ready`` is a flop, one more beat can
be accepted in that cycle. The empty checks therefore start two cycles into
the hold. The flush waits until the skid register and all stages up to and
including A are empty, no entry is pending, no slot is busy and no walk result
is on its way to the table. In the next cycle it marks all translated entries
stale, releases the hold and starts a sweep of the page-walk cache, and intake
reopens one cycle later. Walks run during the hold, so that pending entries
finish.

The sweep writes a tag word with valid clear to both ways of each set, one set
per cycle, in 256 cycles, and no walk starts until it ends. Beats parked
before the flush release with the stale entries' translations. A flush that
is requested while a flush holds intake or a sweep runs is kept, and any
number of such requests cause exactly one more flush, which starts when the
sweep ends.

The release of the clk logic reset starts the same sweep, because the tag
macros hold random or old words after power-up, scan shift or a reset. Walks
start about 258 cycles after the reset ends. Intake can accept and park beats
while any sweep runs.

A flush needs stage A to drain. While A waits for victims and the load unit
holds ``release_ready`` low, no entry is freed, so the flush completes only
once the load unit takes releases again.

2.8 Flush by ASID
-----------------

Release 1.1 adds a flush of one address space, as an ECO on the routed 1.0
layout with no change at the pins. A FLUSH write with ``by_asid`` set asks for
a flush of the ASID in the same write (doc/interface.rst, section 7). A write
with ``by_asid`` clear is the full flush of section 2.7 and behaves exactly as
in 1.0. The ``by_asid`` bit and the ASID cross with the flush bit as held data
of crossing 6 (section 4.2). The clk domain registers the scope of a flush,
full or by ASID with its ASID, in the cycle in which its hold starts.

A by-ASID flush holds intake and waits exactly as in section 2.7, for beats
and walks of every ASID. In the cycle after it is ready, it marks stale every
translated entry whose ASID equals the scope's ASID. Entries of other ASIDs
stay translated and keep hitting. The hold has drained stage P, so no beat
compares in the mark cycle and a beat never hits an entry in the cycle in
which it is marked. The hold ends in the mark cycle and intake reopens one
cycle later, unless a queued flush holds it (below).

The by-ASID sweep then clears only the page-walk cache words whose tag is
valid and holds the scope's ASID. The tag macros are single-port, so each set
is read before it is written, in the three cycles below. The sweep covers the
256 sets in 768 cycles and leaves the entry macros untouched.

=====  ==================================================================
Cycle  Work
=====  ==================================================================
1      both tag macros read at the set's address
2      each read word compared (valid set and ASID field equal to the
       scope's ASID), with the result registered into the chip enable
       (``ce_in``) of its tag macro, while the write enable is shared
3      each matching way written with an invalid word, while a way that
       does not match is not written
=====  ==================================================================

As during the full sweep, no walk starts (``walk_req_ready`` low), and intake
accepts, parks and releases beats whose pages hit translated entries. A beat
that misses allocates its entry and waits, with the beats behind it, until
the sweep ends and its walk returns.

A request that reaches the clk domain while a flush holds or a sweep runs,
including the sweep after ``rst_n``, is queued and never dropped. At most one
flush is queued, and it starts when the sweep ends. A new request changes the
queued scope as listed below.

================  ====================  ==================================
Queued flush      New request           Queued flush afterwards
================  ====================  ==================================
none              full, or by ASID A    the request
by ASID A         by ASID A             by ASID A
by ASID A         by ASID B             full
by ASID A         full                  full
full              any                   full
================  ====================  ==================================

A request that arrives in the cycle in which a queued flush starts is merged
into it by the same table, and the flush starts with the merged scope. A
by-ASID request of the ASID that is being flushed is queued like any other
and causes one more flush of that ASID. Any number of requests made during a
flush therefore cause exactly one more flush, with the scope that the table
gives.

A queued flush whose scope differs from that of a running by-ASID flush holds
intake as a hold does, from the cycle after the request that gives the queue
that scope until the queued flush marks its own entries. A request that only
repeats the running ASID does not hold intake, and a later request of another
ASID then does. Entries of the queued scope stay translated through the running
flush and its sweep, so a beat accepted meanwhile would hit a translation made
before the request. Behind a full flush, or behind a by-ASID flush of the same
ASID, no entry of the queued scope is translated during the sweep, and intake
stays open as in 1.0.

A reset of the clk domain during a by-ASID hold or sweep clears the hold, the
scope and the queue. The sweep that follows ``rst_n`` is the full sweep of
section 2.7 whatever scope was registered, because the tag macros keep their
words through the reset. A reset of the APB domain alone leaves the clk domain
to finish the hold, the sweep and a queued flush, and only the request
crossing returns to idle (section 4.5).

``STATUS.busy`` is set during the hold, either sweep and while a flush is
queued, and ``STATUS.idle`` is clear during each of them, as for a full flush.
The counters are unchanged. A walk that starts below a pointer that a by-ASID
flush kept counts in PWC_HITS. Throughput, the resident latency of 9 cycles,
the pins, the outline, the floorplan and every target of 1.0 are unchanged.
The figures that the ECO changes are given in section 2.9.

2.9 ECO plan of release 1.1
---------------------------

Release 1.1 is built by a functional ECO on the routed, signed-off 1.0.1
database (the flow variant ``eco``), which stays as it is: no cell of 1.0
moves, no pin or outline changes, and the clock tree keeps its cells and
sinks. The ECO stage (``make eco1``, flow variant ``eco1``) synthesizes the
patched RTL with the settings of 1.0 as the reference netlist, finds the
changed register, macro and port inputs by comparing it with the 1.0 netlist
module by module (structural hash, then a miter of the two cones reduced by
ABC's fraig), and copies the fan-in cones of those inputs into the routed
database, back to registers, ports or 1.0 nets of the same function. Each
1.0 net that a cone reads goes through a tap buffer beside its driver. 1.0
cells whose outputs reach no load any more are removed. New cells are placed
in free sites near their loads with every other cell locked, new registers
are clocked from the nearest leaf of the 1.0 tree (at most four on a leaf)
and stitched into the existing scan chains, only the changed nets are
routed, and timing is repaired on the routed database with the margins of
the eco stage (15 ps setup, 10 ps hold). A 1.0 cell that repair widens goes
back to its own master; repair may change a 1.0 cell's threshold voltage on
the same footprint.

The plan's figures come from the patch step, before routing, on the 1.0.1
database. They and the allowances for routing and repair are the goals of
``signoff/pwb_eco1.toml``.

=================================  ===================  ===================
Figure                             Patch step           Goal
=================================  ===================  ===================
Cells added (cones, taps, flops)   1,487 cells, of      at most 1,700 (a
                                   them 656 taps, and   tenth more for
                                   55 registers         repair)
Cells of 1.0 removed               81                   at most 81
Nets routed                        2,319                at most 3,480 (half
                                                        as many again for
                                                        the router's
                                                        neighbours)
Cells of 1.0 resized               0                    at most 50 (Vt only)
Cells of 1.0 moved                 0                    0
=================================  ===================  ===================

The patch's new registers change these figures of 1.0, which the own checks
of section 11 judge on the ECO netlist: 55 registers more (42 in clk, 13 in
apb_clk, which then clocks 84 registers), scan chains of 1,491, 1,495 (six
chains) and 71 flops in place of 1,488 to 1,489 and 58, and the clock tree's
leaves each take at most four more sinks. Section 11 gives the measured
figures of the release run.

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
this document are estimates and carry a 10% derate. A read costs 218 ps of
clock-to-output, or 240 ps with the derate. With the period, uncertainty,
derates and an RVT setup of section 5.1, that leaves 1176 - 35 - 59 - 240 - 44
= 798 ps after a macro output. The park read data therefore goes straight into
the head register or a read skid word, and the tag read data meets only the
hit compare before a register. In release 1.1 the tag read data also feeds
the by-ASID sweep's compare, which ends in the tag macros' chip-enable
register.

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

4.2 Clock crossings
-------------------

Signals cross between the domains only into ``pwb_sync`` (two plain flops per
bit) or as held data that a synchronized request or acknowledge qualifies.
Every source is a flop, with no logic between it and the other domain. The
constraints bound each crossing path to one clk period (1,176 ps) and drop its
hold check. The crossings are listed below, with instance paths from ``pwb``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 38 24

   * - No
     - Source
     - Destination
     - Kind
   * - 1
     - pin ``rst_n``
     - ``u_reset_sync`` (three flops on clk)
     - reset synchronizer
   * - 2
     - pin ``apb_rst_n``
     - ``u_apb_reset_sync`` (three flops on apb_clk)
     - reset synchronizer
   * - 3
     - ``u_reset_sync`` third flop (clk logic reset)
     - ``u_apb.u_clk_reset_sync``
     - synchronizer, partner reset
   * - 4
     - ``u_apb_reset_sync`` third flop (APB logic reset)
     - ``u_counters.u_apb_reset_sync``
     - synchronizer, partner reset
   * - 5
     - ``u_apb.config_request``
     - ``u_counters.u_config_request_sync``
     - synchronizer, request
   * - 6
     - ``u_apb.config_enable``, ``config_cache_enable``,
       ``config_walk_limit``, ``config_flush``, and in release 1.1
       ``config_flush_by_asid`` and ``config_flush_asid``
     - ``u_counters`` configuration copies, flush request and busy flag,
       loaded when the synchronized request is new
     - held data
   * - 7
     - ``u_counters.config_acknowledge``
     - ``u_apb.u_config_acknowledge_sync``
     - synchronizer, acknowledge
   * - 8
     - ``u_apb.counter_request``
     - ``u_counters.u_counter_request_sync``
     - synchronizer, request
   * - 9
     - ``u_apb.counter_select``
     - ``u_counters.counter_value`` (select of the snapshot), loaded when
       the synchronized request is new
     - held data
   * - 10
     - ``u_counters.counter_acknowledge``
     - ``u_apb.u_counter_acknowledge_sync``
     - synchronizer, acknowledge
   * - 11
     - ``u_counters.counter_value``
     - ``u_apb.apb_prdata``, loaded when the synchronized acknowledge
       arrives
     - held data
   * - 12
     - ``u_counters.status_busy``, ``status_idle``
     - ``u_apb.u_status_sync`` (two bits)
     - synchronizer, independent levels

Both handshakes are four-phase level handshakes: request high, acknowledge
high, request low, acknowledge low. Held data is stable from the rise of the
request until the acknowledge has been seen, and changes again only after the
acknowledge has fallen. Levels are used rather than toggles because a reset of
either side returns its levels to zero, and the other side then sees no false
edge. The two STATUS bits are independent levels, so they need no coherence.

4.3 Reset synchronizers
-----------------------

Each reset pin is sampled in its own domain by ``pwb_reset_sync``, so both the
assertion and the release are synchronous. Two plain flops synchronize the pin
and a third gives the logic reset one cycle later. No flop in the block has an
asynchronous reset. The port reset drives the port handshake flops
(``intake_ready``, ``release_valid``, ``l2_req_valid``, ``l2_rsp_ready`` and
``apb_pready``) low. It is the OR of the second and third flops, so it is
asserted one cycle before the logic reset and released with it, and a port
never accepts a transfer while the logic behind it is in reset. Each domain
also sees the other's logic reset through a two-flop synchronizer.

Both clocks must run while a reset is asserted, because the assertion is
synchronous.

4.4 Reset of the clk domain alone
---------------------------------

A reset of the clk domain alone discards all beats in flight, parked
elements, table entries and walks, and clears the counters and the first-fault
flags. None of the discarded elements is released. The L2 side must be reset
with ``rst_n`` (doc/integration.rst, section 6). The APB registers keep their
values, and accesses that need the clk domain complete with PSLVERR while it
is in reset. When the reset ends, the page-walk cache sweep starts and the APB
side sends CTRL and WALK_LIMIT again. Intake stays closed until the clk domain
has received that configuration.

4.5 Reset of the APB domain alone
---------------------------------

A reset of the APB domain alone returns the APB registers to their reset
values. The clk domain sees the APB logic reset through its partner
synchronizer and, while it does, holds its copies of CTRL and WALK_LIMIT at
their reset values (enable set, cache enable set, limit 8), counts them as
received, takes no flush and keeps both acknowledges low. Traffic therefore
continues with the reset values, and the counters keep counting. When the reset
ends, the APB side sends the configuration again.

4.6 Minimum reset length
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

4.7 Modes and scan
------------------

In func mode ``scan_mode`` and ``scan_enable`` are 0. In test mode
``scan_mode`` is 1, both clocks run at 100 MHz, and each reset synchronizer is
bypassed so that its outputs follow the pin. ``scan_enable`` is 1 while the
chains shift, which selects the scan inputs and forces every clock gate on
through its test enable, and 0 in the capture cycles.

The shift mode's constraints hold ``scan_mode`` at 1 and leave ``scan_enable``
free, so that the shift and capture paths of every register, gated or not, and
the ``scan_enable`` net to every scan flop and clock gate are timed at 10 ns
with the 4.5 ns budget of the scan ports (section 5.2). Held at 1,
``scan_enable`` would disable the clock arc of every clock gate in the timer
and leave the registers behind the gates untimed.

``scan_enable`` reaches the registers of both clocks, which are asynchronous
in both modes. The tester drives both clocks and ``scan_enable`` in test mode,
so the shift constraints launch ``scan_enable`` from a virtual clock of the
tester, ``scan_clock`` (10 ns), with the mean clock arrival of clk as its
latency. Each register then checks it against its own clock, and no path of
``scan_enable`` is a crossing. A budget against clk alone would put its paths
into the apb_clk registers under the crossing bound of one clk period, which
the 4.5 ns budget exceeds.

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

This allows about 20 gate levels at 45 ps. SLVT flops would give about 15 ps
more, but the stages close in RVT and LVT, and the flow places SLVT cells only
in the clock tree (section 9). Placed timing at SS must be within about 60 ps
of the period before routing starts.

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

6.1 Size and outline
--------------------

``ENTRIES`` was set by the first syntheses. At 32 entries the block came to
106,657 cells (synthesis run synth_first), with the merge table holding two
thirds of them. At 24 entries, the smallest legal size, it came to 90,652 cells
(synthesis run synth_entries24). The plan estimated about 50,000 instances
before any synthesis. That estimate is corrected here to the size of the
frozen RTL, because no legal table size reaches it. The merge table compares
every beat's pages and ASID with all 24 entries, ranks the victims and fans
the release state out to every entry, and it alone holds 62% of the cells.
Nothing was padded or cut to meet either figure.

The following table gives the cells by unit after synthesis of the frozen RTL
with the register arrays mapped ahead of synthesis (``make synth`` on commit
2abbaf7, ``flow/synth/unit_report.py``).

================  ==========  ==========  ==========  ============
Unit              Cells       Flops       Buffers     Area (µm²)
================  ==========  ==========  ==========  ============
u_merge_table     51,821      3,734       7,549       6,536.3
u_sorter          8,508       1,263       781         1,113.6
u_walker          8,034       1,303       702         1,015.2
u_park            6,142       1,424       358         787.0
u_release         3,423       1,194       315         530.8
u_intake          3,185       1,181       132         495.2
u_counters        1,837       326         113         235.9
u_apb             354         68          46          44.8
Others            34          6           8           4.1
Total             83,338      10,499      10,004      10,762.9
================  ==========  ==========  ==========  ============

The planned size of the block is therefore about 83,000 cells after synthesis.
Scan, the clock tree and timing repair add to it in the flow.

The core is sized for 47% utilization, counting the standard cells and the
macros over the core, at 1.5 times taller than wide. The flops are replaced by
scan flops before the floorplan is written, so the cell area includes them.
The outline was derived from the synthesized netlist of the frozen RTL, as
follows.

====================================  ==========================================
Quantity                              Value
====================================  ==========================================
Cells                                 83,324
Standard-cell area                    11,517.0 µm², of which 765.4 µm² is added
                                      by the scan flops
Macro area (section 3.1)              4,401.8 µm²
Core area needed                      (11,517.0 + 4,401.8) / 0.47 = 33,870 µm²
Core width                            sqrt(33,870 / 1.5) = 150.27 µm
Core on the site and row grid         150.282 µm (2,783 sites) by 225.450 µm
                                      (835 rows), 33,881.1 µm²
Utilization, aspect                   46.98%, 1.50
Die, with a 2.16 µm margin            154.602 µm by 229.770 µm, 35,522.9 µm²
Macro share of the core               13.0%
====================================  ==========================================

The margin is a multiple of the site width, the row height and the M4, M5 and
M8 track pitches, so the core corner lies on every grid.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit c580d37, and ``rtl/`` has not changed since. The
outline above, a die of 154.602 µm by 229.770 µm (35,522.9 µm²), is the
outline of the frozen netlist. It is fixed in ``flow/config.mk`` as these
figures, so that a change to synthesis cannot move the die, and
``outline.py`` reports the utilization and aspect of each netlist on it
(47.02% and 1.50 for the netlist of the table above). From the freeze on, a
change to the RTL needs a reason from a report, a review finding or a failing
test.

6.2 Regions
-----------

The regions follow the data flow from the load unit on the west to the L2 port
on the east. The macro columns take the width of their macros and channels,
the west strip takes the port registers, and the centre takes the rest. The
regions and their densities at synthesis, with scan flops, are listed below.
The densities are estimates from the synthesized areas, before placement.

==============  =========  =========  =========  ==================================
Region          Width      Cells      Density    Contents
                (µm)       (µm²)
==============  =========  =========  =========  ==================================
West strip      14.04      1,031      32.6%      intake and release pins, intake,
                                                 skid and release registers
Park columns    30.72      788        16.9%      two columns of four park macros
                                                 (2 x 8.36 µm) around a 14.00 µm
                                                 channel with the park word, skid
                                                 and head registers
Centre          62.47      7,910      56.2%      sorter, merge table and release
                                                 lookup, with the APB slave,
                                                 registers and crossings at its
                                                 south end
East            43.05      1,022      13.5%      page-walk cache group
                                                 (16.72 + 12.00 + 8.93 µm),
                                                 walker slots north and south of
                                                 it, 5.40 µm strip of L2 registers
                                                 on the east edge
==============  =========  =========  =========  ==================================

The centre's 56.2% is below the placement density of 60% that the flow sets.

6.3 Macro placement
-------------------

The park macros stand in four rows. Row r holds lanes 2r and 2r + 1 and is
centred on the pins of those two lanes. The even lane takes the west column
mirrored (MY) and the odd lane the east column unmirrored (R0), so the pins of
both columns face the channel. The page-walk cache macros form two rows, way 0
to the south and way 1 to the north, centred on the L2 pins. Each row is an
entry macro (MY) and a tag macro (R0) facing a 12.00 µm channel that holds the
cache's port logic.

Macros keep orientations R0 and MY, and their origins snap to 2.16 µm in y, so
that their M4 pins stay on track. Macro rows sit at least 10 µm apart. The
standard-cell rows are cut 1.08 µm to each side of a macro and 0.54 µm above
and below it. A soft blockage 2.16 µm wide along each macro's pin edge is kept
for the hold buffers that its inputs need (about five BUFx2 per input). Routes
that cross a macro use M5 to M7 above its M1 to M4 obstruction.

6.4 Pins and routing layers
---------------------------

The pins by edge are listed in doc/integration.rst, section 7, and the west
order in doc/interface.rst, section 10. Their spacing on the core is derived
below.

=======  =====  ========  ===========  =====================================
Edge     Pins   Layers    Pitch        Span
=======  =====  ========  ===========  =====================================
West     1139   M4, M6    0.192 µm     the full core height
East     127    M4, M6    0.720 µm     the 96 µm of the cache group
South    110    M5, M7    0.384 µm     42 µm, ``clk`` at the middle
=======  =====  ========  ===========  =====================================

Neighbouring pins alternate between the two layers, so each layer carries
every second pin. The west edge is the tightest. Each of its layers then has a
pin every 0.384 µm, which is 8 tracks of M4 (pitch 0.048 µm). Signals route on
M1 to M7, and M8 and M9 carry only power.

6.5 Wire RC
-----------

Placement, the clock tree and global routing estimate wires with the RC per
layer in ``flow/layer_rc.tcl``, which ``scripts/rc_calibrate.py`` fits to the
extracted parasitics of a routed run (runs/rc_calibration.rst). On the
platform's own values, long signal nets were estimated 14 to 16% below their
extracted capacitance, and setup fell from +0.3 ps at global routing to
-77.0 ps after routing (run route_2c878a4). With the fitted values the global
route estimate of those nets comes within 3 to 4%. Setup is repaired on every
failing endpoint before routing, so that the repair on the routed database
only trims.

7 Power Grid and IR Drop
========================

7.1 Grid
--------

Supply enters from the top on M9 and reaches the cells through the layers
below.

=========  ===========  ==========  ==========  =================================
Layer      Direction    Width µm    Pitch µm    Use
=========  ===========  ==========  ==========  =================================
M1, M2     rails        0.018       row         follow-pin rails along the rows
M5         vertical     0.120       5.40        straps over the rows
M5         vertical     0.120       1.08        over each macro, joined to its
                                                M4 supply stripes
M6         horizontal   0.288       5.40        straps
M7         vertical     0.288       5.40        straps, shared with signal
                                                routing (cut pitch 0.078 to M6)
M8         horizontal   1.600       10.80       straps
M9         vertical     1.600       10.80       the block's VDD and VSS pins
                                                (cut pitch 0.114 to M8)
=========  ===========  ==========  ==========  =================================

The flow's own drop analysis on the global placement of the 24-entry design,
at 47.5 mW (macros at 32 mW, logic at 10% activity), gave 4.5 mV on VDD
(0.71%) and 5.9 mV on VSS (0.93%). It rests on estimated activity with each
macro's current at one point, so it is an estimate until the sign-off power
and drop checks run on the routed design.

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

The logic estimate is made of the clock network (about 9,700 sinks at 1 fF
each, about 7 mW with the tree's own buffers), data switching at 10% activity
(about 6 mW with internal power) and leakage at 100 C (about 2 mW). The power
analysis of the sustained workload replaces it, as follows.

The sign-off power check of run signoff_ef3e899 gives 103.4 mW at SS on the
workload run. That figure counts the macros twice. Its instance table sums to
71.4 mW, of which 47.4 mW is the 12 macros' own Liberty power from their
typical-only views, and the check then adds the per-macro figures above
(32 mW). The table's power by cell group is listed below
(``scripts/power_breakdown.py`` on the check's instance table).

==================  ========  ========
Group               Cells     Power
==================  ========  ========
Macros, Liberty     12        47.4 mW
Flops               10,499    8.0 mW
Clock tree buffers  487       6.6 mW
Clock gates         727       2.7 mW
Other logic         207,801   6.7 mW
Table total                   71.4 mW
==================  ========  ========

The other logic includes fillers, taps and hold buffers. The logic without
the macros draws 24.1 mW, which the table gives by unit as follows.

==================  ========
Unit                Power
==================  ========
Clock tree          6.6 mW
Merge table         5.6 mW
Sorter              2.7 mW
Release             2.5 mW
Park                2.2 mW
Intake              1.8 mW
Top-level buffers   1.2 mW
Walker              1.1 mW
Counters            0.3 mW
APB                 below 0.05 mW
==================  ========

With the macros at the figures above, the block draws 56.1 mW (24.1 mW of
logic and 32 mW of macros, about 89 mA at 0.63 V). This is the figure for a
chip's power budget. The sign-off IR drop of the same run, 1.17% on VDD and
1.27% on VSS, was analysed at the sign-off figure of 103.4 mW, which carries
both macro figures, so the drop is conservative. At 75 mA the effective
resistance from the M9 pins to the farthest cell must stay below
15.75 mV / 75 mA = 0.21 Ω per rail. The park macros sit in two columns on the
west and draw 31.7 mA there, so the straps over the park columns are the
densest in the grid.

8 Clock Tree
============

8.1 Limits and measurement
--------------------------

The clk tree must stay within 350 ps of insertion delay and 80 ps of skew at
SS with 5% late derates on cells and wires. Insertion is the arrival at a sink
from an ideal edge at the clk port, with the port driven by the constraints'
BUFx2 driving cell, so the driving cell's delay counts. Both figures cover the
sinks of the whole network, which are the clock pins of the flops and the 20
macro clock pins, found by query and not from a fixed list. A clock gate's
clock pin is a node inside the network, and its enable is timed by the gating
check. The clock enters at the south edge near the centre.

The sinks are listed below, with the counts of the routed netlist of run
signoff_ef3e899.

==================================  ======================  ==================================
Sink or node                        Count                   Note
==================================  ======================  ==================================
Flops on clk                        10,428                  scan flops, 3,097 of them ungated
Clock gates (nodes, not sinks)      727                     68 in the RTL (``ENTRIES`` + 44),
                                                            659 clones
Macro clock pins                    20                      8 ``wclk``, 8 ``rclk``, 4 ``clk``
Flops on apb_clk                    71                      no clock gate
==================================  ======================  ==================================

8.2 Structure
-------------

The tree is built by ``flow/cts_tree.tcl`` from the placement, without the
tree builder, in the steps below. Every tree cell is an SLVT buffer or clock
gate, which the SLVT share of section 9 counts.

1. Every clock gate of the RTL is cloned into as many gates as it takes to
   keep 20 flops or fewer, within 40 µm of half-perimeter, on each
   (``flow/cts_gates.tcl``). The clones share the enable and test enable. A
   gate that gates 600 to 770 flops would otherwise need its own subtree, and
   its clock pin would run ahead of the flops that launch its enable.
2. The ungated flops and the macro clock pins are grouped into leaf clusters
   of at most 20 sinks, 24 fF of estimated load and 40 µm of half-perimeter,
   each driven by a leaf buffer at its centre.
3. Each clock gate takes the place of a leaf buffer and drives its flops
   directly. It is sized by its load (ICGx4, ICGx6p67DC or ICGx8DC), so that
   gated and ungated leaves arrive together.
4. The leaf drivers are split by location into equal halves, level by level,
   with every leaf at the same depth. The root splits the die into halves,
   the next level into quarters, and the two levels below split by eight, so
   that each mid buffer drives about six leaf drivers. Each buffer stands at
   the centre of its children and is sized by its estimated load (BUFx12f,
   BUFx16f or BUFx24).
5. A BUFx24 beside the clk pin drives the trunk to the root at the centre of
   the sinks. The trunk and every net above the mid buffers get a rule of
   double spacing on M4 to M7 and double width on M6 and M7. Double width on
   M4 and M5 leaves notches where the wire lands on a via, which the
   rectangle-only rule of those layers forbids (runs/route_174031f.rst).

The apb_clk tree is built the same way and comes to a port buffer, a root and
four leaf buffers. Clock wires are modelled on M5, and every tree net and
gated net is marked as a clock net, so that global routing keeps them to M4 to
M7, the floorplan's clock layers.

8.3 Budget
----------

The budget below follows the latest sink, stage by stage, at SS with 5% late
derates, on the placement estimate with the wire RC of section 6 and clock
wires on M5 (trial tree4 on the placement of RTL c580d37,
runs/cts_tree_trials.rst).

==============================  ==========  ==========  ==================================
Stage                           Budget      Trial       Load
==============================  ==========  ==========  ==================================
clk pin, driving cell           15          11.7        port buffer beside the pin
Port buffer and trunk           70          65.9        140 µm to the root
Root                            45          45.1        2 halves, 108 µm
Half                            35          32.1        2 quarters
Quarter                         55          52.8        8 branches, up to 183 µm
Branch                          50          47.2        8 mid buffers
Mid                             40          37.4        about 6 leaf drivers
Leaf buffer or clock gate       30          27.9        up to 20 flops
Sum at placement                340         320.1
Margin for routed parasitics    10
Insertion limit                 350
==============================  ==========  ==========  ==================================

The earliest sink of the same trial arrives at 274.5 ps, so the skew at
placement is 45.6 ps. Its leaf drives one flop, and its quarter has a net of
113 µm against 183 µm. The skew budget is 50 ps at placement, and 30 ps is
kept for routed parasitics and the spread of leaf loads. The previous tree
gained 9.7 ps of insertion from placement to the extracted routed database
(run signoff_1a1cea5), which the margin covers. On the routed database of
run signoff_7a1b1f9 the tree measured 299.0 ps of insertion and 52.2 ps of
skew with extracted parasitics, against 327.5 ps and 52.6 ps on its own
placement estimate (runs/cts_tree_trials.rst).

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
fractional buffers or inverters. The XNOR2xp5 is also removed, so each compare
bit of the merge table costs an XNOR2x2.

SLVT cells may make up at most 28% of the standard-cell instances of the routed
netlist, counted without fillers, tap cells and decaps. LVT and RVT are
unrestricted. Synthesis and timing repair are barred from SLVT, and only the
scripted clock tree uses it, by name. The routed netlist of run
signoff_ef3e899 holds 1,214 SLVT cells of 87,360 (1.4%), all of them in the
clock tree.

10 Verification
===============

10.1 Testbench
--------------

The self-checking testbench in ``tb/`` drives the block at the ports, with an
L2 model that answers out of order with random delays and errors, and an APB
master. It checks every release against its own page tables and against the
transaction-level reference model ``model/pwb_ref.py``. Every run starts with
both resets at 80 ns and a probe of resident beats at full rate, which prints
the resident latency and fails above 12 cycles, and ends with exact checks of
the element, fault and L2 read counters. The runs are selected with
``+test=NAME`` and are listed below. All 12 pass on commit 1179f31 under
Verilator 5.046.

=============  ================================================================
Run            Main checks
=============  ================================================================
workload       3000 full-rate beats on resident pages, 8.000 elements in and
               8.000 out per cycle
random         four ASIDs, faulting kinds, superpages, gaps, random
               ``release_ready`` and L2 ready, cache enable and WALK_LIMIT
               changed in mid-traffic
first_fault    directed first-fault cases, ``last`` on invalid lanes, random
               first-fault traffic
backpressure   ``release_ready`` low for 1500 cycles, intake stops without loss
flush          flushes with PTE changes in mid-traffic, a second FLUSH during a
               flush, a flush held by a slow walk, a flush while A stalls on a
               full table
capacity       eight new pages per beat, a full table, victim exclusion cases,
               STALL_CYCLES when every entry is in use, the table size
               measured at the ports, and a sweep that holds every entry by
               parked beats and frees it alone
l2             L2 delays and errors, superpages at levels 1 to 3, every
               privilege combination against R, RU, XU and X pages
apb            reset values, clamping, PSLVERR cases, exact counter deltas,
               page-walk cache set replacement, a clk reset during accesses
reset_clk      ``rst_n`` alone at 80 ns at every clk offset of a crossing,
               under traffic, with the first access and beat after it
reset_apb      the same with ``apb_rst_n`` alone
reset_both     the same with both resets together
cases          325 beats from ``tests/cases`` with the model's expected results
=============  ================================================================

10.2 Protocol models
--------------------

The merge-table pipeline and the walker's L2 protocol are model-checked in
Murphi (doc/model_checking.rst). Both models pass, and each variant with one
fix switched off fails with its own property. The models settled the rules
below, which the RTL follows.

* The victim list is loaded every cycle from the table as it stands before
  that cycle's writes, free entries first, then translated or stale entries
  that are not in use, each group by ascending entry number.
* A never takes as a victim an entry that its own beat hits or takes through
  the bypass, or one that the previous A beat hit or allocated. The RTL gets
  this by counting the hits and bypassed entries of the beat in A as in use
  from the edge that loads A, and by holding A for one cycle after a cycle
  that allocated and whenever one of its own hits would rank as a victim.
* A beat that waits in A allocates nothing. When release clears ``in_use`` of
  an entry that is marked in the same cycle, the mark wins.
* A pending entry is never a victim, so a walk result never meets a
  replacement of its entry.
* A flush waits until P, A and every earlier stage are empty, no entry is
  pending and no walker slot holds a result. A beat accepted in the cycle of
  the flush request still belongs to the old translations.
* The L2 side must drop every accepted read and undelivered response before
  the block's ports open after ``rst_n``, because a late response cannot be
  told from the answer to a new read with the same id.

The pipeline model checks this wait rule as the RTL builds it, and the
earlier rule that skips excluded candidates in the same cycle as an
alternative. The model found that a waiting beat could take an entry that it
held through the bypass, a case that cannot arise at 24 entries but is closed
in the RTL all the same (doc/design_review.rst, I3).

The flush by ASID of section 2.8 has a third model, with two ASIDs and the
page-walk cache reduced to one pointer flag per ASID and page. It passes, and
each of its six variants fails with its own property. It settled the rules
below, which section 2.8 states and the RTL patch of release 1.1 follows. The
patch first broke the first rule, which the model and a review both found
(doc/design_review.rst, E1).

* A flush queued behind a by-ASID flush of another scope holds intake from
  the cycle after its request. Without this, a beat accepted during the
  by-ASID sweep hits a translation of the queued ASID made before its
  request.
* A request that arrives in the cycle in which a queued flush starts is
  merged into that flush. Taking the scope of either alone loses the other.
* The queue merges requests by the table of section 2.8. A queue that keeps
  only the latest scope loses the earlier request.
* The sweep after ``rst_n`` is full whatever scope was registered. A scope
  register that survives the reset leaves pointers of other ASIDs from before
  the reset in the cache.
* The mark compares each entry's ASID, and the sweep writes only the ways
  that match, each enabled by its own chip enable.

10.3 Limits
-----------

The testbench and the models leave the points below open.

* Only the capacity run measures the table size at the ports (24 entries).
  The other runs trust residency, the latency figure and the check against a
  second walk of a page only while at most 24 entries have been allocated
  since the last clk reset.
* An element may take any translation made between the last flush and its
  release. A flush that returns a newer translation than allowed is caught
  only where the testbench pins the version.
* A second full FLUSH during a full flush has no effect that the ports
  show.
* The by-ASID model does not count the sweep's cycles per set or model the
  sweep's use of the cache port, and its cache holds one pointer per ASID and
  page. Only the testbench covers the 768-cycle length and the set shared by
  two ASIDs at full size.
* The mutant run on commit 9c57ca9 caught all 50 drawn mutants, two of them
  by a hang. The four survivors of commit c580d37 are caught by the capacity
  run's sweep, which holds and frees each entry in turn, and by the APB
  model's check that ``apb_pready`` is high only in an access phase.
* Scan shift is not exercised by the testbench. The scan shift simulation of
  section 11 covers it.
* No RTL run of the testbench starts from random flop contents. Runs from
  random starts are left to the gate-level runs of sign-off.
* The walker drops the results of a slot's deeper lookups after its first hit
  by a cycle count (the last arrives 3 cycles later, and a slot needs at least
  4 to look up again). A zero-latency L2 run covers it, but no assertion does.
* Timing figures below the placement stage are unit-level estimates.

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
V1 landings and M6, M7 wire widths       below, over the whole die
=======================================  ====================================

Each script is seen to fail once on a bad input (a self-test), and ``make
signoff`` runs every script and its self-test beside the sign-off command on
the routed block. The block is flat, with no hardened partition, so no timing
script across levels is needed.

The database that is signed off is the routed block after a last timing
repair (the flow variant ``eco``). That repair reads the extracted
parasitics of both corners, estimates the nets that it changes from their
global route with the wire RC of section 6.5, repairs setup to a margin of
15 ps and hold to 10 ps, and routes only the changed nets again. Each scan
output already has a port buffer of its own from the stitch step, so the
repair adds none. Setup and hold are repaired to 10 ps before and after
global routing, so the detailed route keeps the slack (+7.5 ps after global
routing, +15.0 ps routed, run signoff_7a1b1f9) and the repair only trims.

The sign-off DRC deck judges a sample of the die's 10 µm windows in each run
(74 of 368). Two rules that the router cannot see were found in further
samples of release 1.0, and both are held over the whole die. A router V1
must stand at least 23 nm corner to corner from a V1 inside a cell (V1.S.2),
while the technology LEF gives the router only 18 nm of cut spacing. The eco
stage finds every such landing on the routed database and routes its net
again with a V1 keep-out round that one cell cut. M6 and M7 wires must not be
an even multiple of the 32 nm minimum width (M6.W.3, M7.W.3), so the clock
trunk's rule doubles spacing only. ``scripts/via_landing_census.py`` counts
both patterns in the final GDS, and ``make signoff`` fails on any.

Release 1.1 is a second level, ``pwb_eco1``, configured in
``signoff/pwb_eco1.toml`` with the same locked limits, modes and clocks. It
judges the ECO database (flow variant ``eco1``) and proves it against the
netlist synthesized from the patched RTL. Its ``[frozen]`` table starts from
the 1.0.1 database and keeps the pins, the pin order, the outline, the
placement of every cell and the clock tree. Its except list names each cell
that the patch removes and each register that it clocks from the tree; it is
written by ``scripts/eco1_frozen.py`` from the ECO stage's own reports
(``make eco1-frozen``), and ``make signoff`` fails when the committed list and
the reports differ. Its goals are the plan of section 2.9. ``make signoff``
runs both levels side by side, each with every own check of the table above
on its own database: for 1.1 the floorplan check reads the routed ECO
database against the 1.0.1 floorplan, and the four-state reset simulation
runs on the patched RTL and the ECO netlist.

In the release run of 1.1 (run signoff_198d61a) both levels gave SIGNOFF
PASS. The ECO added 1,593 cells, the patch's 1,542 (55 of them registers
and 656 taps) and 51 buffers from repair. It removed 81 cells of 1.0,
changed 39 only in threshold voltage, moved none and routed 2,892 nets, all
within the goals of section 2.9. Setup slack was +14.8 ps at SS and hold
slack +10.0 ps at FF, against +16.1 ps and +7.9 ps for 1.0.1. The clk tree
measured 300.5 ps of insertion and 51.9 ps of skew, and the scan chains
1,491, 1,495 (six chains) and 71 flops, as planned.

12 Speed Grade of 900 MHz (Release 1.2)
=======================================

12.1 Grade
----------

The MMU complex is also built at a mesh rate of 900 MHz (DDR5-7200 divided by
8). Release 1.2 is the same block at that rate, with clk at 1.111 ns in func.
It has the function of release 1.1 (flush by ASID) and is closed from
synthesis on the outline of 1.0.1, so that a top can put either grade in the
same slot. What the grade keeps and what it changes is listed below.

==============================  ==============================================
Item                            Grade of 900 MHz
==============================  ==============================================
Function                        release 1.1, the patches of ``eco/eco1`` on
                                a copy of ``rtl``, ``tb``, ``model`` and
                                ``tests`` in ``build/g900/src``, which no 1.1
                                target writes
clk                             1.111 ns in func, 10 ns in shift
apb_clk, shift mode             10 ns, as in 1.0.1
Uncertainty, OCV                35 ps setup, 8 ps hold, 5% derates
Crossing and reset bound        1,111 ps (``constraints/pwb900_func.sdc``
                                and ``pwb900_shift.sdc``)
Port budgets                    470 ps, 590 ps and 4.5 ns, as in 1.0.1
Outline, pins, pin order        those of 1.0.1 (die 154.602 µm by
                                229.770 µm)
Macro placement, power grid     those of 1.0.1
Macro power at full activity    2.65 mW per park macro, 3.18 mW per
                                page-walk cache macro
Sign-off level                  ``pwb900`` (``signoff/pwb900.toml``)
Flow variant                    ``g900``, then ``g900eco`` and
                                ``g900fix`` for the two timing repairs on
                                the routed database
==============================  ==============================================

The grade's flow settings are those of ``flow/config.mk``, which
``flow/g900/config.mk`` includes before it sets the period for synthesis,
the SDC and the grade's own thread count. The floorplan, pin, macro, power
grid, scan, clock tree and eco scripts are those of 1.0.1. Releases 1.0.1
and 1.1 keep their sources, SDCs and stage inputs, so they rebuild to the
same design: the same DEF, netlists, SPEF and GDS, dates aside (``make
rebuild-check``). The .odb bytes are not held, since the global-routing
stage wrote other database bytes in run signoff_c934640's build and the
same bytes in run signoff_cb599b8's.

12.2 Stage budget
-----------------

The stage budget of section 5.1 at 1,111 ps is derived below for a path
from an SDFHx1 to another SDFHx1 and to a clock gate's enable. The derates
are 5% of the period, and the kit's figures are taken at SS with 40 ps
slews.

==================================  ==========  ==========  ==========  ==============
Item (ps)                           RVT flops   LVT flops   SLVT flops  LVT flop to
                                                                        gate enable
==================================  ==========  ==========  ==========  ==============
Period                              1111        1111        1111        1111
Setup uncertainty                   -35         -35         -35         -35
Derates, 5% of the period           -56         -56         -56         -56
Clock-to-QN, worst edge             -125        -94         -76         -94
Setup                               -44         -33         -28         -77
Gate clocked early (section 12.6)                                       -27
Logic and wires                     851         893         916         822
==================================  ==========  ==========  ==========  ==============

The flops are LVT (the first flavour of ``ASAP7_USE_VT``), so a stage between
flops has 893 ps, 62 ps less than at 850 MHz. A path into a clock gate has
822 ps, because the larger tree gates (ICGx6p67DC and ICGx8DC in SLVT) need
77 ps of enable setup, against 45 ps for an ICGx4, and the tree clocks the
gate early. The tree sizes each gate by its load after placement, so the
placement report times the enables with the setup of the gate size that the
tree will choose.

The worst path of 1.0.1 at sign-off runs from stage A's own-hit flags
(``a_own_hit``) through the stall into the enable of A's clock gate
(``u_a_clock_gate``, with its clones), with +16.1 ps at 1,176 ps. The stall
also drives the gates of S2, S1 and the intake stage. The walk request
(``walk_req_vpn``) was among the last endpoints that the eco stage repaired.
At 1,111 ps both are about 50 ps short. They and the paths behind them
close by cell choice first: LVT cells in synthesis, SLVT where repair finds
a failing path (section 12.4), and placement. An RTL change would be a patch of the grade in ``eco/g900``,
applied to its copy of the sources, with the report that calls for it.
``rtl/`` stays as it is.

A macro read costs 240 ps with the derate of section 3.3, which leaves
1111 - 35 - 56 - 240 - 33 = 747 ps after a macro output with an LVT setup.

12.3 Port budgets
-----------------

The external delays stay in picoseconds, because the neighbours' delays are
clock-to-output and wire, which do not shrink with the period. The part left
inside the block shrinks by the 65 ps of the period, as follows.

=====================================  ===========  ===========  ===========
Item (ps)                              Load unit    L2 port      APB, scan
=====================================  ===========  ===========  ===========
Period                                 1111         1111         10000
External delay                         -470         -590         -4500
Inside the block                       641          521          5500
Setup uncertainty                      -35          -35          -35
Derates, 5% of the inside part         -32          -26          -275
Output: clock-to-QN (LVT)              -94          -94          -94
Output: left for buffers and wire      480          366          5096
Input: setup (LVT)                     -33          -33          -33
Input: left for fan-out and wire       541          427          5157
=====================================  ===========  ===========  ===========

The port registers and buffers of 1.0.1 stand beside the pins, so each
output needs one flop and one or two buffers, which take 60 to 100 ps, well
inside the budgets above with the neighbours' insertion delay balanced to
the same cap.

The inputs with a wide fan-out (``intake_valid``, ``release_ready`` and
``l2_req_ready``) end at clock-gate enables, not at flops. Against the 541 ps
of an input into a flop, such an input loses the gate's larger setup (up to
44 ps more) and the gate's early clock (about 55 ps, of which nothing returns
by common-path pessimism removal, since a port shares no clock path with the
gate), which leaves about 440 ps for its fan-out and logic. On 1.0.1 the
worst of them, ``release_ready`` into the park head register's gates, was the
worst setup path at TT (+191 ps), and no SS figure of it was reported. These
three inputs are listed in the placement report (``make g900-timing``,
``func.ports``) and must close before detailed routing. The logic behind
them is the release lookup, which repair can speed up with SLVT. A port
input that still fails after the repairs calls for a patch of the grade that
registers it.

12.4 Threshold voltages
-----------------------

SLVT cells may make up at most 28% of the standard cells of the routed
netlist (section 9). The grade uses them as follows.

* Synthesis maps to LVT and RVT only, as in 1.0.1, so that no path is fast
  by default and the share starts at zero.
* The scripted clock tree uses SLVT buffers and clock gates by name, as in
  1.0.1 (1,214 cells, 1.4% in run signoff_ef3e899).
* From the floorplan on, timing repair may also take SLVT cells, by sizing
  and threshold swaps on failing paths. Repair only touches the cells of
  paths that fail at its margin, so this part of the share follows the
  number of failing paths and not the size of the block.
* From global routing on, no buffer or inverter may be SLVT
  (``PWB_SLVT_BARRED`` in ``flow/g900/config.mk``). Buffering and hold
  repair grow with the block (1.0.1 holds 12,112 repair buffers, 13.9% of
  its cells), so as SLVT they alone would take the share to 15%.

The flow's limit for the grade is half the cap, 14% of cells, which keeps a
margin of 14 points for the eco stage and for a later change. ``make
g900-slvt`` reads the share after each step that repairs (resizing after
placement, the tree, global routing, detailed routing and the eco stage)
against that limit, and ``scripts/check_slvt.py`` fails the routed netlist
above 28% at sign-off. An SLVT cell leaks about six times as much as its
LVT twin at SS and 100 C (82 nW against 13 nW for a BUFx2, 415 nW more for a
BUFx12f), so each 1,000 swapped small cells cost at least 0.07 mW of
leakage at the slow corner. Section 12.9 gives the measured figure.

12.5 Hold at FF
---------------

Hold is checked at SS and FF with 8 ps of uncertainty. SLVT cells are faster
at FF too, so a path that repair makes faster for setup also loses hold
margin, most of all between neighbouring flops of one register bank. Hold is
repaired at FF with a margin of 10 ps before global routing and again on the
routed database, as in 1.0.1, with approved buffers only (BUFx2 and larger,
since the fractional HB delay cells are off the list). Hold buffers count in
the cell figures and, where they are SLVT, in the share of section 12.4. The
macros' inputs need about 50 ps of hold at every corner, for which the
floorplan keeps a 2.16 µm strip along each macro's pin edge.

12.6 Clock tree
---------------

The limits of 350 ps of insertion and 80 ps of skew are figures in
picoseconds and do not change with the period. The tree is the scripted
tree of section 8 with its sizes and clustering unchanged, so it comes to
about 300 ps of insertion and about 52 ps of skew as on 1.0.1 (299.0 ps and
52.2 ps in run signoff_7a1b1f9). At 1,111 ps the skew is 4.7% of the period,
against 4.4% at 1,176 ps.

The worst paths end at clock-gate enables. The tree clocks each gate about
55 ps before the flops that launch its enable, since the gate stands one
leaf above them, and 28.5 ps of that returns by common-path pessimism
removal. A gate's enable therefore has about 27 ps less at the routed tree
than at an ideal clock.

12.7 Power and IR drop
----------------------

Dynamic power scales with the clock, by 900 / 850 = 1.059, and leakage does
not. The estimate below starts from the logic power of run signoff_ef3e899
(section 7.2) and the locked macro figures.

=================================  ==========================  ============
Load                               Power at 900 MHz            Current
                                                               at 0.63 V
=================================  ==========================  ============
Park macros                        8 x 2.65 mW = 21.2 mW       33.7 mA
Page-walk cache macros             4 x 3.18 mW = 12.72 mW      20.2 mA
All macros                         33.92 mW                    53.8 mA
Logic, dynamic                     21.6 mW x 1.059 = 22.9 mW   36.3 mA
Logic, leakage                     2.46 mW, and at least       about 5 mA
                                   0.76 mW more at 14% SLVT
Total (estimate)                   about 60 mW                 about 95 mA
=================================  ==========================  ============

The grid of section 7.1 is unchanged, so the drop scales with the current.
On run signoff_ef3e899 the sign-off drop was 1.17% on VDD and 1.27% on VSS at
the sign-off power figure, which counts the macros twice. The same count
at 900 MHz gives about 1.24% and 1.35%, within the limit of 2.5%. The block
is signed off flat with the whole 2.5%. In a hierarchy the top keeps the
difference between 2.5% and the block's drop for its own grid above the M9
pins. Because either grade can stand in the slot, the slot's share is that
of the grade with the larger drop, and the top is sized for it (the
integration notes give the figure). A top sized for the 1.0.1 share of
about 1.27% and given the 1.2 block would otherwise drop about 2.58%. The
sign-off figures of the grade replace these estimates in section 12.9.

12.8 Placement and routing plan
-------------------------------

The grade is judged at placement before the tree is built. Slow-corner setup
with scan flops, clock gates, OCV and uncertainty must be within about 5% of
the period (56 ps) of closing, with each clock-gate enable timed against its
gate's clock 27 ps early (``make g900-timing``, which lists the worst
gate-enable paths). Detailed routing starts only with no overflow in global
routing and setup within a few picoseconds of closing. The repairs before
global routing (10 ps of setup and hold margin) and on the routed database
(15 ps and 10 ps) are those of 1.0.1; section 12.9 gives the routed
database's two repair rounds as built.

12.9 Sign-off of the grade
--------------------------

The grade is the sign-off level ``pwb900``, configured in
``signoff/pwb900.toml`` with the locked limits in
``signoff/pwb900.limits.toml``, in the modes func and shift with the
grade's own SDCs. It judges the routed database of the variant ``g900fix``
and proves it against the netlist that the grade synthesized. The routed
database is repaired twice:

- ``g900eco``, the eco stage of 1.0.1 with gate cloning left out
  (``flow/g900/eco_repair.tcl``) and a setup margin of 25 ps, because with
  cloning the repair's clones were legalized far from their drivers among
  the locked cells, and sign-off then read 20.8 ps of setup and 30 ps of
  slew over the limits where the repair's estimate had none
  (runs/g900_bbf4ba2.rst). Sign-off still read -7.9 ps on two clock-gate
  enables and 349 ps of slew on 13 clock-gate test enables.
- ``g900fix``, the same eco stage once more on ``g900eco`` and its
  extracted parasitics, which read the same slack and slew as sign-off
  (``flow/g900/eco_fix.tcl``). Setup is repaired by threshold-voltage swaps
  alone, which move no cell, in the function mode's view (scan pins held
  low), with a margin of 20 ps; each net with a load pin over 320 ps has
  its far loads moved to a new buffer at their centre; hold is repaired as
  before (runs/g900fix_034ac7a.rst).

Every own check of section 11 runs on that database as for 1.0.1. The
testbench is that of release 1.1 with one change, ``eco/g900/bench.patch``.
The sweep of a request at the start of a queued flush takes its first L2
delay from the clk period, since the request lands 460 ns into each step
at any period, where 1.1's bench fixes it for 1.176 ns
(runs/bench_g900_periods.rst). Sign-off gives the bench the period of
``design_pwb900.json`` (``+period_ns=1.111``), which it reads, so the bench,
gate-level runs and the workload's activity for power run clk at 1.111 ns.
``make signoff`` builds and judges all three levels, ``pwb`` (1.0.1),
``pwb_eco1`` (1.1) and ``pwb900`` (1.2).

In run signoff_cb599b8 the grade gave the figures below, from ``make
signoff`` into an empty build folder, with every own check of section 11
on its database.

==================================  ======================================
Figure                              Value
==================================  ======================================
clk setup slack, SS                 +21.4 ps
Hold slack, FF                      +9.8 ps
clk insertion and skew, SS          304.5 ps and 63.6 ps
SLVT share                          1.7% (1,536 cells)
Power on the workload, SS           59.5 mW with the macros at 33.92 mW
of it leakage, and the SLVT cells'  2.60 mW and 0.48 mW
Static IR drop, VDD and VSS         1.24% and 1.38%
==================================  ======================================

Every check passes, bench, gate-level runs, coverage (99.6% of lines,
98.7% of branches) and mutants (30 of 30, 20 of 20) included, and the
grade is signed off. In the earlier run signoff_c934640 those four failed
on run test=flush of the 1.1 bench alone, whose sweep did not reach the
start of a queued flush at 1.111 ns.

13 Compact Derivative (Release 1.3)
===================================

13.1 Derivative
---------------

The MMU complex holds 96 copies of this block, and each square micron of its
outline counts 96 times on the die. Release 1.3 is the block of release 1.1
(flush by ASID) at 850 MHz in a smaller outline. It keeps every timing,
clock, power, cell-list, test and throughput target of this specification,
and its die may take at most 80% of the 1.0.1 die, 28,418 µm² against
35,522.9 µm². It is a new layout built from synthesis, not an ECO. Releases
1.0.1, 1.1 and 1.2 are unchanged, keep their 47% outline and rebuild to their
released contents. What the derivative keeps and what it changes is listed
below.

==============================  ==============================================
Item                            Compact derivative
==============================  ==============================================
Function                        release 1.1, the patches of ``eco/eco1`` on
                                a copy of ``rtl``, ``tb``, ``model`` and
                                ``tests`` in ``build/compact/src``, which no
                                1.1 or 1.2 target writes
Testbench                       that of release 1.1, clk at 1.176 ns
Constraints                     ``constraints/pwb_func.sdc`` and
                                ``pwb_shift.sdc``, those of 1.0.1
Clocks, modes                   clk 1.176 ns and apb_clk 10 ns in func,
                                10 ns in shift, as in 1.0.1
Uncertainty, OCV, corners       35 ps setup, 8 ps hold, 5% derates, SS and
                                FF, as in 1.0.1
Port budgets                    470 ps, 590 ps and 4.5 ns, as in 1.0.1
Cell list, threshold voltages   as in 1.0.1, SLVT in the clock tree only
Outline                         die 138.348 µm by 205.200 µm (section 13.2)
Regions, placement density      centre narrowed, density 0.68 (section 13.3)
Pins, macro rows                sides, layers and west order of 1.0.1 at the
                                new height (section 13.4)
Power grid                      the 1.0.1 grid on the smaller outline
                                (section 13.6)
Sign-off level                  ``pwb_compact`` (``signoff/pwb_compact.toml``)
Flow variants                   ``compact``, ``compacteco`` for the eco
                                stage of 1.0.1, ``compactfix`` for the
                                second round of the 900 MHz grade
==============================  ==============================================

``flow/compact/config.mk`` includes ``flow/config.mk`` and then sets the
outline, the placement density and 8 threads. The stages
(``mk/compact.mk``) and the floorplan, pin, macro, tap, power grid, scan,
clock tree and eco scripts are those of 1.0.1, which find the outline and
macros by query.

13.2 Outline
------------

The outline is derived from the netlist of 1.1 and the die ceiling. The
compact synthesis (``make compact-synth`` on commit fb190eb) gives the
figures below, read by ``flow/floorplan/outline.py --netlist
build/flow/results/asap7/pwb/compact/1_2_yosys.v --config
flow/compact/config.mk``.

====================================  ==========================================
Quantity                              Value
====================================  ==========================================
Cells                                 84,273
Standard-cell area                    11,616.4 µm², of which 769.4 µm² is added
                                      by the scan flops
Macro area (12 macros)                4,401.8 µm²
Die ceiling                           0.80 x 35,522.9 = 28,418 µm²
Core of exactly 1.5:1 in the ceiling  (w + 4.32) (1.5 w + 4.32) = 28,418 gives
                                      w = 134.044 µm, h = 201.066 µm
Core on the site and row grid         134.028 µm (2,482 sites of 0.054 µm) by
                                      200.880 µm (744 rows of 0.270 µm),
                                      26,923.5 µm²
Die, with the 2.160 µm margin         138.348 µm by 205.200 µm, 28,389.0 µm²,
                                      99.9% of the ceiling, 79.9% of 1.0.1
Utilization, aspect                   59.49%, 1.4988
Macro share of the core               16.3%
====================================  ==========================================

Each side of the exact solution is rounded down to its grid, from 2,482.3
sites and 744.7 rows. One row more breaks the ceiling, since a die of
138.348 µm by 205.470 µm is 28,426.4 µm². One site more stays inside it
(28,400.1 µm²) but moves the aspect further from 1.5, to 1.4982. Other grid
points inside the ceiling and within 1% of the aspect differ from this core
by 25 µm² at most (2,481 sites by 745 rows give 26,948.9 µm² at 1.5014),
which would move the utilization by 0.05 points. The margins and the
origin are those of 1.0.1, and the core corner lies on each grid.

The starting utilization of 47% cannot hold inside the ceiling. At 47% the
cells and macros would need 16,018.2 / 0.47 = 34,081 µm² of core, 127% of
the core above. This level therefore starts at 59.5%, and the floorplan
check holds it to 59.5% ± 1 with the aspect at 1.5 ± 1% (``make
compact-floorplan-check``, which passes ``--utilization 59.5``). The
floorplan checks of ``pwb``, ``pwb_eco1`` and ``pwb900`` stay at 47% ± 1.
The die is fixed in ``flow/compact/config.mk`` as the figures above, so that
a change to synthesis cannot move it.

13.3 Regions
------------

The west strip, park columns and east group keep their 1.0.1 widths, and
the centre takes the rest. The same run of ``outline.py`` gives the regions
below, with the free area less the macros and the cells before scan flops.

==============  =========  =========  =========  =========
Region          Width      Free       Cells      Density
                (µm)       (µm²)      (µm²)
==============  =========  =========  =========  =========
West strip      14.04      2,820      1,026      36.4%
Park columns    30.72      3,924      787        20.1%
Centre          46.22      9,284      7,996      86.1%
East            43.05      6,493      1,039      16.0%
==============  =========  =========  =========  =========

The centre is 16.25 µm narrower than in 1.0.1 with the same logic. The flow
creates no placement region or fence (no ``dbRegion`` in ``flow/``), so the
layout constants fix only the macros, their halos and hold strips and the
channels, and the placer spreads the centre's logic into the free rows
beside it. These lie in the east region north and south of the cache group,
about 105 µm of free height (51.8 µm below, 53.0 µm above) by 43 µm, and in
the park channel and between the park rows.

The budget below fills the free rows of every region to the average. The
halos and hold strips take 2,043 µm² of the free area (1,252 µm² around the
park macros and 791 µm² around the cache macros, from the constants of
``flow/floorplan/layout.tcl``), which leaves 20,478 µm² of free rows for
10,848 µm² of synthesized cells, an average of 53.0%.

==============  ==========  =========  ==============  ==========
Region          Free rows   Cells      Budget at       Change
                (µm²)       (µm²)      53.0% (µm²)     (µm²)
==============  ==========  =========  ==============  ==========
West strip      2,820       1,026      1,494           +468
Park columns    2,672       787        1,415           +628
Centre          9,284       7,996      4,918           -3,078
East            5,703       1,039      3,021           +1,982
==============  ==========  =========  ==============  ==========

The scan flops add 769.4 µm², 7.1% of the cell area, which gives
11,616.4 µm² over the free rows, or 56.7%. With the scan flops spread in
proportion, about 3,300 µm² of sorter, merge table and release lookup must
leave the centre. The data flow stays west to east.
No placement region enforces this budget, so the placed density by region
shows whether the placer keeps to it. ``scripts/region_density.py`` gives
the figures below for run compact_84cc4ca, on the rows that the floorplan
left, after global placement and after the repair before global routing.

==============  ==========  ==========  ==========
Region          Free rows   Placed      Global
                (µm²)                   route
==============  ==========  ==========  ==========
West strip      2,670       65.6%       75.2%
Park columns    3,546       48.8%       53.2%
Centre          9,029       59.3%       61.5%
East            6,151       45.6%       48.1%
All             21,395      54.4%       58.0%
==============  ==========  ==========  ==========

The placer moved 1,315 µm² of the merge table east around the cache group
and 382 µm² into the park columns, and put about half of the sorter between
the lower park rows. The west strip, which holds the intake and release
registers and their hold buffers, is the densest region, and global
routing found no overflow on any layer.

The placement density is 0.68 (``flow/compact/config.mk``), against 0.60 in
1.0.1. The cells fill 56.7% of the free rows at synthesis, against 42.0% in
1.0.1. In run signoff_cb599b8 the synthesized area with scan flops was
11,528.3 µm² for 1.0.1 (over 27,437 µm² of free rows) and 11,616.4 µm² for
1.2, and the tree, scan stitching and repair took the cell area at sign-off
8.1% and 8.3% above it. The same growth takes the derivative to about 61.4%
of its free rows. The target must stand above that average for the placer
to spread the cells, and 0.68 leaves 6.6 points above it for local
spreading around the macros.

13.4 Pins and macros
--------------------

The pins keep the sides, layers and west order of 1.0.1, and ``pins.tcl``
spreads them over the new core height. The compact floorplan (``make
compact-floorplan`` on commit fb190eb) logs "pins.tcl: west 1139 pins at
0.176 um, east 127 at 0.720 um, south 110 at 0.384 um", as listed below.

=======  =====  ========  ===========  =====================================
Edge     Pins   Layers    Pitch        Span
=======  =====  ========  ===========  =====================================
West     1139   M4, M6    0.176 µm     200.29 µm of the 200.88 µm core
East     127    M4, M6    0.720 µm     the 96 µm of the cache group
South    110    M5, M7    0.384 µm     42 µm, ``clk`` at the middle
=======  =====  ========  ===========  =====================================

The west pins alternate between M4 and M6, and each layer has a pin every
0.352 µm, which is 7.33 tracks of M4 (0.048 µm) and 5.5 tracks of M6
(0.064 µm). A pitch on both grids is a multiple of 0.192 µm, and 570 pins
at 0.384 µm would need 218.9 µm, more than the core height. Each pin
therefore snaps to the nearest free track of its own layer, as ``pins.tcl``
already does, and the floorplan check's pin-order item holds the order. The
pin table of the integration notes is taken from the derivative's LEF.

The park rows (macros 33.6 µm tall) stay within the check's 6 µm of their
lanes' pins, as the macro log of the same floorplan gives below.

=====  ======  ==========  ==========  ==============  ==============
Row    Lanes   y (µm)      Centre      Lane pins       Gap above
                           (µm)        centred (µm)    (µm)
=====  ======  ==========  ==========  ==============  ==============
0      0, 1    8.64        25.44       26.13           13.92
1      2, 3    56.16       72.96       73.65           24.72
2      4, 5    114.48      131.28      131.55          13.92
3      6, 7    162.00      178.80      179.07          top at 195.60
=====  ======  ==========  ==========  ==============  ==============

The cache group keeps its two rows, with each entry macro at x 93.10 µm
(MY) and each tag macro at x 121.82 µm (R0). Way 0 stands at y 54.00 µm and
way 1 at y 108.00 µm, and the group spans 96 µm with its 12 µm gap, level
with the L2 pins. Orientations, origins and keep-outs follow section 6.3.

13.5 Clock tree and timing budget
---------------------------------

The clk tree of section 8.2 is rebuilt by the same scripts on the new
placement, with at most 350 ps of insertion and 80 ps of skew. The die is
0.89 times the 1.0.1 die in each direction, and the trunk and upper
branches shorten. The routed tree of run compact_84cc4ca has 294.3 ps of
insertion and 52.3 ps of skew at SS (``scripts/check_clock_tree.py``),
against 299.0 ps and 51.9 ps for 1.0.1.

The stage budget of section 12.2 at 1,176 ps is derived below for a path
from an SDFHx1 to another SDFHx1 and to a clock gate's enable.

==================================  ==========  ==========  ==========  ==============
Item (ps)                           RVT flops   LVT flops   SLVT flops  LVT flop to
                                                                        gate enable
==================================  ==========  ==========  ==========  ==============
Period                              1176        1176        1176        1176
Setup uncertainty                   -35         -35         -35         -35
Derates, 5% of the period           -59         -59         -59         -59
Clock-to-QN, worst edge             -125        -94         -76         -94
Setup                               -44         -33         -28         -77
Gate clocked early (section 12.6)                                       -27
Logic and wires                     913         955         978         884
==================================  ==========  ==========  ==========  ==============

A path into a clock-gate enable therefore has 884 ps, not 955 ps. The
worst path of 1.1 at sign-off ends at such an enable, from ``a_miss`` into an
ICGx8DC clone of a merge-table entry's gate (``g_entry[14].u_clock_gate``),
with +14.8 ps (run signoff_cb599b8). Timed with ideal clocks, a placement
that reads +10 ps on such a path ends near -17 ps after the tree. The
placement is therefore judged with every clock-gate enable timed against its
gate's clock 27 ps early (``make compact-timing``, ``TIMING_GATE_EARLY=27``),
which also lists the wide fan-out inputs ``intake_valid``, ``release_ready``
and ``l2_req_ready``.

The port budgets at 1,176 ps with LVT flops are derived below. An input
into a clock-gate enable pays the gate's setup and its whole early clock of
about 55 ps, since a port shares no clock path with the gate.

=====================================  ===========  ===========  ===========
Item (ps)                              Load unit    L2 port      APB, scan
=====================================  ===========  ===========  ===========
Period                                 1176         1176         10000
External delay                         -470         -590         -4500
Inside the block                       706          586          5500
Setup uncertainty                      -35          -35          -35
Derates, 5% of the inside part         -35          -29          -275
Output: clock-to-QN (LVT)              -94          -94          -94
Output: left for buffers and wire      542          428          5096
Input: setup (LVT)                     -33          -33          -33
Input: left for fan-out and wire       603          489          5157
Gate-enable input: setup               -77          -77          -77
Gate-enable input: gate clock early    -55          -55          -55
Gate-enable input: left for fan-out    504          390          5058
=====================================  ===========  ===========  ===========

The placement is accepted when slow-corner setup, with scan flops, clock
gates, OCV and uncertainty and the gates clocked early, is within about 5%
of the period of closing (-59 ps), and the three wide fan-out inputs are
within their gate-enable budgets. Detailed routing starts only with no
overflow in global routing and setup within a few picoseconds of closing,
and the repairs are those of 1.0.1 (section 11).

The placement of run compact_84cc4ca read -36.1 ps (3.1% of the period),
with 40 failing endpoints, all from one park head word bit into the release
lookup. The worst gate-enable path had +4.6 ps, and the wide fan-out inputs
had the slacks below.

==================  ==================================  ==========
Input               Worst endpoint                      Slack
==================  ==================================  ==========
intake_valid        intake gate 8 enable                +96.4 ps
release_ready       park head sequence register 6       +174.7 ps
l2_req_ready        walker L2 address register 28       +103.7 ps
==================  ==================================  ==========

Sign-off of the eco stage's database read -9.0 ps at an intake gate enable,
on a path that the eco stage had estimated at +15.1 ps. A second round of
threshold-voltage swaps on the extracted parasitics, that of the 900 MHz
grade (section 12), closed it at +20.2 ps.

13.6 Power grid and static drop
-------------------------------

The derivative draws the power of 1.1 at 850 MHz, 56.1 mW (about 89 mA at
0.63 V, section 7.2), over 80% of the area. The current per unit of core
area rises from 2.63 to 3.31 µA/µm², by a factor of 1.26.

The 2.5% per rail is shared between the block and the top's grid above its
M9 pins, because their drops add. The released slot takes 1.38% (the
900 MHz grade on VSS, run signoff_cb599b8) and leaves the top 1.12%. The
derivative's share is locked at the same 1.38% per rail (8.69 mV), so that a
top sized for the slot can take it. On the 1.0.1 grid the drop would rise
by about a quarter, from 1.17% and 1.28% for 1.1 (run signoff_198d61a) to
about 1.46% on VDD and 1.60% on VSS, above the share.

The plan therefore added a second set of M8 and M9 straps half way between
those of 1.0.1, as a second ``add_pdn_stripe`` of each layer on the core
grid. The power grid generator dropped that set without a message: the
derivative's floorplan database has 18 VDD and 19 VSS straps on M8 and 12
and 13 on M9, as the 1.0.1 grid script gives alone, and a floorplan stage
rerun with that script alone wrote the same database byte for byte. The
derivative's grid is therefore the grid of section 7.1, whose straps start
from the core origin at the same pitches and so follow the smaller outline.

The drop on that grid is judged at sign-off against 1.38%. Run
compact_84cc4ca measured 1.15% (7.23 mV) on VDD and 1.28% (8.09 mV) on
VSS at the sign-off power of 103.1 mW, which counts the macros twice,
against 1.17% and 1.28% for 1.1 on the larger die. The rise that the plan
scaled from the current per unit of area did not appear, and the grid
passes the share with 0.10 points to spare on VSS, so it was not
strengthened. The worst points are clock-tree leaf buffers in the park
channel, at (26.35, 40.23) µm on VDD and (26.35, 193.86) µm on VSS, where
the park macros draw two thirds of the macro current. Straps added there
would be the first step if the share were missed. The integration notes
give the derivative's M9 pins and the split of the 2.5% with the top.

The sign-off power check of run compact_84cc4ca gives 103.1 mW at SS on the
workload run, which counts the macros twice as in section 7.2. Its instance
table gives the power by cell group below (``scripts/power_breakdown.py``).

==================  ========  ========
Group               Cells     Power
==================  ========  ========
Macros, Liberty     12        47.4 mW
Flops               10,554    8.0 mW
Clock tree buffers  493       6.4 mW
Clock gates         653       2.5 mW
Other logic         179,839   6.8 mW
Table total                   71.1 mW
==================  ========  ========

The logic without the macros draws 23.7 mW, against 24.1 mW for 1.0.1 on
the larger die, and the table gives it by unit as follows.

==================  ========
Unit                Power
==================  ========
Clock tree          6.4 mW
Merge table         5.7 mW
Sorter              2.7 mW
Release             2.4 mW
Park                2.2 mW
Intake              1.8 mW
Top-level buffers   1.1 mW
Walker              1.0 mW
Counters            0.3 mW
APB                 below 0.05 mW
==================  ========

With the macros at their stated 32 mW, the derivative draws 55.7 mW.

13.7 Sign-off and schedule
--------------------------

The derivative is the sign-off level ``pwb_compact``, configured in
``signoff/pwb_compact.toml`` with the locked limits in
``signoff/pwb_compact.limits.toml``. The limits are those of ``pwb`` with a
die area of at most 28,418 µm² and a static drop of at most 1.38% per rail.
The level judges the routed database of the variant ``compactfix``. That
is the eco stage of 1.0.1 (``flow/eco_timing.tcl`` with its rounds of V1
landings) on the routed derivative (``compacteco``), followed by the
grade's second round of threshold-voltage swaps (``flow/g900/eco_fix.tcl``,
with SLVT still barred). The level is proved against the netlist that it
synthesized from its own sources. Every own check of section 11 runs on
that database, with the floorplan check at 59.5%. CI adds lock and design
of ``pwb_compact``, its synthesis and floorplan with the floorplan check on
the floorplan database (scan aside, since the chains are stitched at
global placement), and ``signoff run --early`` on its netlist. These steps
take about 7 minutes and run in the grade lane after the grade's steps
(about 13 minutes in the CI run of commit e513811), which keeps that lane
near the layout lane's 19 minutes.

``make signoff`` from a clean checkout builds and judges four levels:
``pwb``, ``pwb_eco1`` and ``pwb900`` as released, held to the contents of
run signoff_cb599b8 by ``make rebuild-check``, and ``pwb_compact``, whose
record check holds its figures to those recorded by run compact_84cc4ca
(``SIGNOFF_COMPACT_FLAGS=--record`` records them anew). With ``SIGNOFF_VIEWS=yes`` it also
writes and checks each level's views after its judge, and runs the release
run of ``pwb_compact`` (``make release-1.3``, in a folder of its own) beside
the derivative's views. The machine has 15 cores and 47 GB. A detailed
route or an eco stage peaks at 16 to 20 GB (runs signoff_cb599b8 and
compact_84cc4ca), and a judge with its own checks at about 13 GB.

``make signoff`` runs three lanes side by side from the start: the chain
of 1.0.1 and 1.1, the grade's chain and the derivative's chain, each
followed by its judges. The judge of 1.0.1 starts as soon as its eco stage
ends, beside the stages of 1.1. Every flow stage, judge, set of views and
release run starts through ``scripts/slot.py``, a memory ledger under a
file lock that holds the sum of the running steps' weights under 46 GB:
20 GB for a route or eco stage, 4 GB for any other flow stage, 14 GB for
a judge or release run and 6 GB for a set of views. So two routing stages
run at once only with one light stage or one set of views beside them, a
judge runs beside one routing stage but not two, and three judges run side
by side. The ledger's
log (``build/slots/log``) gives the start and end of every step.

The lanes of run signoff_6a3feec (``make signoff SIGNOFF_VIEWS=yes`` from
a clean clone into an empty build folder) are given below, in hours and minutes from the start of the run,
from the ledger's log (runs/signoff_6a3feec.rst).

=========  ==============================================  =================
Lane       Steps                                           Measured
=========  ==============================================  =================
all        synthesis to global routing, three chains       0:00 to 0:51
           side by side
1.0, 1.1   route, final and eco stage of 1.0.1             0:45 to 1:57
           judge of ``pwb``, then its views                1:57 to 2:29,
                                                           2:29 to 3:05
           1.1 stages beside them (routing from 2:03)      1:57 to 2:53
           judge of ``pwb_eco1``, then its views           2:53 to 3:36,
                                                           3:36 to 4:13
1.2        route (waited 30 min for room)                  1:21 to 2:03
           final; eco stage (waited 1 h 26 min)            2:10; 3:36 to 4:03
           second round                                    4:03 to 4:28
           judge of ``pwb900``, then its views             4:28 to 5:14,
                                                           5:14 to 5:28
1.3        route                                           0:46 to 1:32
           final; eco stage (waited 41 min)                1:40; 2:20 to 2:45
           second round                                    2:45 to 3:09
           judge of ``pwb_compact``                        3:09 to 3:50
           release run, beside its views                   3:50 to 4:30,
                                                           3:50 to 4:21
all        ``make rebuild-check``                          5:28
=========  ==============================================  =================

Every level was judged by 5:14, and the derivative's release run and
views had ended at 4:30, against about 5 h 20 min to the last verdict and
6 h with views for the plan in which the derivative's chain waited for the
released chains. The grade's views, the last step, ran alone from 5:14,
and the run ended with ``make rebuild-check`` at 5 h 29 min, above the
five hours of the plan. Three chains ran side
by side for the first 51 minutes, and the derivative's route ran beside
the route of 1.0.1 at once. The ledger starts a waiting step as soon as
its weight fits, in no order among the waiting ones, so judges and views,
which weigh less, more than once took the room that a waiting eco stage
needed:
the grade's eco stage waited from 2:10 to 3:36. A first-come order among
waiting steps would have started it about an hour earlier and is the next
change to the ledger; it was not made after this run, so that the
measured schedule is that of the committed script.

If the ceiling cannot be
met together with every other target after three different, well-founded
attempts, the best outline that closes is released, the miss stays in
``signoff/pending`` with its figure and cause, and the README says so.
