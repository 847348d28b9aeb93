===================
PWB Protocol Models
===================

1 Design
========

Two protocols carry the correctness of the block: the merge of pages in stages
P and A against the merge table, and the exchange between the walker slots and
the L2 port. Each has a small Murphi model in ``model/``, checked with Rumur
at the smallest size at which requests collide. The models use the
identifiers of the RTL (``stage_p``, ``in_use``, ``youngest_seq``,
``l2_req_id``) and follow the merge and walker rules of doc/specification.rst
with the stalls and bypasses that it states, and no others.

``make model`` runs both models as designed, which must pass, and then runs
every variant in which one fix is switched off by a constant at the top of the
model, which must fail with its own property. It is not part
of CI. The flow is Rumur to C, then ``cc -O2 -mcx16``, with four verifier
threads and a limit of 300 s for each run. Everything is built in
``build/model/``. The target fails when ``rumur`` or ``cc`` is missing, when a
run times out, when a model fails, and when a variant passes or fails with a
property other than its own.

Idle fields are undefined in both models (an empty stage, a free entry, the
``youngest_seq`` of an entry that is not in use, an idle slot), so states that
differ only in dead values are counted once.

2 Merge pipeline model
======================

2.1 Contents
------------

``merge_pipeline.m`` advances one clk cycle per rule. Each cycle takes a set of
inputs, computes stage A and stage P from registered state, writes the table at
the end of the cycle and loads the registers, as the RTL does. The state and its
sizes are listed below.

===========================  ======================================================
Item                         Model
===========================  ======================================================
Merge table                  3 entries: state (free, pending, translated, stale),
                             page, ``in_use``, ``youngest_seq``
Pages                        3, one ASID
Beat                         2 lanes, each with its page and entry number
Stage P                      one beat, compared every cycle, held while A stalls
Stage A                      one beat with the hit and entry of each page from P
Victim list                  free and reusable entries, loaded every cycle from
                             the table before that cycle's writes
Previous A beat              entries hit or allocated by A in the last cycle
Park queue                   3 beats, a FIFO whose head is read by release
Park credits                 a beat enters P only while P, A and park hold
                             fewer than 3 beats
Walk results                 any pending entry, at most one per cycle, never
                             during a sweep
Flush                        request, intake hold, mark stale, sweep
Release                      head beat, whole and in order, ``release_ready``
===========================  ======================================================

The inputs of each cycle are chosen freely: the beat offered at intake or none,
the entry whose walk returns or none, ``release_ready``, and a flush request or
the end of the sweep. The reset state has the sweep running, as after
``rst_n``.

Sequence numbers are stored relative to the head of the park queue and shift
down by one on every release. The RTL compares them only for equality, and
fewer beats are in flight than the 8-bit number can count, so this removes
the rotation of the number without changing any outcome.

2.2 Properties
--------------

The model checks the properties below in every state or at the event named.

==================================================================  ==============  ============
Property                                                            Kind            Checks
==================================================================  ==============  ============
Two entries never hold one page pending or translated               invariant       order
A page is never allocated while pending or translated               at allocation   order
A never replaces an entry that is pending or in use                 at allocation   ownership
A binds every element to an entry that holds its page               at A            data
A beat accepted after a flush never binds a stale entry             at A            data
A parked element's entry holds its page and is in use               invariant       ownership
A pending entry is in use                                           invariant       ownership
Beats keep intake order from P to release                           invariant       order
Release gives each element the translation of its own page          at release      data, order
Release gives a stale translation only to a beat before the flush   at release      data
Every beat leaves within 24 cycles of a friendly continuation       every state     deadlock
==================================================================  ==============  ============

An entry counts as in use by a parked element when its ``in_use`` is set and
its ``youngest_seq`` is that of the element's beat or of a younger one.

The deadlock check is a rule that fires in every state with a beat in flight.
It runs the friendliest continuation (no new beat, ``release_ready`` high, the
lowest pending walk returns each cycle, the sweep ends) for up to 24 cycles,
asserts that P, A and the park queue are then empty, and restores the state.
Rumur's own liveness check was tried first and was stopped after 5 minutes in
its proof phase with 3.5 million states left.

2.3 What the model leaves out
-----------------------------

The model leaves out the following, each covered by the testbench:

* the intake and skid registers and stages S1 and S2 (a beat enters P
  directly, so the credit rule counts beats from P onwards),
* invalid lanes and the order of lanes within a beat (lane 1 never holds a
  lower page than lane 0, because the lanes are interchangeable here),
* more than one ASID, and the sorter's collapse beyond two lanes,
* the walker slots and WALK_LIMIT, since a result may arrive for any pending
  entry in any order and after any delay,
* PPN and fault values, the permission check and first-fault order (the
  first-fault flags are a function of release order and the entry bound to
  each element, which the model checks),
* stage W, the park read latency and the read skid,
* a second FLUSH write during a flush, and ``rst_n`` in mid-traffic, both of
  which the walker model covers.

The first version had 4 pages, lanes that could be invalid and Rumur's
liveness check. It ran past 5 minutes and was cut down to the sizes above.

3 Walker and L2 port model
==========================

3.1 Contents
------------

``walker_l2.m`` is a model of messages. Every rule is one event, and the
events interleave freely. A message that arrives in a state that does not
expect it is an error. The state and its sizes are listed below.

===========================  ======================================================
Item                         Model
===========================  ======================================================
Walker slots                 2: idle, needs a read, read outstanding, result held
Merge-table entries          2: free, pending (walk issued or not), translated,
                             stale
Walk queue                   pending entries without a walk, oldest first
Walk depth                   1 or 2 L2 reads (the depth left after the
                             page-walk-cache lookup)
L2 request register          ``l2_req_valid``, ``l2_req_id``, address held until
                             accepted
L2 side                      one accepted read per id, answered in any order,
                             with or without ``l2_rsp_error``
Walk results                 one per event into the entry
Front end                    one beat between intake and A, which allocates one
                             entry or none
WALK_LIMIT                   1 or 2, written at any time
Flush                        FLUSH write, a second write during a flush, intake
                             hold, mark stale, sweep
clk reset                    ``rst_n`` asserted, synchronizer, port reset, logic
                             reset, release; the L2 side resets at any point
                             inside the block's reset
===========================  ======================================================

The read address in the model is the entry and the remaining depth, and the L2
side returns it as the data, so a response delivered to the wrong walk is seen
as a data error.

3.2 Properties
--------------

The model checks the properties below.

==================================================================  ==============  ============
Property                                                            Kind            Checks
==================================================================  ==============  ============
At most one outstanding read per ``l2_req_id``                      at L2 accept    order
A response arrives only for a slot with a read outstanding          at response     order
A response carries the data of the read it answers                  at response     data
A walk starts only for a pending entry without a walk               at walk start   ownership
One slot per entry, and every issued walk has its slot              invariant       ownership
A result is written once, into the pending entry that waits for it  at result       ownership
A translation read before a flush is never written after it         at result       data
Every walk and flush ends within 40 events of a friendly schedule   every state     deadlock
==================================================================  ==============  ============

The deadlock check works as in the merge model. A friendly schedule completes
a reset in progress, answers every read without error and ends the sweep. A
liveness property is of no use here, because a reset clears any hang and would
satisfy it.

3.3 What the model leaves out
-----------------------------

The model leaves out the page-walk-cache contents and fill, the PTE checks,
the arbitration of results between slots, the APB crossing of WALK_LIMIT and
FLUSH (a write arrives at once), the APB reset, and the 256-cycle length of the
sweep, which may end at any time.

4 Results
=========

The figures below come from one run of ``make model`` on four threads of a
2.0 GHz Xeon with Rumur 2025.02.02. The state counts of the variants vary a
little between runs, because the verifier threads share the search.

==================================  ============  ===========  ========  =========  ===================
Run                                 States        Rules        Time      Result     Trace length
==================================  ============  ===========  ========  =========  ===================
walker_l2                           18,462        88,386       < 1 s     pass
walker_l2, FLUSH_WAITS_FOR_WALKS    194           430          < 1 s     fail       7 events
walker_l2, L2_RESET_WITH_BLOCK      789           1,956        < 1 s     fail       13 events
merge_pipeline                      766,252       6,397,223    52 s      pass
merge_pipeline, C1_FIX              182           240          < 1 s     fail       3 cycles
merge_pipeline, C1_HITS             156,380       775,002      7 s       fail       13 cycles
merge_pipeline, C3_FIX              121,145       459,184      3 s       fail       11 cycles
merge_pipeline, R1_FIX              33,954        95,490       1 s       fail       13 cycles
merge_pipeline, R2_FIX              99            123          < 1 s     fail       3 cycles
merge_pipeline, R7_FIX              257,783       1,307,364    12 s      fail       14 cycles
merge_pipeline, BYPASS_ON           123           154          < 1 s     fail       3 cycles
==================================  ============  ===========  ========  =========  ===================

The whole target took 2 min 52 s, most of it in compiling the generated C.

5 Decisions for the specification
=================================

Writing the models forced the choices below. Each one is needed for the
models to pass and must hold in the specification and the RTL.

==  ==========================================================================
No  Decision
==  ==========================================================================
1   The victim list is loaded every cycle from the table as it stands before
    that cycle's writes. Its order is free entries by ascending number, then
    translated or stale entries with ``in_use`` clear by ascending number.
    Missed pages take victims in slot order.
2   A excludes from the list the entries hit by its own beat and every entry
    that the previous A beat hit or allocated. Excluding only the allocated
    entries is not enough (variant C1_HITS).
3   A stalled beat writes nothing, neither allocations nor ``in_use`` of its
    hits. After a stall cycle the previous-beat exclusion is therefore empty.
4   When release clears ``in_use`` of an entry that A writes in the same
    cycle, A's write wins.
5   P takes a bypassed page's entry from A only in a cycle in which A
    advances. While A stalls, P holds and compares again every cycle.
6   The set of entries that A replaces comes from registered state early in
    the cycle. A hit in P on one of them is a miss, unless the page equals
    one of A's pages, in which case the bypass gives A's entry.
7   P matches pending and translated entries only. Release accepts an entry
    that is translated or stale.
8   The flush marks entries stale only when the skid register and every
    stage up to and including A are empty, no entry is pending and no slot
    is busy. A slot that holds a result not yet written counts as busy.
    The wait must cover P as well as A (section 6.3).
9   A beat accepted in the cycle of the flush request belongs to the old
    translations. Intake is held from the next cycle and reopens in the
    cycle after the one that marks entries stale.
10  A pending entry is never a victim and is always in use. Walk results
    therefore never meet a replacement of their entry.
11  ``l2_req_valid`` may fall without a handshake only at the port reset.
12  The L2 side must drop every accepted read and every undelivered response
    before the block's ports open after ``rst_n``. The block cannot tell a
    late response from the answer to a new read with the same id.
13  A response for a slot with no outstanding read is ignored by the RTL. In
    the model it is an error, because a correct L2 side never sends one.
14  A slot starts a walk only while fewer than WALK_LIMIT slots are busy.
    Lowering WALK_LIMIT lets busy slots finish.
15  Walks wait for the sweep after ``rst_n`` and after a flush. Intake stays
    open during the sweep.
==  ==========================================================================

6 Counterexamples
=================

6.1 Summary
-----------

Each variant below switches one fix off with a constant at the top of its
model. The table gives the property that fails and the testbench run that
covers the case.

=====================  =================  ============================================  ===================
Constant set false     Case               Failing property                              Testbench
=====================  =================  ============================================  ===================
C1_FIX                 previous A beat    A replaces an entry that is pending or in     ``+test=capacity``
                                          use
C1_HITS                previous A hits    A replaces an entry that is pending or in     ``+test=capacity``
                                          use
R1_FIX                 own hits           A binds an element to an entry that holds     ``+test=capacity``
                                          another page
R7_FIX                 replaced in P      A binds an element to an entry that holds     ``+test=capacity``
                                          another page
BYPASS_ON              back-to-back       page walked twice while pending or            ``+test=capacity``
                                          translated
C3_FIX                 flush and A        beat accepted after a flush bound to a        ``+test=flush``
                                          stale entry
R2_FIX                 stale entries      beats wait forever                            ``+test=flush``
FLUSH_WAITS_FOR_WALKS  flush and walks    translation read before a flush written       ``+test=flush``
                                          after it
L2_RESET_WITH_BLOCK    reset and L2       response for a slot with no outstanding       ``+test=reset_clk``
                                          read
=====================  =================  ============================================  ===================

The traces below are abridged to the cycles that matter. Beats are written
as their pages, for example {0,1}, and entries as e0 to e2. With several
threads the verifier may reach the same ending by a different prefix.

6.2 Victim list (C1_FIX, C1_HITS, R1_FIX, R7_FIX)
-------------------------------------------------

C1_FIX. In cycle 1 beat B0 {0,0} enters P. In cycle 2 B0 is in A, misses page
0 and takes e0, which is free, and B1 {1,1} enters P. In cycle 3 B1 is in A
and misses page 1. The list was loaded at the end of cycle 2 and still shows
e0 free, so B1 takes e0, which is pending and in use by B0.

C1_HITS. No entry is free, and e0 holds translated page 0, is not in use and
is first on the list. Beat B0 {0,0} passes A with a hit on e0. In the next
cycle beat B1 {2,2} is in A and misses page 2. The list was loaded before B0's
write and still shows e0 reusable, and with only the allocations of B0
excluded, B1 replaces e0, which B0's parked elements use.

R1_FIX. Entry e0 holds translated page 1, e1 a stale page 0 and e2 translated
page 0, and none is in use. Beat {1,2} is in A, hits page 1 in e0 and misses
page 2. The first candidate on the list is e0, so page 2 overwrites e0 and the
page-1 elements of the same beat are bound to an entry that now holds page 2.

R7_FIX. Entry e0 holds translated page 1 and e2 translated page 0, neither in
use, and e1 is stale. Beat X {0,2} is in A, hits e2 and takes e0 for page 2.
In the same cycle beat Y {0,1} is in P. Page 0 takes e2 by the bypass, but
page 1 matches e0 in the registered table. With the fix off Y records a hit on
e0, and in the next cycle its page-1 elements are bound to e0, which now holds
page 2.

BYPASS_ON. Beats {0,0} and {0,0} arrive back to back. In the cycle in which
the first allocates e0 in A, the second compares in P against a table that
does not yet hold page 0, misses, and allocates page 0 again in the next
cycle.

The testbench run ``+test=capacity`` covers these cases with a full table at
full rate, back-to-back beats that share pages, beats that mix hits and
misses, and more distinct pages than entries.

6.3 Flush (C3_FIX, R2_FIX, FLUSH_WAITS_FOR_WALKS)
-------------------------------------------------

C3_FIX. The flush waits only for walks. Beat B3 {1,2} is in P when the flush
marks every translated entry stale, and in that cycle it compares against the
registered table and records a hit on e1 (page 1). B3 moves to A and, as a
beat accepted before the flush, may keep e1. Intake reopens and beat B4 {0,1}
enters P while B3 stalls for a cycle in A, because the registered list does
not yet show the entries that became reusable in the previous cycle. Page 1 of B4 takes e1 from A by the bypass, so a
beat accepted after the flush is bound to a stale translation. The same
happens with a beat held in A by a stall. The wait for empty stages must
therefore reach back to P and the stages before it.

R2_FIX. P also matches stale entries and release waits for translated ones.
Beats {0,0} and {0,0} enter back to back, the first allocates e0 and the
second takes it by the bypass. A flush is requested, the walk returns, the
flush waits until P and A are empty and marks e0 stale. Both parked beats then
wait for e0 to become translated, which never happens, and intake stays
blocked behind them.

FLUSH_WAITS_FOR_WALKS. An entry is allocated and FLUSH is written. Slot 0
starts the walk and its read is accepted and answered. The flush, not waiting
for the slot, marks entries stale and starts the sweep. The slot then writes a
translation read from the page tables before the flush into the entry.

The testbench run ``+test=flush`` writes FLUSH in mid-traffic with walks
outstanding, beats parked and ``release_ready`` low through the flush, and
beats that reuse the same pages right after it.

6.4 Reset (L2_RESET_WITH_BLOCK)
-------------------------------

An entry is allocated and slot 1 sends its read, which the L2 side accepts.
``rst_n`` is asserted, and the block goes through its port reset and logic
reset and leaves reset while the L2 side keeps the read. The L2 side then
answers with ``l2_rsp_id`` 1, for a slot that has no outstanding read. Had
slot 1 started a new walk first, the old data would have been taken as the
answer. The testbench run ``+test=reset_clk`` asserts ``rst_n`` with reads
outstanding, with its L2 model reset by ``rst_n`` as the integration requires,
and checks that no response crosses the reset.
