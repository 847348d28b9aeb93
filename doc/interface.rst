====================================
PWB Interface and Register Reference
====================================

1 Interfaces
============

The block has four interfaces: the intake and the release towards the vector
load unit, the walker port towards L2, and an APB4 register slave. The intake,
release and L2 ports run on clk, and the APB slave on apb_clk. Per-lane fields
are packed with lane i of a field F of width W at F[W*i +: W]. All handshakes
are valid/ready. A transfer takes place on a rising edge at which valid and
ready are both high, and once valid is high, it and the data with it stay
unchanged until that edge. Only a reset that closes the port can withdraw a
valid without a transfer.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below. The resets are active low.

================  ===  =====  ===========================================
Port              Dir  Width  Description
================  ===  =====  ===========================================
clk               in   1      main clock, 850 MHz
rst_n             in   1      reset of the clk domain
apb_clk           in   1      register clock, 100 MHz, asynchronous to clk
apb_rst_n         in   1      reset of the APB domain
scan_enable       in   1      shift enable and clock-gate test enable
scan_mode         in   1      test mode, bypasses the reset synchronizers
scan_in           in   8      chains 0 to 6 on clk, chain 7 on apb_clk
scan_out          out  8      chain outputs
================  ===  =====  ===========================================

2.2 Intake
----------

The intake ports are listed below. A beat carries up to eight elements of one
address space.

====================  ===  ======  ================================================
Port                  Dir  Width   Description
====================  ===  ======  ================================================
intake_valid          in   1       beat valid
intake_ready          out  1       beat accepted, driven by a flop
intake_element_valid  in   8       element present in lane
intake_va             in   8 x 48  virtual address
intake_asid           in   12      ASID of the beat
intake_index          in   8 x 11  element index within its gather
intake_tag            in   8 x 3   gather tag
intake_first_fault    in   8       element belongs to a first-fault gather
intake_last           in   8       last element of its gather, valid or invalid
                                   lane
intake_root           in   40      root page-table PPN of the beat's ASID
intake_user           in   1       beat issued in user mode
intake_sum            in   1       sstatus.SUM for the beat
intake_mxr            in   1       sstatus.MXR for the beat
====================  ===  ======  ================================================

2.3 Release
-----------

The release ports are listed below. Section 3.3 gives each field's value.
While ``release_valid`` is low, the other release outputs are undefined.

=====================  ===  ======  ==========================================
Port                   Dir  Width   Description
=====================  ===  ======  ==========================================
release_valid          out  1       beat valid, driven by a flop
release_ready          in   1       beat taken
release_element_valid  out  8       copy of the beat's intake_element_valid
release_pa             out  8 x 52  physical address
release_fault          out  8       element faults
release_suppressed     out  8       element suppressed by first-fault
release_index          out  8 x 11  copy of intake_index
release_tag            out  8 x 3   copy of intake_tag
release_last           out  8       copy of intake_last
=====================  ===  ======  ==========================================

2.4 L2 walker port
------------------

The L2 ports are listed below.

=============  ===  =====  ==================================================
Port           Dir  Width  Description
=============  ===  =====  ==================================================
l2_req_valid   out  1      read request valid
l2_req_ready   in   1      read request taken
l2_req_addr    out  52     byte address of an 8-byte PTE
l2_req_id      out  3      walker slot
l2_rsp_valid   in   1      response valid
l2_rsp_ready   out  1      high whenever the clk domain is out of reset
l2_rsp_data    in   64     PTE
l2_rsp_id      in   3      slot of the request answered
l2_rsp_error   in   1      the read failed
=============  ===  =====  ==================================================

2.5 APB
-------

The APB4 ports are listed below. ``apb_pprot`` is ignored.

=============  ===  =====  ==================================================
Port           Dir  Width  Description
=============  ===  =====  ==================================================
apb_psel       in   1      select
apb_penable    in   1      access phase
apb_pwrite     in   1      write
apb_paddr      in   12     byte address
apb_pwdata     in   32     write data
apb_pstrb      in   4      write strobes, bit 0 for every register, bits 2
                           and 3 read by FLUSH
apb_pprot      in   3      protection type, ignored
apb_prdata     out  32     read data
apb_pready     out  1      transfer complete
apb_pslverr    out  1      transfer error
=============  ===  =====  ==================================================

3 Intake and Release
====================

3.1 Beat rules
--------------

The load unit must keep the rules below. The block does not check them.

* All valid elements of a beat belong to one address space, given by
  ``intake_asid`` and ``intake_root``.
* An ASID keeps one root while any of its elements are in the block. Changing
  the root, or any PTE that a translation used, needs a flush afterwards.
  A by-ASID flush removes only the translations and page-walk cache pointers
  of its own ASID, so a change to a page table that several ASIDs use needs a
  flush of each of them or a full flush.
* A first-fault gather is presented in element order, beats in order and lane
  0 first within a beat.
* Every gather ends with ``intake_last`` set on one lane of an accepted beat,
  which may be an invalid lane. A tag is reused only after that beat.

A beat with no valid element is accepted and released like any other, so that
it can carry last flags.

3.2 Answer rules
----------------

Every accepted beat is released exactly once, whole, in intake order. Each
element returns on the lane on which it arrived.

3.3 Release fields
------------------

The value of each release field is given below.

=====================  ====================================  ====================
Field                  Valid lane                            Invalid lane
=====================  ====================================  ====================
release_element_valid  1                                     0
release_pa             {PPN, VA[11:0]}, or 0 when the        0
                       element faults or is suppressed
release_fault          entry fault or permission fault       0
                       (section 4), 0 when suppressed
release_suppressed     section 5                             0
release_index          copied from intake                    copied from intake
release_tag            copied from intake                    copied from intake
release_last           copied from intake                    copied from intake
=====================  ====================================  ====================

3.4 Throughput and latency
--------------------------

For resident pages the block accepts and releases one beat per cycle, 8
elements in and 8 out, sustained.

Resident latency is the number of clk edges from the edge that accepts a beat
to the edge that loads it into the release register, after which
``release_valid`` is high with it. It is at most 12. It is measured only on
beats whose pages all hit translated entries, that found no older beat waiting
in the park queue or the release register, and with ``release_ready`` high
throughout.

Beats release in order, so a resident beat waits behind an older beat whose
pages are still being walked, and its latency is then not held to the limit.

4 Translation
=============

4.1 Walk
--------

Translation follows the Sv48 format of the RISC-V privileged architecture
specification, with VPN[3] = VA[47:39] down to VPN[0] = VA[20:12]. A walk starts
at level 3 from the beat's root, or below the deepest page-walk cache hit. The
PTE of level L is read at the byte address {table PPN, VPN[L], 000}. The block
does not check that the upper VA bits are a sign extension, because the load
unit sends only 48 bits. The G and D bits are ignored, since entries are tagged
by ASID and the block serves loads only, and so are the RSW bits (9 and 8).

A leaf is a PTE with R or X set. A leaf at level 1, 2 or 3 is a superpage of
2 MiB, 1 GiB or 512 GiB. The low 9L bits of its PPN must be zero, and they are
replaced from the VPN so that the entry holds the 4 KiB PPN within the
superpage.

4.2 Walk faults
---------------

A walk ends with a fault, stored in the entry, on any condition below.

==========================================  ====================================
Condition                                   PTE bits
==========================================  ====================================
Invalid PTE                                 V = 0
Reserved encoding                           R = 0 and W = 1
Reserved or unsupported bits set            any of bits 63:54 (no Svnapot,
                                            Svpbmt)
PPN above the 52-bit physical address       any of bits 53:50 (PPN bits 43:40)
Leaf not accessed                           leaf with A = 0
Misaligned superpage                        leaf at level L with PPN bits
                                            9L-1:0 not zero
Non-leaf at level 0                         R = 0 and X = 0 at level 0
L2 error                                    ``l2_rsp_error`` on any read of the
                                            walk
==========================================  ====================================

A non-leaf PTE with D, A or U set is not a fault. The walk itself does not
check permissions. A faulting translation is stored and reused, like any
other, until its entry is replaced or flushed.

4.3 Permission
--------------

Each element is checked at release with its own beat's privilege and the R, X
and U bits of its entry's leaf. It takes a permission fault on any condition
below.

* R = 0, unless X = 1 and ``intake_mxr`` = 1.
* ``intake_user`` = 1 and U = 0.
* ``intake_user`` = 0, U = 1 and ``intake_sum`` = 0.

5 First-Fault Gathers
=====================

The block keeps one flag per gather tag, and the flags clear on a reset of the
clk domain. The lanes of the head beat are processed in order from lane 0 to
lane 7 as the beat enters the release register.

* A valid element with ``first_fault`` set whose tag's flag is set, by an
  earlier beat or an earlier lane, returns with ``release_suppressed`` set and
  ``release_fault`` clear.
* Otherwise, if it faults, it returns with ``release_fault`` set and sets its
  tag's flag.
* An element with ``first_fault`` clear faults normally and neither reads nor
  sets the flag.
* A lane with ``last`` set clears its tag's flag after that lane is processed,
  whether the lane is valid or not and whatever its ``first_fault`` bit.

Elements of a first-fault gather before its first faulting element therefore
complete, that element reports the fault, and later elements are suppressed.

6 L2 Walker Port
================

Each busy walker slot has at most one read outstanding, and ``l2_req_id`` is
the slot number. No slot starts a walk while ``WALK_LIMIT`` slots are busy, so
at most 8 reads are outstanding. The L2 side returns exactly one response for
each accepted request, with the request's id, in any order. A response with
``l2_rsp_error`` set ends the walk with a fault, and its data is ignored. The
L2 side must not send a response whose id has no read outstanding.
``l2_rsp_ready`` is high whenever the clk domain is out of reset, so the L2
side never waits. The L2 side must drop every accepted read and every response
not yet delivered before the port opens after ``rst_n`` (doc/integration.rst,
section 6).

7 Registers
===========

7.1 Register map
----------------

The registers are 32 bits wide and word aligned, on apb_clk. They are decoded
from ``apb_paddr[11:2]``, and ``apb_paddr[1:0]`` is ignored. Unlisted bits read
0 and are ignored on write. The map is given below.

=======  ============  ======  =======  ============================================
Address  Name          Access  Reset    Fields
=======  ============  ======  =======  ============================================
0x000    CTRL          RW      0x3      [0] enable, [1] cache_enable
0x004    WALK_LIMIT    RW      0x8      [3:0] limit, 1 to 8, a write of 0 stores 1
                                        and a write above 8 stores 8
0x008    FLUSH         WO      0x0      [0] start, [1] by_asid, [27:16] asid,
                                        every field reads 0
0x00C    STATUS        RO      note     [0] busy, [1] clk_reset, [2] idle
0x010    ELEMENTS_IN   RO      0x0      valid elements accepted, counted at the
                                        intake handshake
0x014    ELEMENTS_OUT  RO      0x0      valid elements released, counted at the
                                        release handshake
0x018    WALKS         RO      0x0      walks started
0x01C    PWC_HITS      RO      0x0      walks started below the root from a
                                        page-walk cache hit
0x020    L2_READS      RO      0x0      L2 requests accepted
0x024    FAULTS        RO      0x0      valid elements released with
                                        ``release_fault``, counted at the release
                                        handshake
0x028    MERGE_HITS    RO      0x0      distinct pages that hit in the table or
                                        through the bypass, counted once when the
                                        beat leaves stage A
0x02C    STALL_CYCLES  RO      0x0      cycles in which stage A held its beat
=======  ============  ======  =======  ============================================

The fields of FLUSH are listed below. Release 1.1 adds ``by_asid`` and
``asid``, and section 7.2 gives the outcome of each write.

=======  =======  ==============================================================
Bits     Field    Meaning
=======  =======  ==============================================================
0        start    a write of 1 requests a flush
1        by_asid  1 flushes only the ASID in ``asid``, 0 flushes every ASID
27:16    asid     the ASID to flush when ``by_asid`` is 1
=======  =======  ==============================================================

A full flush marks every translated entry stale and clears the whole
page-walk cache, exactly as in release 1.0. A by-ASID flush does so only for
the entries and cache words of its ASID (doc/specification.rst, section 2.8).

Release 1.0 ignored bit 1 of FLUSH. Software that wrote a value with bits 1:0
set (0x3 or 0xFFFF_FFFF, say) got a full flush there and gets a by-ASID flush
in release 1.1, which removes less, so such software must write 0x1 for a
full flush.

Stage A holds its beat for a cycle when the victim list, which is one cycle
old, cannot serve the beat's missed pages. This happens in the cases below,
and each such cycle counts in STALL_CYCLES.

* The beat has more missed pages than there are free entries and translated
  or stale entries not in use. A then waits until releases free entries.
* The beat has a missed page and the beat ahead of it allocated an entry in
  the previous cycle.
* A victim that the beat would take is an entry that the beat itself hits.

STATUS reports the states below. Its fields from the clk domain lag that
domain by up to 4 apb_clk cycles.

=========  ==================================================================
Field      Set while
=========  ==================================================================
busy       a flush waits or is queued, a page-walk cache sweep runs
           (including the one after ``rst_n``), or the configuration is
           being sent to the clk domain
clk_reset  the APB domain sees the clk domain in reset
idle       no beat is held from the intake skid register to the release
           register, no walk runs and neither a flush nor a sweep runs
=========  ==================================================================

From the second apb_clk cycle in which clk_reset reads 1 until it reads 0,
busy reads 1 and idle reads 0. In the first such cycle busy and idle may still
show the state before the reset.

The counters count on clk, are 32 bits wide and wrap. A counter includes an
event at most 2 clk cycles after the edge at which it happens. The counters
clear on a reset of the clk domain and are kept through a reset of the APB
domain.

7.2 Access rules
----------------

The outcome of each access is given below. Every access has at least one wait
state. Accesses that need the clk domain hold ``apb_pready`` low until it
answers, and the number of wait states of the others is free. ``apb_pready``
is high only in the last cycle of an access phase, with ``apb_psel`` and
``apb_penable`` high, so a bus monitor never sees a ready without a
transfer outside the assertion of ``apb_rst_n`` (section 8). A write to CTRL
or WALK_LIMIT changes the APB-side register only when the clk domain has
acknowledged it, so a read made meanwhile returns the old value.

A by-ASID write is a FLUSH write with ``apb_pstrb[0]`` set and bits 1:0 =
11. It writes its ASID whole when ``apb_pstrb[2]`` and ``apb_pstrb[3]`` are
both set. Otherwise the ASID is incomplete, and the write is taken as a full
flush, which removes more than was asked and is always correct.
``apb_pstrb[1]`` is not read.

==================================  =======================  =======================
Access                              clk domain running       clk domain in reset
==================================  =======================  =======================
Read CTRL, WALK_LIMIT               APB-side value, OKAY     APB-side value, OKAY
Read STATUS                         OKAY                     OKAY, clk_reset set
Write CTRL, WALK_LIMIT              stored and sent,         PSLVERR, no effect
                                    completes after the clk
                                    domain has the value
Write FLUSH with bits 1:0 = 01      full flush, completes    PSLVERR, no effect
                                    after the clk domain
                                    has the request
By-ASID write, ASID whole           flush of the ASID in     PSLVERR, no effect
                                    ``apb_pwdata[27:16]``,
                                    completes after the clk
                                    domain has the request
By-ASID write, ASID not whole       full flush, completes    PSLVERR, no effect
                                    after the clk domain
                                    has the request
Write FLUSH with bit 0 clear        no effect, OKAY          no effect, OKAY
Read a counter                      value at one clk cycle   PSLVERR, data 0
                                    between request and
                                    answer, OKAY
Write with ``apb_pstrb[0]`` clear   no effect, OKAY          no effect, OKAY
to CTRL, WALK_LIMIT or FLUSH
Unmapped address, or write to a     PSLVERR, no effect       PSLVERR, no effect
read-only register
Access waiting when the clk         not applicable           PSLVERR, no effect,
domain enters reset                                          read data undefined
==================================  =======================  =======================

An acknowledge that the APB side sees in the same cycle as the clk domain's
reset completes the access with OKAY, because the clk domain took it before
the reset.

8 Resets at the Ports
=====================

Section 4 of doc/specification.rst gives each reset's internal behaviour and its
minimum length. While the logic behind a port is in reset, the port accepts
nothing. The ports behave as below while each reset is asserted. Both resets
are asserted synchronously, so each port closes at the third edge of its own
clock after its pin falls. Transfers at the edges before then complete. Beats
accepted then are discarded with the rest, and an APB access in its access
phase can end with ``apb_pready`` high after ``apb_psel`` has fallen.

=====================  =============================  =============================
Port                   ``rst_n`` asserted             ``apb_rst_n`` asserted
=====================  =============================  =============================
intake_ready           low                            continues, with CTRL and
                                                      WALK_LIMIT at their reset
                                                      values in the clk domain
release_valid          low                            continues
l2_req_valid           low                            continues
l2_rsp_ready           low                            high
apb_pready             continues (section 7.2)        low
=====================  =============================  =============================

A reset ends when its pin rises. The first transfers after it behave as below.

* After ``rst_n`` ends, ``intake_ready`` rises, if CTRL.enable is set, once
  the clk domain has received its configuration, at most 16 apb_clk cycles
  after both resets have ended. A beat presented from the first cycle waits for it. Walks start only
  after the 256-cycle sweep.
* After ``apb_rst_n`` ends, the APB side first sends its configuration to the
  clk domain. An access that starts in the first apb_clk cycle waits with
  ``apb_pready`` low until the port reset has ended (up to 3 apb_clk cycles)
  and that configuration has been acknowledged, and then proceeds as in
  section 7.2. A write to CTRL or WALK_LIMIT made then is applied after the
  configuration.
* After ``rst_n`` ends, an access that needs the clk domain gets PSLVERR until
  the APB side sees the clk domain out of reset, up to 4 apb_clk cycles. A
  counter read after that returns the count since the reset.

9 Requests That Meet
====================

The outcome where requests meet on one page, entry, slot, set or register is
given below. Where the order is free, verification must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Equal pages in one beat
     - The pages collapse into one distinct page, with one entry and at most
       one walk. Every element of the page gets that entry.
   * - A beat hits a pending page
     - No new walk starts. The beat parks and releases after the walk ends.
   * - A beat hits a translated page
     - No walk starts. The elements use the stored translation, including a
       stored fault.
   * - Back-to-back beats to one page
     - The later beat takes the entry that the earlier beat hit or allocated,
       and the page is walked at most once. This holds for beats at any
       distance while the entry stays pending or translated.
   * - One page from beats with different privilege
     - Both use one entry. Each element is checked with its own beat's user,
       SUM and MXR bits.
   * - One VPN in two ASIDs
     - Two entries and two walks.
   * - Replacement of an entry
     - Only free entries and translated or stale entries with no parked beat
       are replaced, so a parked element always finds its translation. Free
       entries are taken first, so no translated or stale entry is replaced
       while a free entry is left. Which translated or stale entry is chosen
       is free. A page whose entry was replaced is walked again on its next
       use. A beat that hits an entry in the cycle in which it is replaced
       treats the page as a miss. Under table pressure the number of walks,
       and so WALKS and L2_READS, is therefore not predicted.
   * - More distinct pages in flight than entries
     - Stage A stalls until releases free entries, and ``intake_ready`` falls.
       No element is lost or answered twice. STALL_CYCLES counts the stalled
       cycles.
   * - Beats with missed pages back to back
     - A beat with a missed page waits one cycle in stage A behind a beat that
       allocated an entry, and one cycle when a victim it would take is an
       entry that it hits itself (section 7.1). STALL_CYCLES counts these
       cycles.
   * - Park queue full
     - ``intake_ready`` falls while 128 beats lie between their acceptance
       and the read of their words from the park queue.
   * - Full flush against walks
     - Walks in progress, and walks of entries that are still pending, run to
       completion. Their entries become stale at the end of the flush.
   * - Flush against parked beats
     - Beats parked before the flush release with the translations, and
       faults, of the stale entries.
   * - Flush against beats arriving
     - Intake is held while the flush waits. Beats accepted before the FLUSH
       write started use translations made before the flush. Beats accepted
       after the FLUSH write completed use only translations made after it
       for the ASIDs in the flush's scope.
       Beats accepted while the write waits for the clk domain can fall on
       either side.
   * - Flush while stage A stalls
     - The flush waits until stage A drains, which needs releases. With
       ``release_ready`` held low and every entry in use, the flush does not
       complete until the load unit takes releases again.
   * - FLUSH written during a flush or a sweep
     - Any number of FLUSH writes made while a flush waits or a sweep runs,
       including the sweep after ``rst_n``, cause exactly one more flush,
       which starts when the sweep ends. Its scope is merged from the
       writes by the table of doc/specification.rst, section 2.8, and is
       full when any write was full or when two ASIDs differ.
   * - By-ASID FLUSH during a flush or sweep of the same ASID
     - The request is merged into the queue by the table of
       doc/specification.rst, section 2.8. With no flush of another scope
       queued, one more flush of that ASID follows the sweep, and intake
       stays open during the running sweep. Beats of that ASID accepted
       after the write completed miss. Their pages are walked during the
       hold of the queued flush, and they release with those translations,
       which the queued flush then marks stale before its own 768-cycle
       sweep.
   * - By-ASID FLUSH during a flush or sweep of another ASID
     - The request is merged into the queue by the same table, so a queued
       flush of a third ASID becomes full. ``intake_ready`` is low by the
       time the write completes. It stays low through the rest of the
       running flush and its sweep and through the hold of the queued flush,
       and rises one cycle after that hold ends. Beats of the requested ASID
       accepted after the write completed are walked again and use only
       translations made after it. Beats of ASIDs outside both scopes hit
       their entries again once intake reopens.
   * - By-ASID and full FLUSH writes together
     - A full write during a by-ASID flush or its sweep is queued as a full
       flush and holds intake as in the case above. A by-ASID write during a
       full flush or its sweep is merged into the queue by the same table,
       and intake stays open during the full sweep. A by-ASID write behind a
       queued full flush, or a full write behind a queued by-ASID flush,
       leaves one queued full flush.
   * - A FLUSH request in the cycle in which a queued flush starts
     - The request is merged into the starting flush by the same table, so
       neither is lost. In every case of this table, a page of an ASID in
       the scope of a completed write that was translated before the write
       completed is walked again when a beat accepted after the write uses
       it.
   * - By-ASID flush against walks
     - Walks of every ASID that are in progress or pending run to completion
       during the hold. At the mark, entries of the flushed ASID become
       stale and entries of other ASIDs stay translated and keep hitting.
       Beats parked before the flush release with the translations, and
       faults, of the stale entries. Walks that complete during the hold
       fill the page-walk cache, and the sweep clears the words of the
       flushed ASID among them.
   * - A beat on a page of the flushed ASID around the mark
     - No beat compares in the cycle in which entries are marked, because
       intake is held and stage P is empty. Beats accepted before the FLUSH
       write started hit the entry and release with its translation. Beats
       accepted after the write completed miss, take a new entry, and are
       walked after the 768-cycle sweep from the root or from a pointer
       filled after the flush. Beats accepted while the write waits for the
       clk domain can fall on either side. Beats of other ASIDs accepted
       after the hold hit their translated entries without a walk, and
       MERGE_HITS counts them.
   * - Page-walk cache after a by-ASID flush
     - Each way of a set is compared and cleared on its own. Words of the
       flushed ASID are invalid after the sweep, and words of other ASIDs
       stay valid, also where they share a set with a cleared word. A walk
       of another ASID that finds its pointer starts below it and counts in
       PWC_HITS.
   * - ``rst_n`` during a by-ASID hold or sweep
     - As for any reset of the clk domain (sections 7.2 and 8). Beats,
       entries, walks, the hold and a queued flush are discarded, and the
       full 256-cycle sweep runs whatever scope the flush had. No pointer of
       any ASID from before the reset is used after it. Every walk after the
       reset starts at the root or below a pointer filled after the reset,
       and PWC_HITS stays 0 until such a pointer exists.
   * - ``apb_rst_n`` during a by-ASID hold or sweep
     - The clk domain finishes the hold, the sweep and a queued flush, and
       traffic goes on with CTRL and WALK_LIMIT at their reset values
       (section 8). After the reset, STATUS reads busy until they end. A
       FLUSH write cut short by the reset may or may not have reached the
       clk domain, so its flush may or may not take place.
   * - Two walks and one cache set
     - A fill goes to a way that the walk's own lookup found invalid,
       otherwise to the round-robin way. Two walks can fill the same pointer
       into both ways, and a lookup may use either copy, with the same result.
       Lookups and fills share one macro port, one access per cycle, in a free
       order. A walk that looks up before another walk's fill lands starts
       higher, with the same result and more L2 reads.
   * - L2 responses out of order
     - Responses are matched by id. Walk results reach the table one per cycle,
       and two walks that end in one cycle are written in a free order.
   * - L2 response with error
     - The walk ends and its entry becomes translated with a fault. Every
       element of the page faults until the entry is replaced or flushed.
   * - Gathers in one beat
     - Gathers with different tags are independent. Elements with
       ``first_fault`` clear never read or set the flag of a first-fault gather
       of the same tag.
   * - First-fault across beats
     - A fault in one beat suppresses the gather's first-fault elements in every
       later beat until its last flag, including elements whose pages are
       resident.
   * - APB access during either reset
     - As in sections 7.2 and 8.
   * - WALK_LIMIT lowered in mid-traffic
     - Busy slots finish their walks. From the completion of the write, no
       slot starts until fewer than the new limit are busy.
   * - WALK_LIMIT raised in mid-traffic
     - More slots can start by the completion of the write.
   * - CTRL.enable cleared in mid-traffic
     - ``intake_ready`` falls. No beat is accepted after the write completes.
       Accepted beats are walked, parked and released.
   * - CTRL.enable set again
     - ``intake_ready`` rises when the other conditions allow it.
   * - CTRL.cache_enable changed in mid-traffic
     - Walks that start after the write completes follow the new value. Walks
       in progress keep the setting they started with.
   * - Counter read during traffic
     - The value is taken at one clk cycle between the request and the answer.
       Events in that window may or may not be included.
   * - Head-of-line blocking
     - A resident beat waits behind every older beat, so its release can wait
       for another beat's walks. Beats behind it wait in turn.

10 West-Edge Pin Order
======================

The west edge carries the intake and release ports in the load unit's order,
from south to north: lanes 0 to 3, the beat-wide group, then lanes 4 to 7.
Bits run from bit 0 upwards within each field. The pins of lane i are, in
order:

==================================  =====
Field of lane i                     Pins
==================================  =====
intake_element_valid[i]             1
intake_va lane i, bits 0 to 47      48
intake_index lane i, bits 0 to 10   11
intake_tag lane i, bits 0 to 2      3
intake_first_fault[i]               1
intake_last[i]                      1
release_element_valid[i]            1
release_pa lane i, bits 0 to 51     52
release_fault[i]                    1
release_suppressed[i]               1
release_index lane i, bits 0 to 10  11
release_tag lane i, bits 0 to 2     3
release_last[i]                     1
Lane total                          135
==================================  =====

The beat-wide group between lanes 3 and 4 holds the pins below, in order.

==================================  =====
Port                                Pins
==================================  =====
intake_valid                        1
intake_ready                        1
intake_asid, bits 0 to 11           12
intake_root, bits 0 to 39           40
intake_user                         1
intake_sum                          1
intake_mxr                          1
release_valid                       1
release_ready                       1
Group total                         59
==================================  =====

The west edge therefore carries 8 x 135 + 59 = 1139 pins.
