=====================
PWB Design Review Log
=====================

1 Review
========

The design was reviewed against its requirements before any RTL was written.
Each finding below was shown with a concrete failing case, and the design was
changed before work went on. Findings R1 to R11 came from the first pass over
the design, and C1 to C6 from a second pass over the fixed design. Faults in
the design that came to light later, in synthesis and placement, are added in
the same form as I1 to I3.

2 Findings
==========

The findings are listed below with the fix, the test or run that covers each
and its result. Tests are runs of the testbench selected with ``+test=NAME``,
and all of them pass on commit 9c57ca9. The Murphi models are described in
doc/model_checking.rst. Each model passes, and each variant with one fix
switched off fails. Runs named with a flow stage are recorded in runs/ when
that stage is reached.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 16 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Stage A could take an entry that its own beat hits as the victim for
       another page. With every entry translated and free, a beat with page X
       (hit on entry 0) and page Y (miss) could give entry 0 to Y, and the X
       elements then released with Y's PPN.
     - high
     - A never takes an entry that its own beat hits. It waits a cycle when
       such an entry would be a victim, until the list shows it in use.
     - ``+test=capacity`` and the Murphi pipeline model
     - pass, and variant R1_FIX fails
   * - R2
     - A flush marked entries stale while P still matched them and release
       waited for them to turn translated. A beat parked before the flush, or a
       new beat hitting a stale entry, was never released and intake hung.
     - high
     - P matches pending and translated entries only. Release accepts stale
       entries, which only beats parked before the flush can use.
     - ``+test=flush`` and the Murphi pipeline model
     - pass, and variant R2_FIX fails
   * - R3
     - With ``intake_ready`` from a flop, a beat arrived in the cycle in which
       A began to stall while the intake register was still full, and the beat
       was lost. A strided gather with eight new pages per beat fills 32
       entries in four beats and shows it.
     - high
     - Skid register at intake, registered holds, and park credits that count
       every beat from acceptance to the read of the park queue.
     - ``+test=capacity``
     - pass
   * - R4
     - The latency limit could not hold over all runs, because in-order release
       keeps a resident beat behind an older beat that waits for a walk.
     - medium
     - Latency is measured on resident beats with no older beat waiting and
       ``release_ready`` high. Head-of-line blocking is stated in the interface
       reference.
     - figure ``resident_latency_cycles`` in every run
     - 8 cycles in every run, limit 12
   * - R5
     - Nothing cleared the page-walk cache at reset, so random or old tag words
       after power-up, scan shift or a reset could hit and give a wrong
       address.
     - high
     - The release of ``rst_n`` starts the 256-cycle sweep, and walks wait for
       it.
     - ``+test=reset_clk``, and gate-level simulation from random starts (sign-off
       stage)
     - ``reset_clk`` passes. The sign-off gate-level simulation, every run
       from three random starts and from all ones, passes on the synthesized
       netlist, on the netlist after global routing of run route_9c57ca9 and
       on the routed netlists of runs signoff_1a1cea5, signoff_7a1b1f9 and
       signoff_04a4fa2 (24 of 24 items each).
   * - R6
     - After a reset of one domain alone the clk-domain copies of CTRL and
       WALK_LIMIT disagreed with the APB registers, and a configuration write
       during a clk reset was lost while reporting OKAY.
     - medium
     - The APB side sends the configuration again after either reset,
       accesses that need the clk domain get PSLVERR during its reset, and an
       APB reset returns the clk copies to their reset values.
     - ``+test=reset_clk`` and ``+test=reset_apb``
     - pass
   * - R7
     - Victim choice depended on P's compare in the same cycle. Compare, mask,
       count of 32 candidates and the stall fan-out to about 2,600 flops came
       to about 1,150 ps against about 1,086 ps available at SS with LVT flops.
     - high
     - Victims come from a list registered one cycle ahead, the stall follows
       from registered state, and P treats a hit on an entry that A replaces
       as a miss.
     - placed-netlist path report for P and A (placement stage, runs/), and the
       Murphi pipeline model
     - Placement run place_entries32 missed by 242.7 ps on the stall (845 ps
       to the stall net, 370 ps of fan-out). The stall now drives only the
       clock gates of the S1, S2, A and intake registers. Placement run
       place_rtlc580d37 came to -27.6 ps with ideal clocks, and run
       route_9c57ca9 met setup (+0.3 ps with the flow's SDC) after the tree,
       global routing and repair. On the routed databases of runs
       signoff_7a1b1f9 and signoff_04a4fa2 sign-off's worst func setup slack
       at SS is +16.2 ps.
       Variant R7_FIX fails.
   * - R8
     - The centre region would be about 84% full, and the units add up to
       56,000 to 60,000 instances rather than 50,000.
     - high
     - One ASID compare per entry and beat, regions sized from synthesized unit
       areas, outline and ``ENTRIES`` set from the first synthesis.
     - cell count by unit from the first synthesis and placed region densities
       (synthesis and placement stages, runs/)
     - 106,657 cells at 32 entries (synthesis run synth_first) and 83,324 at
       24 for the frozen RTL c580d37 (90,652 in synthesis run
       synth_entries24). No legal size reaches 50,000, so the planned size
       is corrected to about 83,000 (83,338 cells with the register arrays
       mapped ahead of synthesis, runs signoff_7a1b1f9 and signoff_04a4fa2).
       The centre is 56.2% full at synthesis of the frozen RTL. Placed densities per region are
       not measured.
   * - R9
     - A 2 x 2 page-walk cache group with pins facing the walker did not fit
       the east region, leaving 0.35 µm for the L2 registers and 564 µm² for a
       walker of about 1,000 µm².
     - medium
     - Two rows, each an entry macro and a tag macro facing a shared channel,
       walker slots north and south, L2 registers outside the group's rows.
     - ``scripts/check_floorplan.py`` on the placed design (floorplan and
       placement stages)
     - passes on the placement of the frozen RTL c580d37 in a clean checkout
       of commit 63b8c23, as in every CI run, and on the placement of run
       signoff_04a4fa2, built from a clean checkout
   * - R10
     - The stage budget assumed 55 ps of clock-to-Q, which only SLVT scan flops
       reach. RVT and LVT flops leave 913 to 955 ps for logic, and all-SLVT
       flops would use 18% of the cells against the 28% cap.
     - medium
     - Budget restated, SLVT kept for the flops of the critical stages and
       counted against the cap.
     - placed timing at SS (placement stage) and the SLVT share script
       (sign-off stage)
     - Placement run place_entries32 reached a WNS of -379.9 ps, and run
       route_9c57ca9 met setup after global routing (+0.3 ps with the flow's
       SDC) with LVT and RVT cells only, so no SLVT flop was needed. On the
       routed netlists of runs signoff_7a1b1f9 and signoff_04a4fa2 the SLVT
       share script measures 1.4%, all of it clock-tree cells, and sign-off's worst func setup
       slack at SS is +16.2 ps.
   * - R11
     - The park macros have separate ``wclk`` and ``rclk``, so the tree has 20
       macro clock pins, not 12, and a script counting 12 would miss 8 sinks.
     - low
     - Macro clock pins are found by query, 20 in all, both park pins on clk.
     - clock insertion and skew script (clock tree stage)
     - The script finds the 20 macro clock pins by query on the flow's trees
       (runs/cts_tree_trials.rst) and on the routed databases of runs
       signoff_7a1b1f9 and signoff_04a4fa2 (macro pins 259.4 to 277.8 ps),
       and its self-test fails when one park ``rclk`` is disconnected.
   * - C1
     - Two consecutive beats could take one entry. The victim list is
       registered before the previous A beat's writes, so it could offer an
       entry that beat had just hit or allocated.
     - high
     - Hits are marked in use as the beat enters A, so the next list leaves
       them out, and A waits a cycle behind a beat that allocated.
     - ``+test=capacity`` and the Murphi pipeline model
     - pass, and variants C1_FIX and C1_HITS fail
   * - C2
     - Entries are shared by page, so a user gather could read a page that a
       supervisor beat had translated.
     - high
     - Privilege, SUM and MXR travel with each beat, the entry keeps the leaf's
       U, R and X, and each element is checked at release.
     - ``+test=l2``
     - pass
   * - C3
     - A beat accepted just after a flush could take an old translation through
       the A bypass from a beat still in the front stages.
     - high
     - The flush waits until the skid register and every stage up to A are
       empty before it marks entries stale.
     - ``+test=flush`` and the Murphi pipeline model
     - pass, and variant C3_FIX fails
   * - C4
     - With asynchronous assertion the logic behind a port could enter reset in
       the cycle in which the port still took a transfer, which was then lost.
     - high
     - Assertion is synchronized as well, and the ports close one cycle before
       the logic.
     - ``+test=reset_clk``, ``+test=reset_apb`` and ``+test=reset_both``
     - pass
   * - C5
     - A gather whose last element fell on a lane that the load unit left
       invalid never cleared its first-fault flag, and the next gather with that
       tag was suppressed.
     - medium
     - ``last`` may sit on an invalid lane and still clears the flag.
     - ``+test=first_fault``
     - pass
   * - C6
     - A leaf at level 3, a legal 512 GiB superpage in Sv48, had no defined
       translation, because only leaves at levels 1 and 2 were superpages.
     - medium
     - Leaves at levels 1, 2 and 3 are superpages.
     - ``+test=l2``
     - pass
   * - I1
     - The region widths of 14, 36, 70 and 42 µm add up to 162 µm, wider than
       the 148 µm core that the same estimate gave.
     - medium
     - The macro columns take the width of their macros and channels, the west
       strip that of its registers, and the centre the rest of the
       synthesized core (14.04 + 30.72 + 65.01 + 43.05 = 152.82 µm).
     - outline script at the floorplan stage, and placed region densities
     - centre 58.6% at synthesis (synthesis run synth_entries24)
   * - I2
     - Stage L multiplexed 32 entries into the lanes, formed readiness and
       drove the park read and skid enables in one cycle (700 ps of lookup,
       430 ps of fan-out to about 500 flops).
     - high
     - Readiness comes from the table's per-entry ready flags and one-hot
       selects held with the park head, and a lookup register sits ahead of
       the release register. The resident latency becomes 9 edges.
     - placed-netlist path report for stage L (placement stage, runs/)
     - Run place_entries32 missed by 361.0 ps. In run place_rtl6d123ca no
       failing endpoint is left outside the merge table.
   * - I3
     - A beat waiting in stage A could take as a victim an entry that it
       holds through the bypass. Its in-use flag carried only the beat ahead,
       whose release cleared it while the waiting beat still needed it.
       The pipeline model shows it at two entries. At 24 entries it cannot
       arise, because at least 16 entries minus the waiting beat's hits are
       candidates once the beat ahead leaves.
     - medium
     - An entry taken through the bypass is claimed like a hit from the edge
       that loads A.
     - Murphi pipeline model (``CLAIM_BYPASS``, and the two-entry variant
       without it) and the merge table's assertion ``victim_free``
     - The model passes with the claim and the two-entry variant without it
       fails. Bench 16 of 16 items pass on commit daea775.

3 Release 1.1 Review
====================

The flush by ASID of release 1.1 (specification, section 2.8) was reviewed
against the requirements, the specification and the RTL patch
``eco/eco1/rtl.patch``, with private simulations of the patched RTL at the
ports and of the walker alone. The review found the fault E1, which the
Murphi model of section 10.2 of the specification also found, and the
points E2 to E9. Its simulations showed the queue against the merge table of
section 2.8 (400,000 random cycles, no mismatch), the 768-cycle sweep that
keeps another ASID's pointer, a reset of the clk domain during a by-ASID
sweep and a write with partial strobes behaving as specified. It did not
cover the testbench, the gate-level netlist, scan, power, other table sizes
or a reset of the APB domain during a by-ASID hold.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 16 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - A flush queued behind a by-ASID flush of another scope left intake
       open. With ASID 2's page translated to 0xB001 and its PTE changed to
       0xB002, a FLUSH of ASID 1 and then, 40 cycles into its sweep, a FLUSH
       of ASID 2 completed with ``intake_ready`` high, and a beat of ASID 2
       accepted the next cycle released 0xB001. A full FLUSH in place of the
       second write, or the second write during the first flush's hold, gave
       the same.
     - high
     - The walker's ``queue_hold`` flop holds intake from the cycle after a
       request that gives the queue a scope other than the running by-ASID
       scope, until the queued flush's own hold takes over. An assertion
       ties it to a queued flush behind a by-ASID scope.
     - Murphi model variant ``QUEUE_HOLDS_INTAKE``, and the directed test
       ``flush_asid_queue_hold`` (four cases) of ``+test=flush``
     - The model passes with the fix and the variant fails. Cases a, b and
       d fail on the earlier patch and pass on the fixed one, and the bench
       of the fixed patch passes 16 of 16 items.
   * - E2
     - The specification said that the by-ASID sweep registers its compare
       into each tag macro's write enable, while the RTL registers it into
       the chip enable and shares the write enable. A check of ``we_in`` per
       way at the macro pins would report a fault that is not there.
     - low
     - The specification names the chip enable (section 2.8).
     - reading
     - closed
   * - E3
     - The patch adds 13 apb_clk flops (71 to 84, beyond four leaf buffers
       of 20 sinks), 42 clk flops and longer scan chains, while the
       specification said that every figure of 1.0 stays.
     - medium
     - The ECO's own figures (flops, chain lengths, clock insertion and skew)
       are given from its run, and its clock and scan checks judge them.
     - own checks on the ECO netlist
     - closed. In run signoff_198d61a the scan shift simulation passed
       through chains of 1,491, 1,495 (six) and 71 flops with no wrong bit,
       and the clk tree measured 300.5 ps of insertion and 51.9 ps of skew
       against 350 ps and 80 ps (specification, section 2.9, and
       doc/integration.rst, section 12).
   * - E4
     - The crossing table of section 4.2 did not list the new held data.
     - low
     - ``config_flush_by_asid`` and ``config_flush_asid`` join crossing 6.
     - reading, and the qualified crossing of ``signoff/pwb_eco1.toml``
     - closed
   * - E5
     - The mark compares 12 ASID bits against 24 entries in one cycle, from
       the walker on the east side into the merge table, about 620 to
       700 ps against a budget of 913 ps.
     - low
     - None in the patch. Registering the compare per entry would cost 24
       flops.
     - routed timing of the ECO database
     - closed. In run signoff_198d61a the worst mark path, into
       ``entry_stale``, has +74.6 ps of setup slack at SS after repair
       (``make eco1-report``), and the block +14.8 ps.
   * - E6
     - The tag read data gains a second load, the sweep's compare, while
       section 3.3 said it meets only the hit compare.
     - low
     - Section 3.3 names the compare.
     - routed timing of the ECO database
     - closed. In run signoff_198d61a the worst path through the tag read
       data, the hit compare into ``result_pointer``, has +294.6 ps at SS
       against +298.0 ps on the 1.0.1 database, and the sweep's compare into
       ``port_tag_enable`` +83.8 ps (``make eco1-report``).
   * - E7
     - The hold of a queued flush did not say which request starts it, the
       FLUSH register was typed W1S while it carries data, and software of
       1.0 that wrote bit 1 gets a smaller flush in 1.1.
     - low
     - Section 2.8 names the request, FLUSH is typed WO, and
       doc/interface.rst gives the compatibility note.
     - reading
     - closed
   * - E8
     - No walk starts for 768 cycles of a by-ASID sweep, against 256 for a
       full one, and in-order release keeps hits of other ASIDs behind a
       miss (a hit accepted at cycle 900 released at 1589).
     - low
     - None. The sweep reads before it writes because the tag macros are
       single-port, and the length is stated in section 2.8.
     - reading
     - accepted
   * - E9
     - Section 10.2 said that the RTL patch follows the model's rules, which
       it did not until E1 was fixed.
     - low
     - The section says which rule the first patch broke.
     - reading
     - closed

4 Release 1.2 Review
====================

The plan of the 900 MHz grade (specification, section 12) was reviewed
twice against the requirements. The first pass, over the plan and its
limits, found G1 to G5, and the plan and limits were fixed before any work.
The second pass was made by a reviewer who had no part in the plan and was
given only the requirements, the specification with section 12 and the
plan. It recomputed the budgets from the kit's Liberty files and the 1.0.1
sign-off report and found H1 to H8. It ran no flow and no timer, so its
figure for H1 is an extrapolation from the TT and FF slacks of 1.0.1.
Row G6 was found by the grade's sign-off (run signoff_c934640).

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 16 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - G1
     - The grade took its sources from the folder that ``make eco1-sources``
       empties, which five 1.1 targets run first, so a 1.1 target beside the
       grade deletes its inputs, and a grade patch there would change 1.1's
       synthesis and database.
     - high
     - The grade has its own source folder (``build/g900/src``), which no
       1.1 target writes.
     - ``make signoff`` from a clean checkout with all three levels, and the
       1.0.1 and 1.1 database hashes
     - closed. Run signoff_cb599b8 built all three levels in one clone
       from an empty build folder, and ``make rebuild-check`` found the
       DEF, both netlists, the SPEF and the GDS of 1.0.1 and 1.1 with the
       contents of run signoff_198d61a (the SPEF's date, the GDS dates and
       the build folder in the synthesized netlists' source attributes
       aside), and the final .odb files with the same bytes. In run
       signoff_c934640's build the .odb files had differed after global
       routing, with the same guides and DEF, and a third run of that stage
       from the same ``4_cts.odb`` wrote a third database file (101,290,677
       bytes, against 101,290,685 and 101,290,669), so the check holds
       contents and counts the .odb files apart.
   * - G2
     - The macro power figures were those of 850 MHz, so the macros would
       draw 32.0 mW in the analysis against 33.9 mW at 900 MHz.
     - medium
     - The locked figures are 2.65 mW and 3.18 mW (section 12.7).
     - IR drop of pwb900 at sign-off, and the drop table of the integration
       notes
     - closed. IR drop of pwb900 1.24% on VDD and 1.38% on VSS
       at the 900 MHz macro figures (run signoff_fa94d60), and the drop table of
       doc/integration.rst, section 13.3.
   * - G3
     - A second placement in CI would run past 20 minutes on 15 cores.
     - medium
     - CI runs lock, design, synthesis and the early sign-off of the
       synthesized netlist for the grade, and the grade is placed in ``make
       signoff``.
     - CI time of the landing that adds the grade lane
     - closed. CI of the landing that added the grade lane (commit 894000f)
       passed in 1,243 s (20.7 min); a local run of ``.ci/run`` on a clean
       clone had passed all 11 steps in 30.5 min while three sign-off levels
       ran beside it (grade lane 5.4 min).
   * - G4
     - The worst paths end at clock-gate enables, and the tree clocks each
       gate about 55 ps before the launching flops (27 ps after CRPR), so
       ideal-clock timing at placement is about 27 ps optimistic there.
     - medium
     - The placement report clocks every clock gate 27 ps early (``make
       g900-timing``).
     - placed timing report of the grade with the gate-enable paths listed
     - closed. ``make g900-timing`` clocks the 68 clock gates 27 ps early
       at placement and lists the worst gate-enable paths
       (runs/g900_bbf4ba2.rst).
   * - G5
     - The SDCs of 1.0.1 and 1.1 bound crossings and reset inputs at
       1,176 ps against the locked 1.111 ns, and editing them would change
       the signed-off releases.
     - low
     - The grade has its own func and shift SDCs at 1,111 ps.
     - sdc check of pwb900, and the 1.0.1 and 1.1 SDCs unchanged
     - closed. The sdc check of pwb900 passes with the bound of 1.111 ns
       (run signoff_fa94d60), and ``constraints/pwb_func.sdc`` and
       ``pwb_shift.sdc`` are unchanged.
   * - H1
     - ``release_ready`` into the park head register's clock gates was the
       worst path of 1.0.1 at TT (+191 ps), about 610 ps inside the block at
       SS by the kit's SS to TT ratio, against the 200 ps that section 12.3
       allowed, and it ends at a gate with no common clock path to credit.
     - high
     - Section 12.3 budgets the wide fan-out inputs as gate-enable paths
       (about 440 ps), and the placement report lists their worst paths.
     - placed and routed timing of the grade, ``func.ports`` of ``make
       g900-timing``
     - closed at placement. ``release_ready`` into the park head gates
       had +85.7 ps, ``intake_valid`` +179.3 ps and ``l2_req_ready``
       +136.2 ps with the gates clocked 27 ps early (runs/g900_bbf4ba2.rst).
   * - H2
     - The plan named the victim choice into an entry's gate as the worst
       path of 1.0.1, while sign-off gives A's own-hit stall into A's clock
       gate (+16.1 ps), with ``walk_req_vpn`` also near failing.
     - medium
     - Section 12.2 names the path and its fan-out.
     - placed timing report of the grade
     - closed
   * - H3
     - Gate-enable paths were budgeted with a flop's 33 ps of setup, while
       the tree's gates need 45 to 77 ps, so such a stage has 822 ps, not
       893 ps.
     - medium
     - Section 12.2 gives the gate-enable column.
     - placed and routed timing of the grade
     - closed
   * - H4
     - 1.0.1 holds 12,112 repair buffers. As SLVT, with the tree, they would
       take the share to 15.3%, above the flow's limit of 14%, and the
       fallback did not bound it.
     - medium
     - No SLVT buffer or inverter from global routing on (section 12.4), and
       the share is read after each repairing step.
     - ``make g900-slvt`` and the SLVT check of sign-off
     - closed. The share was 0.0% after placement's resizing, 1.7% after
       global routing and 1.7% on the routed netlist (run signoff_fa94d60).
   * - H5
     - The SLVT flop figures of section 12.2 (81 ps and 31 ps) were not the
       kit's (76 ps and 28 ps).
     - low
     - The column is corrected (916 ps).
     - reading of the kit's SEQ Liberty files
     - closed
   * - H6
     - Leakage was put at about 2 mW, below the 2.46 mW that 1.0.1 measured
       with 1.4% SLVT.
     - low
     - Section 12.7 starts from 21.6 mW dynamic and 2.46 mW of leakage.
     - power check of pwb900 with the SLVT leakage
     - closed. The power check gives 2.60 mW of leakage, of which the
       SLVT cells' is 0.48 mW (run signoff_fa94d60).
   * - H7
     - A top grid sized for the 1.0.1 drop and given the 1.2 block drops
       about 2.58%, over 2.5%.
     - medium
     - The slot's share is that of the grade with the larger drop (section
       12.7).
     - IR drop of both grades at sign-off and the integration notes' table
     - closed in the integration notes, section 13.3, which give the slot's
       share from the larger drop.
   * - H8
     - Sign-off checks that the bench ran clk at the signed-off period, and
       the plan did not say how the locked bench runs at 1.111 ns.
     - medium
     - None in the bench: it reads ``+period_ns``, which sign-off adds from
       ``design_pwb900.json`` (section 12.9).
     - bench and power checks of pwb900
     - closed. The bench and gate-level runs of pwb900 ran clk at
       1.111 ns. The one run of the 1.1 bench that could not aim at that
       period is G6.
   * - G6
     - Run test=flush of the 1.1 bench at 1.111 ns reported "merged in 0 of
       10 steps, so the steps missed the start" (run signoff_c934640). The
       sweep of the request at the start of a queued flush takes its first
       L2 delay as 113 clk cycles, while the request's FLUSH write lands 46
       apb_clk cycles into the step, so the sweep crosses the start only
       near 1.176 ns. At 1.111 ns the start moved by 22 clk cycles, and
       bench, gate-level runs, coverage and mutants of pwb900 failed on that
       run alone.
     - high
     - ``eco/g900/bench.patch`` derives the first delay from the run's clk
       period and the 10 ns apb_clk period, as 460 ns over the period less
       278 cycles, which keeps 113 at 1.176 ns. Steps, checks and the rest
       of the bench are those of 1.1.
     - ``make g900-bench-periods`` at 1.0, 1.111, 1.176 and 1.25 ns, with a
       self-test that fails the 1.1 bench at 1.111 ns, and the bench of
       pwb900
     - closed. Each of the four periods gave "C flushed in 5 of 10 steps"
       with one request and 5 of 5 with the queue full
       (runs/bench_g900_periods.rst), and ``make g900-bench`` passed every
       run, with coverage 99.6% of lines and 98.7% of branches and
       mutants 30 of 30 and 20 of 20. Run signoff_cb599b8 passed bench,
       gate-level runs, coverage and mutants of pwb900 with the same
       figures.

5 Release 1.3 Review
====================

The plan of the compact derivative (specification, section 13) and its
limits were reviewed once, against the requirements and the released
design, for faults against the budgets. The plan and the limits were fixed
for each of the findings D1 to D4 before any layout of the derivative. The
review found the die ceiling, the macro rows at the new core height, the
clock tree budget and the limits sound. It put one ``make signoff`` of four
levels at 5 h 40 min to 6 h 30 min if the derivative's chain waited for the
first judges, and section 13.7 runs it beside them.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 16 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - D1
     - The plan kept every target of the specification, among them the
       starting utilization of 47%, which no outline inside the ceiling can
       hold. The 1.1 netlist and its macros take 16,018 µm², and the
       largest 1.5:1 core in a die of 28,418 µm² is 26,923 µm², so the
       floorplan is 59.5% full, and a floorplan check at 47% ± 1 would fail
       on every landing.
     - high
     - The derivative alone starts at 59.5% (section 13.2), and its
       floorplan check holds that figure (``make compact-floorplan-check``,
       ``--utilization 59.5``). ``pwb``, ``pwb_eco1`` and ``pwb900`` keep
       47%.
     - floorplan check of pwb_compact at 59.5% in CI, and the checks of the
       other three levels unchanged at 47%
     - closed. The derivative's check passed at 59.61% on its floorplan,
       placement and routed database (run compact_84cc4ca), and CI runs it
       on the floorplan database (``make compact-floorplan-check-unplaced``)
       beside the layout lane's check of 1.0.1 at 47.02%.
   * - D2
     - The block took the whole static drop of 2.5%, which it shares with
       the top's grid above its M9 pins. The released slot uses 1.38% and
       leaves the top 1.12%. At 80% of the area the block's drop rises by
       about a quarter, to about 1.6% on VSS, and the top's grid over the
       smaller slot rises by as much, so the two together can pass 2.5%
       while the block passes its own limit.
     - medium
     - The block's share is locked at 1.38% per rail, the grid is
       strengthened where the drop map shows the need, for example with M8
       and M9 straps every 5.40 µm (section 13.6), and the integration
       notes give the split with the top.
     - IR check of pwb_compact at 1.38%, and the drop table of the
       integration notes
     - closed. On the 1.0.1 grid, sign-off of pwb_compact measured 1.15%
       on VDD and 1.28% on VSS against 1.38% (run compact_84cc4ca), so no
       strap was added (the planned M8 and M9 set was dropped by the grid
       generator, section 13.6). The integration notes (section 14.4) give
       the split with the top.
   * - D3
     - The 1.0.1 stage budget gave a path into a clock-gate enable 955 ps.
       The larger gates need about 77 ps of enable setup, and the tree
       clocks the gate about 27 ps before the launching flops after CRPR,
       which leaves about 884 ps. The worst path of 1.1 ends at such an
       enable with +14.8 ps, so a placement that reads +10 ps there with
       ideal clocks ends near -17 ps after the tree.
     - medium
     - Section 13.5 gives the gate-enable column and port rows at
       1,176 ps. The placement is judged with every gate enable clocked
       27 ps early and the wide fan-out inputs listed (``make
       compact-timing``).
     - placed timing report of pwb_compact with the gates clocked early,
       then the setup slack at sign-off
     - closed. The placement read -36.1 ps with the gates clocked early and
       the three inputs at +96.4, +174.7 and +103.7 ps. Sign-off of the eco
       stage's database read -9.0 ps at an intake gate enable, as the
       finding foresaw, and the grade's second round of threshold-voltage
       swaps closed it at +20.2 ps (run compact_84cc4ca).
   * - D4
     - The plan gave each west pin 0.168 µm, 7 M4 tracks per layer, which
       is 5.25 M6 tracks. ``pins.tcl`` spreads the pins over the core
       height at 0.176 µm, 0.352 µm per layer, which falls evenly on
       neither grid.
     - low
     - Each pin snaps to the nearest free track of its own layer with the
       order kept (section 13.4), and the pin table of the integration
       notes is taken from the derivative's LEF.
     - floorplan check's pin-track and pin-order items, and the LEF check
       of the views
     - closed. The floorplan check's new pin-track item passed on all
       1,376 signal pins and its pin-order item on the west order (run
       compact_84cc4ca), and the LEF check of the derivative's views holds
       the pin sides, layers and order to the 1.0.1 database.
