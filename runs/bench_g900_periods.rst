=====================================================================
Flush-start sweep of the grade's bench (make g900-bench-periods)
=====================================================================

Run signoff_c934640 judged the 900 MHz grade with the bench of release
1.1, and bench, gate-level runs, coverage and mutants of ``pwb900`` failed
on one run alone. Its log read::

    NOTE request for 5b2 met the start of a queued flush: C flushed in 0 of 10 steps
    ERROR 121801000 cycle 109533: request at the start of a queued flush: merged in 0 of 10 steps, so the steps missed the start
    NOTE request for 5a1 met the start of a queued flush: C flushed in 5 of 5 steps
    BENCH FAIL 1 errors

Cause
=====

The sweep ``request_at_flush_start`` lengthens the L2 reply of a walk that
holds a full flush by one clk cycle per step, from a first delay of 113
cycles, so the start of the queued flush of A moves later with each step.
The request for B is a FLUSH write that starts 44 apb_clk cycles into the
step. A trial build of the bench printed, for each step, the L2 delay and
whether B merged, over 130 steps from a delay of 70 cycles. The first
delay at which B merged was:

==========  ====================  =====================  =================
period_ns   First merged delay    460 ns / period - 273  1.1's steps
==========  ====================  =====================  =================
1.0         187                   187.0                  113 to 122, none
1.111       141                   141.0                  113 to 122, none
1.176       118                   118.2                  113 to 122, five
1.25        95                    95.0                   113 to 122, all
==========  ====================  =====================  =================

The write lands 46 apb_clk cycles (460 ns) into the step, that is the 44
waits and the setup and access phases, and the queued flush starts a fixed
number of clk cycles after the L2 reply. The crossing therefore moves with
the ratio of the two periods, and 1.1's ten steps meet it only near
1.176 ns. The design behaved the same at every period.

Fix
===

``eco/g900/bench.patch``, applied by ``make g900-sources`` after the
patches of ``eco/eco1``, sets the first delay of the sweep to
``int'(46 * 10.0 / period_ns) - 278``. The clk part, 278 cycles, is 1.1's
aim at 1.176 ns (391 cycles of landing less 113), and it holds half of the
ten steps, so the crossing falls in the middle. The delay is 113 at
1.176 ns, as in 1.1. The steps, their checks, the walk counts and every
other run of the bench are unchanged. The run prints its first delay in a
NOTE line.

Runs
====

``make g900-bench-periods`` builds the grade's bench with Verilator and
runs test=flush at four periods (``scripts/bench_periods.py``). It passes
when each run ends in BENCH PASS, one request merges in more than 0 and
fewer than all ten steps, and the full queue keeps its scope in every step::

    period_ns  first delay  one request  full queue  verdict
          1.0          182      5 of 10      5 of 5  PASS
        1.111          136      5 of 10      5 of 5  PASS
        1.176          113      5 of 10      5 of 5  PASS
         1.25           90      5 of 10      5 of 5  PASS
    PASS  flush-start aim at every period

The NOTE lines of the run at 1.111 ns::

    NOTE request at the start of a queued flush: L2 delays from 136 cycles at clk 1.111 ns
    NOTE request for 5b2 met the start of a queued flush: C flushed in 5 of 10 steps
    NOTE request at the start of a queued flush: L2 delays from 136 cycles at clk 1.111 ns
    NOTE request for 5a1 met the start of a queued flush: C flushed in 5 of 5 steps

Its self-test, ``make g900-bench-periods-selftest``, runs the 1.1 bench at
1.111 ns and passes only because that run fails the sweep::

        1.111            -      0 of 10      5 of 5  FAIL  last line is not BENCH PASS; one request merged in 0 of 10 steps
    FAIL  flush-start aim at 1 of 1 periods
    PASS  self-test: the 1.1 bench fails the flush-start sweep at 1.111 ns

``make g900-bench`` (sign-off of lock, design, bench, mutants and coverage
on the grade's sources) then passed every run of the bench at 1.111 ns,
with 99.6% of lines and 98.7% of branches covered, and caught 30 of 30
mutants and 20 of 20 control mutants. Each of those checks failed only on
its pending row, which asked to be removed, and the rows were removed.

The same Verilator build of the grade's bench also ran all twelve runs of
``design_pwb900.json`` at each of the four periods, and each of the 48
runs ended in BENCH PASS.
