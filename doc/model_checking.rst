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
with the stalls and bypasses that it states, and no others. Release 1.1 adds
a third model, ``merge_flush_asid.m``, for the flush by ASID (section 7).

``make model`` runs every model as designed, which must pass, and then runs
every variant in which one fix is switched off by a constant at the top of the
model, which must fail with its own property. The merge model passes twice,
once with the victim rule of the RTL and once with the earlier skip rule
(section 2.2). A further run of the merge model at two entries without the
bypass claim must fail, because it shows the fault described in section 6.4.
The target is not part of CI. The flow is Rumur to C, then ``cc -O2 -mcx16``, with four verifier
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
                             and the entries that it matched in P
Victim list                  free and reusable entries, loaded every cycle from
                             the table flags before that cycle's writes
Previous A beat              whether A allocated in the last cycle (wait rule),
                             entries hit or allocated by A (skip rule)
Park queue                   3 beats, a FIFO whose head is read by release
Release register             the last released beat, whose ``in_use`` flags
                             clear in the next cycle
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

Sequence numbers are stored relative to the oldest beat whose ``in_use``
flags are still set, which is the beat in the release register or else the
head of the park queue. They shift down by one in the cycle in which the
release register clears its flags. The RTL compares them only for equality,
and fewer beats are in flight than the 8-bit number can count, so this
removes the rotation of the number without changing any outcome.

2.2 Victim rules
----------------

The constant ``VICTIM_RULE`` selects how A deals with a candidate list that is
one cycle old. ``WAIT`` is the rule of the RTL and is the designed behaviour.
The model follows it cycle by cycle as listed below.

=====================  ==========================================================
Point                  Model
=====================  ==========================================================
Victim order           free entries by ascending number, then translated or stale
                       entries with ``in_use`` clear by ascending number, never a
                       pending entry. The miss of rank k, with pages in ascending
                       order, takes the candidate of rank k.
Victim list            registered every cycle from the table flags as they stand
                       before that cycle's writes
Hits                   every entry that the beat matched in P, including one
                       that A replaced in that cycle, counts as in use for the
                       victim list from the edge at which the beat enters A. Its
                       ``in_use`` and ``youngest_seq`` are written from A in every
                       cycle that the beat spends there.
Stall                  A has misses and has more misses than candidates, or A
                       allocated in the previous cycle, or an entry that the beat
                       matched in P ranks below its miss count
Stalled beat           allocates nothing and writes only its hits. P holds and
                       compares again.
Replaced entry in P    a hit on a tentative victim of A is a miss, whether or not
                       A stalls
Bypass                 a page equal to a page of A's beat takes that page's
                       entry. The entry is marked in use with the beat's sequence
                       number as the beat leaves A.
In-use clear           one cycle after the release, for the entries whose
                       ``youngest_seq`` is that of the released beat. A write of
                       ``in_use`` by A in the same cycle wins.
Mark stale             only while P and A are empty and no entry is pending
=====================  ==========================================================

``SKIP`` is the earlier rule, checked as a second model because it costs only
a few lines. A removes from the list the entries that its own beat hits and
the entries that the previous A beat hit or allocated, and takes the next
candidates in the same cycle. Hits are marked in use as the beat leaves A, and
A stalls only when too few candidates remain. Both rules use the registered
in-use clear and the same flush.

2.3 Properties
--------------

The model checks the properties below in every state or at the event named.

==================================================================  ==============  ============
Property                                                            Kind            Checks
==================================================================  ==============  ============
Two entries never hold one page pending or translated               invariant       order
Free entries sit above every valid entry                            invariant       order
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
its ``youngest_seq`` is that of the element's beat or of a younger one. At
allocation an entry also counts as in use while the beat in A holds a hit on
it that the flags do not yet show.

The deadlock check is a rule that fires in every state with a beat in flight.
It runs the friendliest continuation (no new beat, ``release_ready`` high, the
lowest pending walk returns each cycle, the sweep ends) for up to 24 cycles,
asserts that P, A and the park queue are then empty, and restores the state.
Rumur's own liveness check was tried first and was stopped after 5 minutes in
its proof phase with 3.5 million states left.

2.4 What the model leaves out
-----------------------------

The model leaves out the following, each covered by the testbench:

* the intake and skid registers and stages S1 and S2 (a beat enters P
  directly, so the credit rule counts beats from P onwards),
* invalid lanes and the order of lanes within a beat (lane 1 never holds a
  lower page than lane 0, because the lanes are interchangeable here),
* beats with more than two pages, so a beat that takes a page through the
  bypass has at most one miss, and the fault of section 6.4 shows only at two
  entries,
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

The figures below come from one run of ``make model clean all`` on these
models, with the bypass claim set, on four threads with Rumur 2025.02.02, which
took 6 min 23 s. The state counts of the variants vary a little between runs,
because the verifier threads share the search. Unnamed merge variants run with
the wait rule. The skip-rule runs and the variants CLAIM_ON_ENTRY and
merge_small run without the bypass claim, since the claim also marks hits as
a beat enters A. Trace lengths are those of the traces in section 6, taken in
an earlier run, and a trace that ends in the deadlock check is given as the
cycles before it.

==================================  ============  ===========  ========  =========  ===================
Run                                 States        Rules        Time      Result     Trace length
==================================  ============  ===========  ========  =========  ===================
walker_l2                           18,462        88,386       < 1 s     pass
walker_l2, FLUSH_WAITS_FOR_WALKS    368           952          < 1 s     fail       7 events
walker_l2, L2_RESET_WITH_BLOCK      206           489          < 1 s     fail       9 events
merge_pipeline (wait rule)          1,423,750     12,395,852   95 s      pass
WAIT_AFTER_ALLOCATION               146           181          < 1 s     fail       2 cycles + drain
WAIT_ON_OWN_HIT                     536,764       3,221,600    24 s      fail       14 cycles + drain
CLAIM_ON_ENTRY                      350,457       1,721,181    13 s      fail       12 cycles + drain
R7_FIX                              377,310       1,957,062    15 s      fail       15 cycles + drain
BYPASS_ON                           161           215          < 1 s     fail       7 cycles + drain
C3_FIX                              34,879        99,900       1 s       fail       6 cycles + drain
R2_FIX                              123           156          < 1 s     fail       2 cycles + drain
merge_skip (skip rule)              1,586,590     13,553,267   94 s      pass
merge_skip, C1_FIX                  453           609          < 1 s     fail       2 cycles + drain
merge_skip, C1_HITS                 683,879       4,057,081    28 s      fail       13 cycles + drain
merge_skip, R1_FIX                  367,271       1,803,613    13 s      fail       12 cycles + drain
merge_small (2 entries, no claim)   1,964         3,099        < 1 s     fail       2 cycles + drain
==================================  ============  ===========  ========  =========  ===================

Most of the time goes to the two merge runs and to compiling the generated C.
Every run ended within its 300 s limit, the longest in 95 s.

5 Decisions for the specification
=================================

Writing the models forced the choices below. Each one is needed for the
models to pass and must hold in the specification and the RTL.

==  ==========================================================================
No  Decision
==  ==========================================================================
1   The victim list is registered every cycle from the table flags as they
    stand before that cycle's writes. Its order is free entries by
    ascending number, then translated or stale entries with ``in_use``
    clear by ascending number. The miss of rank k, with pages in ascending
    order, takes the candidate of rank k. Free entries always occupy the
    top of the index range.
2   Every entry that a beat matched in P counts as in use for the victim
    list from the edge at which the beat enters A, and A writes its
    ``in_use`` and ``youngest_seq`` in every cycle that the beat spends
    there. The previous A beat's hits are then never on the list. Marking
    them only as the beat leaves A is not enough (variant CLAIM_ON_ENTRY),
    because an own-hit conflict then never ends.
3   A does not skip candidates. It stalls for one cycle when it has misses
    and has more misses than candidates, or allocated in the previous
    cycle, or an entry that its beat matched in P ranks below its miss
    count. A stalled beat allocates nothing and writes only the flags of
    its hits. Each stall term is needed (variants WAIT_AFTER_ALLOCATION
    and WAIT_ON_OWN_HIT). The skip rule, which excludes the own and
    previous-beat entries in the same cycle, also passes and is the
    alternative.
4   ``release_done`` is registered, so ``in_use`` clears one cycle after
    the release. When the clear meets a write of ``in_use`` by A in the same
    cycle, the write wins.
5   P takes a bypassed page's entry from A only in a cycle in which A
    advances. While A stalls, P holds and compares again every cycle.
6   P treats a hit on one of A's tentative victims as a miss, whether or
    not A stalls, because P holds while A stalls. When the page equals one
    of A's pages, the bypass gives A's entry.
7   P matches pending and translated entries only. Release accepts an entry
    that is translated or stale.
8   The flush marks entries stale only when the skid register and every
    stage up to and including A are empty, no entry is pending and no slot
    is busy. A slot that holds a result not yet written counts as busy.
    The wait must cover P as well as A (section 6.5).
9   A beat accepted in the cycle of the flush request belongs to the old
    translations. Intake is held from the next cycle and reopens in the
    cycle after the one that marks entries stale.
10  A pending entry is never a victim and is always in use. Walk results
    therefore never meet a replacement of their entry.
11  ``l2_req_valid`` may fall without a handshake only at the port reset.
12  The L2 side must drop every accepted read and every undelivered response
    before the block's ports open after ``rst_n``. The block cannot tell a
    late response from the answer to a new read with the same id.
13  The L2 side must not send a response for a slot with no outstanding read
    (interface reference, section 6). In the model it is an error, because a
    correct L2 side never sends one.
14  A slot starts a walk only while fewer than WALK_LIMIT slots are busy.
    Lowering WALK_LIMIT lets busy slots finish.
15  Walks wait for the sweep after ``rst_n`` and after a flush. Intake stays
    open during the sweep.
16  An entry that a beat takes through the bypass must count as one of the
    beat's hits from the edge at which the beat enters A (section 6.4). The
    RTL does so, and the model checks it with ``CLAIM_BYPASS`` set.
==  ==========================================================================

6 Counterexamples
=================

6.1 Summary
-----------

Each variant below switches one fix off with a constant at the top of its
model. The merge variants run with the wait rule, except the three marked as
skip-rule variants. The table gives the property that fails and the testbench
run that covers the case.

=====================  =================  ============================================  ===================
Constant set false     Case               Failing property                              Testbench
=====================  =================  ============================================  ===================
WAIT_AFTER_ALLOCATION  previous A beat    A replaces an entry that is pending or in     ``+test=capacity``
                                          use
WAIT_ON_OWN_HIT        own hits           A replaces an entry that is pending or in     ``+test=capacity``
                                          use
CLAIM_ON_ENTRY         hits marked late   beats wait forever                            ``+test=capacity``
R7_FIX                 replaced in P      A binds an element to an entry that holds     ``+test=capacity``
                                          another page
BYPASS_ON              back-to-back       page walked twice while pending or            ``+test=capacity``
                                          translated
C1_FIX (skip)          previous A beat    A replaces an entry that is pending or in     ``+test=capacity``
                                          use
C1_HITS (skip)         previous A hits    A replaces an entry that is pending or in     ``+test=capacity``
                                          use
R1_FIX (skip)          own hits           A binds an element to an entry that holds     ``+test=capacity``
                                          another page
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
threads the verifier may reach the same ending by a different prefix. The
cycles at the end of a trace that fails in the deadlock check are those of
the friendly continuation.

6.2 Wait rule (WAIT_AFTER_ALLOCATION, WAIT_ON_OWN_HIT, CLAIM_ON_ENTRY)
----------------------------------------------------------------------

WAIT_AFTER_ALLOCATION. In cycle 2 beat B0 {0,0} is in A, misses page 0 and
takes e0, which is free, while B1 {0,1} is in P. Page 0 of B1 takes e0 by the
bypass. In cycle 3 B1 is in A and misses page 1. The list was registered at
the end of cycle 2 and still shows e0 free at rank 0, so without the wait
after an allocating cycle B1 takes e0, which is pending and in use by B0.

WAIT_ON_OWN_HIT. Entry e0 holds translated page 1, is not in use and is first
on the list. Beat {1,2} enters A, and from that edge e0 counts as in use for
its hit on page 1. The list was registered a cycle earlier and still shows e0
at rank 0, so without the own-hit wait page 2 takes e0, which its own beat
uses.

CLAIM_ON_ENTRY. Hits count as in use only once the beat leaves A. Entry e0
holds translated page 0 and is not in use, and beat {0,2} in A hits e0 and
misses page 2. e0 stays on the list at rank 0, because nothing marks it while
the beat waits, so the own-hit wait repeats in every cycle and the beat never
leaves A. Counting the hits from the edge that loads A both ends this wait
after one cycle and keeps the previous beat's hits off the list.

R7_FIX. Entry e0 holds translated page 1 and e2 translated page 0, and neither
is in use. Beat X {0,2} is in A, hits e2 and takes e0 for page 2. In the same
cycle beat Y {0,1} is in P. Page 0 takes e2 by the bypass, but page 1 matches
e0 in the registered table. With the fix off Y records a hit on e0, and in the
next cycle its page-1 elements are bound to e0, which now holds page 2.

BYPASS_ON. After a flush, beats {0,0} and {0,0} arrive back to back. In the
cycle in which the first allocates page 0 in A, the second compares in P
against a table that does not yet hold page 0, misses, and allocates page 0
again after its wait.

The testbench run ``+test=capacity`` covers these cases with a full table at
full rate, back-to-back beats that share pages, beats that mix hits and
misses, and more distinct pages than entries.

6.3 Skip rule (C1_FIX, C1_HITS, R1_FIX)
---------------------------------------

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

6.4 Bypass entry taken as a victim (two entries)
------------------------------------------------

The wait rule without the bypass claim fails at two entries. The run
``merge_small`` keeps that variant and must fail.

Beat X {0,1} is in A and takes e0 and e1, which are free, while beat Y {0,2}
is in P. Page 0 of Y takes e0 by the bypass and page 2 misses. The hits of Y
cover only the entries that it matched in P, and e0 did not yet hold page 0,
so e0 stays in use under X's sequence number alone. Y waits in A because no
candidate is left. The walks return, X is released, and one cycle later the
flags of e0 and e1 clear. The list then shows e0 at rank 0, page 2 of Y takes
e0, and the page-0 elements of Y are bound to an entry that now holds page 2.

The three-entry run cannot reach the case. A beat with a bypassed page has at
most one miss there, and the first entry to become a candidate belongs to an
older beat, so it is taken before X's entries clear. At 24 entries with eight
lanes the case cannot arise either. When X is released every older beat has
gone, no entry is pending, and only the at most eight entries of X and the
hits of Y are in use, so at least 16 minus the hits of Y are candidates, which
is more than the misses of Y. Y therefore never waits until X leaves. The
rule is kept in the RTL all the same, because it costs one decode per entry
and holds for every legal size.

The fix treats an entry that a beat takes by the bypass as one of its hits,
so that it counts as in use under the beat's sequence number from the edge
that loads A. The RTL does this (``a_bypass_own`` in the merge table), and the
constant ``CLAIM_BYPASS`` does it in the model, which then passes at three
entries (1,423,750 states in 97 s). At two entries the fixed model fails the
deadlock check instead, in a case that cannot arise at 24 entries: a waiting
beat holds both entries, one through the bypass and one matched in P that A
replaced, and needs a third.

No testbench run reaches the case, since it cannot arise at the design's
table size, as shown above. The merge table's assertion ``victim_free``
includes the bypassed entries and is on in every run.

6.5 Flush (C3_FIX, R2_FIX, FLUSH_WAITS_FOR_WALKS)
-------------------------------------------------

C3_FIX. The flush waits only for walks. Beat B1 {0,1} hits e0 and misses
page 1, and beat B2 {0,2} is in P when the flush marks every translated entry
stale. In that cycle B2 compares against the registered table and records a
hit on e0 (page 0), which the same edge makes stale. B2 moves to A and, as a
beat accepted before the flush, may keep e0. It waits one cycle in A because
B1 allocated. Intake reopens and beat B3 {0,0} enters P, and page 0 of B3
takes e0 from A by the bypass, so a beat accepted after the flush is bound to
a stale translation. The wait for empty stages must therefore reach back to P
and the stages before it.

R2_FIX. P also matches stale entries and release waits for translated ones.
Beats {0,0} and {0,0} enter back to back. The first takes e0 and the second
takes e0 by the bypass. A flush is requested, the walk returns, and the flush
marks e0 stale once P and A are empty, while the second beat is still parked.
That beat then waits for e0 to become translated, which never happens, and
intake stays blocked behind it.

FLUSH_WAITS_FOR_WALKS. An entry is allocated and FLUSH is written. Slot 0
starts the walk and its read is accepted and answered. The flush, not waiting
for the slot, marks entries stale and starts the sweep. The slot then writes a
translation read from the page tables before the flush into the entry.

The testbench run ``+test=flush`` writes FLUSH in mid-traffic with walks
outstanding, beats parked and ``release_ready`` low through the flush, and
beats that reuse the same pages right after it.

6.6 Reset (L2_RESET_WITH_BLOCK)
-------------------------------

An entry is allocated and slot 1 sends its read, which the L2 side accepts.
``rst_n`` is asserted, and the block goes through its port reset and logic
reset and leaves reset while the L2 side keeps the read. The L2 side then
answers with ``l2_rsp_id`` 1, for a slot that has no outstanding read. Had
slot 1 started a new walk first, the old data would have been taken as the
answer. The testbench run ``+test=reset_clk`` asserts ``rst_n`` with reads
outstanding, with its L2 model reset by ``rst_n`` as the integration requires,
and checks that no response crosses the reset.

7 Flush by ASID model
=====================

7.1 Contents
------------

``merge_flush_asid.m`` is ``merge_pipeline.m`` with two ASIDs and the flush
by ASID of doc/specification.rst, section 2.8. It keeps the cycle-by-cycle
stages P and A, the victim list with the wait rule, the bypass and its claim,
the park queue and in-order release, and adds the flush sequencer, the ASID
of each beat and entry, and the page-walk cache. The state and its sizes are
listed below.

===========================  ======================================================
Item                         Model
===========================  ======================================================
Merge table                  2 entries: state, ASID, page, ``in_use``,
                             ``youngest_seq``
ASIDs and pages              2 ASIDs with 2 pages each, so four pages compete for
                             two entries
Beat                         one lane, with its ASID and page
Park queue                   2 beats, credits counted from P
Page-walk cache              one pointer flag per ASID and page. The pointers of
                             both ASIDs for one page share a set, one in each way.
Walk results                 any pending entry, at most one per cycle, never
                             during a sweep. A walk starts below a valid pointer,
                             and otherwise fills it.
Flush requests               none, full, or by ASID, in any cycle, as they reach
                             the clk domain
Flush sequencer              hold, mark in the scope, sweep of the scope ending at
                             any time, one queued flush merged by the table of
                             the specification, and the cycle between the end of
                             a sweep and the start of the queued hold
Intake hold                  during a hold, and while a flush is queued behind a
                             by-ASID flush of another scope
clk reset                    ``rst_n`` in any cycle: pipeline and table emptied,
                             hold and queue cleared, full sweep started. The
                             pointers keep their words.
===========================  ======================================================

The reset state has the sweep running and every pointer valid, because the
tag macros hold random words after power-up.

Two flags that the design does not have follow the age of translations for
the properties. A flush request marks as old every translated entry of its
scope, every pending entry of its scope outside a sweep (its walk may have
read a PTE before the request), and every valid pointer of its scope. It also
clears the late flag of every beat of its scope in flight, including one
accepted in the same cycle, and every beat accepted afterwards is late. A
walk that starts below an old pointer gives an old translation. A reset makes
every pointer old. A stale entry that no beat uses has its age undefined, like
other idle fields.

7.2 Properties
--------------

The model checks the properties below, together with the five invariants of
section 2.3 with the ASID included in the page compare, and the checks of
``merge_pipeline.m`` at allocation, at A and at release. Its two checks of
stale entries are replaced by the first property below.

==================================================================  ==============  ============
Property                                                            Kind            Checks
==================================================================  ==============  ============
No beat accepted after a flush request binds an older translation   invariant       data
Entries of another ASID are never marked by a by-ASID flush         at mark         ownership
Pointers of another ASID survive a by-ASID sweep                    at sweep end    data
No flush request is lost                                            invariant       order
Beats leave and flushes end within 24 cycles of a friendly drain    every state     deadlock
==================================================================  ==============  ============

The first property fails when a late beat in A or in the park queue is bound
to an old entry. A request is lost when an ASID requested since its last mark
is covered neither by the hold nor by the queue. The last check is the drain
rule of section 2.3, which here also ends the sweep, lets a queued flush run,
and requires that every requested ASID has been marked.

7.3 What the model leaves out
-----------------------------

The model leaves out the following:

* a second lane. At two lanes and three entries the model fails the deadlock
  check in a case that cannot arise at 24 entries (section 7.6), and at four
  entries it ran past 5 minutes. Own hits and the collapse of equal pages are
  left to ``merge_pipeline.m``,
* the sweep's 768 cycles and its three cycles per set. No walk runs and no
  word is written during a sweep, so the words are cleared when the sweep
  ends, at any time,
* the ways and replacement of the page-walk cache, ``CTRL.cache_enable``,
  and the pointers of levels 2 and 3,
* the APB side: the strobes, the crossing (a request reaches the clk domain
  in one cycle) and a reset of the APB domain, which leaves the clk domain's
  flush state alone,
* the cycles between acceptance and stage P. A beat accepted in the cycle of
  a request belongs to the translations before it, and the testbench covers
  the window in which a beat accepted while the FLUSH write waits falls on
  either side,
* the walker slots and the L2 port, which ``walker_l2.m`` covers, and the
  PPN, fault and permission values, as in ``merge_pipeline.m``.

7.4 Results
-----------

The figures below come from the ``make model`` targets of this model alone,
its pass run and its six variants, on four threads with Rumur 2025.02.02 and
``cc -O2 -mcx16``. The other models were not run again, and section 4 keeps
their figures. The runs took 262 s in all, with compiling. Each state takes
150 bits.

==================================  ============  ===========  ========  =========  ===================
Run                                 States        Rules        Time      Result     Trace length
==================================  ============  ===========  ========  =========  ===================
merge_flush_asid                    3,298,661     54,323,449   215 s     pass
MARK_MATCHES_ASID                   175           405          < 1 s     fail       2 cycles + drain
SWEEP_WAY_ENABLES                   861           2,596        < 1 s     fail       3 cycles + drain
QUEUE_MERGES                        54            67           < 1 s     fail       2 cycles
MERGE_AT_START                      76            127          < 1 s     fail       3 cycles
QUEUE_HOLDS_INTAKE                  36,752        234,088      1 s       fail       7 cycles
RESET_CLEARS_SCOPE                  17,309        97,611       < 1 s     fail       reset + 6 cycles
==================================  ============  ===========  ========  =========  ===================

The model was cut down to fit the limit of 300 s. The first version, with two
lanes and three entries, failed the deadlock check (section 7.6). With four
entries it ran past 5 minutes at 5.6 million states with about a million
still queued, and one lane at three entries ran past 5 minutes at 7.2
million states, also with the cache cut to one pointer per ASID. One lane at
two entries took 261 s for 4,590,673 states. Leaving the age of a stale entry
undefined when no beat uses it brought that to 2,635,537 states in 158 s, and
the rule that keeps intake open behind a by-ASID flush of the same ASID gives
the figures above.

7.5 Decisions for the specification
-----------------------------------

Writing the model forced the choices below. Section 2.8 of
doc/specification.rst states them, and the RTL patch of release 1.1 follows
them since the fix of doc/design_review.rst, E1.

==  ==========================================================================
No  Decision
==  ==========================================================================
17  A flush queued behind a by-ASID flush of another scope holds intake from
    the cycle after its request until it marks its own entries. Behind a
    full flush or a by-ASID flush of the same ASID, intake stays open
    during the sweep, because no entry of the queued scope is translated
    then (variant QUEUE_HOLDS_INTAKE).
18  A request that arrives in the cycle in which a queued flush starts is
    merged into it by the queue table. With a one-cycle gap between the end
    of a sweep and the start of the queued hold, as in the 1.0 sequencer,
    taking either scope alone loses the other (variant MERGE_AT_START).
19  The queue keeps its own scope and merges each request into it: equal
    ASIDs stay, anything else becomes full (variant QUEUE_MERGES).
20  The sweep after ``rst_n`` is full whatever scope the interrupted flush
    had registered (variant RESET_CLEARS_SCOPE).
21  The mark compares each entry's ASID with the scope, and the by-ASID
    sweep writes each way under its own enable (variants MARK_MATCHES_ASID
    and SWEEP_WAY_ENABLES).
22  A pending entry of the flushed ASID whose walk may have read a PTE before
    the request is treated as old. The hold lets it finish, and the mark
    makes it stale, so no beat accepted after the request uses it.
==  ==========================================================================

7.6 Counterexamples
-------------------

Each variant below switches one fix off with a constant at the top of
``merge_flush_asid.m`` and must fail with the property given. Pages are
written as ASID and page (A1 p0), and entries as e0 and e1. Requests are
named by their scope as they reach the clk domain.

==================  ===================  ==================================================
Constant set false  Case                 Failing property
==================  ===================  ==================================================
MARK_MATCHES_ASID   mark of another      entry of another ASID marked by a by-ASID flush
                    ASID
SWEEP_WAY_ENABLES   shared set           cached pointer of another ASID cleared by a
                                         by-ASID sweep
QUEUE_MERGES        two queued ASIDs     flush request lost
MERGE_AT_START      request at the       flush request lost
                    queued start
QUEUE_HOLDS_INTAKE  queue behind a       no beat accepted after a flush request binds an
                    by-ASID sweep        older translation
RESET_CLEARS_SCOPE  reset in a by-ASID   no beat accepted after a flush request binds an
                    hold                 older translation
==================  ===================  ==================================================

QUEUE_HOLDS_INTAKE. During the reset sweep a request for A1 is queued and a
beat of A0 p0 takes e0. The sweep ends, the walk of e0 returns, and the
queued flush of A1 holds and marks. A request for A0 arrives in that mark
cycle and is queued behind the A1 sweep. Intake is open during that sweep, so
a beat of A0 p0 is accepted, hits e0 and is bound to a translation made before
the A0 request. The same happens for a full request queued behind a by-ASID
sweep.

MERGE_AT_START. A request for A0 is queued during the reset sweep, and a
request for A1 in its last cycle turns the queue full. In the next cycle, the
one before the queued hold starts, a new request for A0 arrives. The hold
takes the scope of the new request, A0, and drops the queued full flush, so
the request for A1 is never marked.

QUEUE_MERGES. Requests for A1 and then A0 arrive during the reset sweep. A
queue that keeps the latest scope holds A0 only, and the A1 request is lost.

RESET_CLEARS_SCOPE. A flush of A0 holds when ``rst_n`` arrives. The scope
register keeps A0, so the sweep after the reset clears only the pointers of
A0. A beat of A1 p0 allocates e0 after the reset, and its walk starts below
the A1 pointer left in the tag macro from before the reset.

SWEEP_WAY_ENABLES. A request for A1 is queued during the reset sweep, and
beats of A1 p0 and A0 p0 follow. Their walks fill both ways of one set, the
flush of A1 marks e0, and its sweep finds A1 in one way and writes both ways,
so the pointer of A0 is lost.

MARK_MATCHES_ASID. A flush of A0 starts its hold in the cycle in which a beat
of A1 p0 is accepted. The walk of its entry finishes during the hold, and a
mark without the ASID compare makes that A1 entry stale.

Two lanes at three entries. The first version, with two lanes and three
entries, failed the deadlock check as designed. Beat X of A1 {p0, p1} is in A
and takes e0 and e1, which hold A0 p0 and A0 p1 translated and unused, while
beat Y of A0 {p0, p1} compares in P. Both pages of Y match entries that A
replaces in that cycle, so Y records two misses, and from the edge that loads
A it counts e0 and e1 as its own hits. Only e2 is left as a candidate, Y
needs two, and e0 and e1 never leave Y, so Y waits forever. The single-ASID
model cannot reach the case, because two misses of X would need two pages
outside the table. At 24 entries with eight lanes Y holds at most eight
entries and needs at most eight, and the 16 others are freed as older beats
release, so the case cannot arise in the RTL. The model was cut to one lane.

Each case is to become a directed testbench run at the ports. No testbench
run covers them yet.
