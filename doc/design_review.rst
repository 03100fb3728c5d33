Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through
it by hand. The timing and routing figures in the cases are estimates from the kit's tables. Each row
gives the failing case, its severity, the change to the plan or the reason for none, and the test or run
that covers it. Bench runs are named by their ``+test`` argument (see *Verification*). A second reading of
the plan added rows 13 to 15. Rows 23 to 25 are the mutants of the sign-off command's draw that the bench of
release 1.1 let through (run 013). Rows 26 to 33 come from a reading of the plan for release 1.2 (spare
cells and ECO 1 in metal alone) against the records of release 1.1. Rows 34 to 36 come from a reading of
the plan for the derivative ``wide`` against the records of release 1.2, and rows 37 to 39 from the
review of release 1.2 itself. Rows 40 and 41 are two faults of the RTL and their mends.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Counter events could not feed a decision made a cycle ahead. With decide for group g+1 in the cycle of
       g's walk, an event caused by g first acted on g+2: counter 0 one below its threshold, comparator 3
       matching in g and an arc "counter 0 event, breakpoint" gave ``bp_req`` for g+2.
     - serious
     - Decide registers only the comparator terms. The walk resolves the event terms from the event
       register, so the walk cycle is a loop through the counters, budgeted and given SLVT first.
     - ``+test=counters`` (match-sourced and action-sourced counter); the walk loop's placed slack, +72.7 ps
       at its worst (run 003, *Rila-TCU design specification*, Timing budget of the walk loop)
   * - 2
     - A loss just before a stop was never marked. The overflow packet waited for the next accepted group, so
       a dropped group followed by a stop ended the trace without a loss mark, and the stale count landed in
       the next capture.
     - serious
     - The overflow item is an item of its own, written in the first cycle with room, before any later
       group's items.
     - ``+test=overload`` (burst then stop; a drop followed by six records)
   * - 3
     - The trace could not be decoded after a wrap or a drop. The oldest surviving line started mid-record,
       and a group after a drop was coded against a record that was never stored.
     - serious
     - The first record after a drop is stored full. Every 32nd line carries a pointer to its first item,
       and the first group after it starts with a full record. The overhead is at most 2.25 bits a line,
       within the 4 spare bits of a line at 252 bits a group.
     - ``+test=workload`` (decode from the oldest sync line after the wrap), ``+test=overload`` (decode
       across every overflow item)
   * - 4
     - A counter event was lost behind an empty group when it was a one-group pulse.
     - serious
     - The event is the level "count at or above threshold" after each update.
     - ``+test=counters`` (empty group after the threshold)
   * - 5
     - A debug reset alone left the core side mid-packet, so the host's next word was taken as data of a
       cut WRITE, and a cut trace read pushed stale words after the reset.
     - serious
     - A debug reset also clears the core side's decoder, pending reads and queued responses. A WRITE runs
       only when whole. Configuration is kept.
     - ``+test=debug_reset`` (at every word of a write and of a read response, access right after release)
   * - 6
     - The link accepted words while the core side was in reset, because the debug side learned of the reset
       about 6 ns after the core side had entered it.
     - serious
     - The link is closed and acknowledged before the logic behind it resets, and released in the reverse
       order. The minimum core reset length covers the round trip.
     - ``+test=core_reset`` (at every debug clock phase of a streaming write)
   * - 7
     - The ECO 1 reserve was kept on the walk only, while ECO 1 also lengthens the counter loop, which had less
       slack.
     - serious
     - The walk exposes its intermediate states and per-slot breakpoint flags, and every endpoint that ECO 1
       touches keeps 95 ps of setup slack.
     - Run 007: the 794 registers that ECO 1 changes keep +111.8 ps after routing at SS, none under 95 ps
       (``make eco1-reserve`` on sign-off's parasitics); the trial build of that run synthesized, placed and routed
       ``eco/eco1_trial.patch`` (run 007). Run 005 was the first, failed, attempt. Run 008 made ECO 1 as a
       script on the routed base (117 cells added and moved) and signed the revision off at +22.8 ps
   * - 8
     - A read mux in the central gap drew 2,048 read wires across the macro rows, where M6 is the only
       horizontal signal layer.
     - serious
     - Each slice selects its bank inside its own group, so only 256 read wires reach the centre.
     - Global route: no overflow over the macro rows or anywhere in runs 003 and 004
   * - 9
     - ``bp_req`` at 475 ps output delay did not seem to fit the latency of a trunk from the west edge.
     - rejected
     - Port budgets count from the mean clock arrival, so the trunk's latency cancels. Port registers stay
       near the mean.
     - Sign-off slack of ``bp_*`` after the tree, with port registers within 16 ps of the mean (run 004);
       ``+test=sequencer`` checks the breakpoint latency
   * - 10
     - SRAM clocks hung on after the tree arrive late at FF, so write data and address miss the macro's hold.
     - minor
     - The SRAM clock pins are balanced with the registers that launch their inputs.
     - FF hold at the SRAM pins: worst +10.3 ps over 2,368 checks (run 003)
   * - 11
     - With match and decide in one cycle, paths from the far quadrants to the sequencer missed by up to
       115 ps.
     - minor
     - Match is registered in each comparator's column, and decide is a cycle of its own.
     - Placed WNS +65.4 ps over every endpoint, match and decide registers included (run 003)
   * - 12
     - The IR bound puts 1.5 mW on every macro, more than the stated case of one written bank.
     - kept
     - The bound is no easier than the stated case for any bank position, and the extra current rides the
       M8 and M9 mesh, which carries no signals.
     - Static IR drop at sign-off: 1.71% (run 004)
   * - 13
     - Flushing the partial line at every stop needs up to three lines a cycle when every group arms and
       stops, so 42-bit records are lost.
     - serious
     - A stop never pads at once. The partial line is written only in a cycle in which the group reaching
       the packer captured nothing and left capture off, so re-armed records continue the same line.
     - ``+test=armstop``
   * - 14
     - A core reset in mid-packet either withdraws ``link_out_valid`` or waits on the host without bound, and a
       decoder reset between a header and its data takes the data word for a header.
     - serious
     - The debug side keeps the offered word and both packet positions through the reset and acknowledges at
       once. Afterwards it completes a cut response with filler, discards the rest of a cut request and sends
       a reset notice with the lost count.
     - ``+test=core_reset`` (host holding ``link_out_ready`` low)
   * - 15
     - A counter that passes its threshold and wraps in the same group raised no event under the level rule.
     - serious
     - An update that wraps also raises the event, which holds until a group with a valid slot has been
       walked with it. Model and RTL follow the same rule.
     - ``+test=counters`` (count 0xFFFFFFFE, threshold 0xFFFFFFFF, six matches)
   * - 16
     - The base with the ECO 1 taps fails the whole-top lint: the late part's count field is no longer read,
       and the taps that only ECO 1 reads are unused in the base.
     - serious
     - The parts keep no count at all, and the read-only taps (``state_after``, ``capture_after``,
       ``slot_open``) have lint waivers whose reason is that only ECO 1 reads them.
     - ``make top-lint``
   * - 17
     - Working out the counted slots after the last selection costs the walk loop a gate and its taps, which
       synthesis estimates at 37 ps below the 95 ps reserve at the ECO 1 registers.
     - serious
     - The layout aims at 125 ps at those registers, and each part's counted slots are a one-level shift of
       its first slot's count flag. The reserve is measured on the routed base, not on synthesis's estimate.
     - ``make eco1-reserve`` on sign-off's parasitics (run 008)
   * - 18
     - The floorplan marks every tap dont-touch, among them the states after slots 0 and 2 that select the
       later slots, so layout cannot buffer them.
     - kept
     - The ECO script must find every tap by name in the routed database. The routed base meets setup with
       them held (+44.6 ps at SS in the flow's report, run 008).
     - ``flow-check``; run 008
   * - 19
     - The 720 ps bound on the taps that the base does not read leaves the stop logic less time than its
       comment claims, and an unloaded tap gets the smallest driver.
     - serious
     - The bound's derivation counts the stop logic and the reset gate (110 ps) against the 900 ps that the
       registers allow, and each such tap, and each open flag, is built for the load that ECO 1 adds. On
       the clock-gated base of release 1.1 the bound is 620 ps, at which ECO 1 closes again.
     - Run 008 (ECO 1 closes on the routed base)
   * - 20
     - The flag margin at ``bp_req`` and ``bp_slot`` and the taps' bound are not measured on sign-off's
       terms, and the reports that take the reserve off keep the bound, which ends every path through a tap.
     - minor
     - The placed and final reports take the bound off as well. The flag margin and the taps' arrival are
       left unmeasured by any own check, since ECO 1's own sign-off times the paths through them.
     - ECO 1 sign-off (run 008)
   * - 21
     - ``update_wrap`` drives nothing in the base, so ECO 2 would read a tap that layout builds at the
       smallest size.
     - minor
     - ``wrap_pending`` now takes the wrap from ``update_wrap``, which is the same function, so the tap is
       read in the base and built for the reserve.
     - ``+test=counters``; run 008
   * - 22
     - The walk budget, Late changes and the flow's description still told of the ECO 1 trial patch and 794
       reserve registers.
     - minor
     - The three passages follow the RTL: the parts' shift in the budget, the masks of ECO 1, and 791
       registers.
     - none, documents only
   * - 23
     - Survivor 15 of the sign-off command's mutant draw, counter 6's ``bus_hit`` reset to 1, passed every
       bench run.
     - minor
     - No port can show it. The decoder takes the counters' answer only with its own return-valid flag,
       which the same reset clears, and no access reaches the bus in the cycle after a reset. Proved, and
       kept as an equivalent mutant.
     - ``make counter-hit-proof`` (run 014)
   * - 24
     - Survivor 102, the debug side leaving ``LINK_CLEAR`` without waiting for ``close_request``, passed
       every bench run, since a debug reset of the minimum length always outlasts the round trip.
     - minor
     - A debug reset shorter than the minimum is specified to act as a whole one (*Rila-TCU interface*,
       Debug reset alone), and both benches of the link now apply such resets.
     - ``+test=debug_reset`` (13 short pulses), ``tb_link`` (28 short pulses); ``make
       link-survivor-selftest`` (run 014)
   * - 25
     - Survivor 103, ``LOST_RECORDS`` wrapping past its top instead of holding, passed every bench run,
       since none loses 2\ :sup:`32` records.
     - minor
     - ``LOST_RECORDS`` at its top is specified (*Rila-TCU interface*, Acceptance, loss and flush), and two
       tests preload the count near its top by a deposit of the simulator.
     - Capture test ``lost_saturation``, ``+test=lost_saturation`` under ``tb_lost_preload``; ``make
       capture-survivor-selftest``, ``make lost-preload-selftest`` (run 014)
   * - 26
     - ECO 1 in metal alone misses setup at its endpoints. The all-layer eco1 reached +22.4 ps only by
       resizing 778 cells with its new cells in SLVT, a metal-only change may add, move or resize nothing,
       spares sit away from the taps, and the leakage stage would take every spare to RVT.
     - serious
     - A trial on the placed base with spares maps ECO 1 onto the spare kinds, assigns and routes it
       globally and times it with no resizing. SLVT clusters sized from that mapping stand at the walk's
       taps and at each counter's flag join, dont-touch, so the leakage stage passes them over. The taps'
       loads were set to what the first metal-only run measured, and the base then missed setup, so they
       stay as in release 1.1. The revision still misses setup, and stays open (run 016).
     - Trial and three attempts in run 016; eco1_metal's whole run, listed in ``signoff/pending``
   * - 27
     - Incremental routing on a routed database moves neighbouring wires and clock trunks whatever their
       wire type, so the frozen check fails on layers meant to be kept.
     - serious
     - The changed nets are routed in a session of their own from the DEF, with every other net made
       special, and their wiring is spliced back into the patched DEF (``flow/metal_route.tcl``,
       ``scripts/splice_def``). The layers that the change may touch are chosen from the nets that it
       reroutes.
     - ``signoff run --only frozen`` on eco1_metal (run 016)
   * - 28
     - Spare flops on the nearest leaf can land under a comparator's or a bank's gate, or on a leaf that
       feeds only gates, which no chain passes.
     - serious
     - Spare flops hang only on the counters' gated clocks and on ``core_clk`` before the tree, never as
       dont-touch, and join the chain of their leaf. Whether ECO 2 would fit is judged by kind and leaf.
     - The ECO 2 fit table of run 016; ``make check-targets`` on the base with spares, in the CI run of
       the last commit
   * - 29
     - A pending row cannot stand beside the release bars, so one open item on the base or on eco1_metal
       fails the whole release.
     - serious
     - The base takes no pending row for its spares, and eco1_metal's steps come last in ``make signoff``,
       so a miss there leaves base, eco1 and eco2 judged.
     - ``make signoff`` on commit af49a43 (run 017): base, eco1 and eco2 in SIGNOFF PASS with their own
       checks; eco1_metal's sign-off, last, the one failed step of 25
   * - 30
     - Dense fixed clusters where the late changes land crowd the region that overflowed before and take
       the sites that the all-layer ECOs need.
     - serious
     - General spares go to bins by their free area, and inside the sequencer and counter region a bin
       gives half its share to the nearest bin outside the region's edge. Only the ECO 1 clusters stand at
       the taps.
     - Congestion by region and the all-layer eco1 and eco2 grafted on the placed base (run 016); the
       all-layer eco1 and eco2 on the routed base, each in SIGNOFF PASS with 96 and 242 cells added and
       moved (run 017)
   * - 31
     - The routed repair padded many ``ret_*`` input paths that the final report times at +30 ps or more,
       755 of release 1.1's 2,123 hold buffers.
     - serious
     - The repair kept up to 20 ps more in hand where launch and capture clocks part early, which every
       ``ret_*`` budget does. It now pads to its margin alone.
     - Run 015
   * - 32
     - The spares could deepen the clock tree of release 1.1 (15 levels on ``core_clk``, 12 on ``dbg_clk``).
     - minor
     - Spare flops join leaves that exist already, and the clock report gives each tree's depth.
     - Clock reports of run 016
   * - 33
     - The README named a local tag for release 1.0 that the repository does not hold.
     - minor
     - Releases are named by their commits.
     - none, documents only
   * - 34
     - A write stage per pair with no stage on the read request puts a read and a write on one macro in
       the same cycle: line L to bank 3 at cycle t with a read of bank 3 refused, then line L+1 to bank 4
       at t+1 with the read of bank 3 taken, both reach bank 3 at edge t+3.
     - serious
     - The derivative has no write stage: every access reaches its macro at the edge after the access
       registers, as in the base, so the accept rule stands unchanged.
     - The trace buffer bench's ``rotation`` test on both designs (a read of every bank at every phase of
       the rotation during full-rate writes, the refused read taken a cycle later), and its self-test, which
       fails on a write stage without a read stage (``make trace-buffer-selftest``); the top-level bench
       on the derivative's RTL
   * - 35
     - A read-merge stage after some channels alone gives banks different latencies, and a bank's read
       data is lost when the next line is written to it one edge after its read.
     - serious
     - Each channel registers its word beside its macros in the cycle after the macro read, and the four
       are merged one stage later for every bank, with ``read_valid`` delayed to match (latency 4). No
       multicycle path is set on ``rd_out``.
     - The ``rotation`` test at the derivative's latency, and its self-test with a merge stage after
       channels 0 and 1 alone; the top-level bench and gate-level runs of the derivative
   * - 36
     - The 95 ps ECO 1 reserve does not cover ECO 1's cost: on the base ECO 1 took 111 ps of its
       endpoints' slack after its own repair, so a derivative that kept 95 ps would end wide_eco1 near
       -16 ps.
     - serious
     - The derivative keeps 140 ps (``TCU_ECO1_RESERVE_PS``), and ECO 1 was grafted on its placement
       before the floorplan was fixed.
     - ECO 1 on the placed derivative, +23.4 ps after repair (run 018); ``make eco1-reserve CONFIG=wide``
       on the derivative's sign-off parasitics; wide_eco1 to GDS and its sign-off run (run 019)
   * - 37
     - Sign-off hold at FF is +3.8 ps at an SRAM's write data where the flow's report gives +8.5 ps, so the
       flow's hold repair works on other parasitics than sign-off's.
     - serious
     - The cause is the extraction: OpenRCX with the platform's via resistances reads the SRAM's clock
       branch 1.1 fF heavier. The final report reads OpenRCX parasitics in both designs, and the derivative
       repairs hold on them after the routed repair; the base does not.
     - The base's final report, +3.8 ps as sign-off (run 019); the derivative's hold repair on OpenRCX,
       5.9 to 8.1 ps, and its sign-off run
   * - 38
     - The SRAM clock pins' balance against their launching registers was not measured for release 1.2.
     - minor
     - Measured for both designs from the final clock reports.
     - Run 019
   * - 39
     - ``flow/metal_route.tcl`` walked wire shapes in two similar loops, and the spare-cell synthesis script
       repeated the other's library reading.
     - minor
     - Folded into one procedure and one shared file.
     - eco1_metal rebuilt to the same DEF and spare netlist (run 019)
   * - 40
     - Records were lost at 252 bits a group when a group's first record was short. A sync point costs up
       to 18 nibbles (two pointer nibbles and a full record of 17 nibbles in place of a one-nibble record),
       more than the 16 spare nibbles of the 16 lines between sync lines at 63 nibbles a group.
     - serious
     - Line L is a sync line when L mod 32 is 0. The 32 spare nibbles between two sync lines at the
       loss-free bound carry a sync point of 18 nibbles.
     - ``+test=sync_budget+armstop`` (252 bits a group, each led by a one-nibble record, no loss allowed)
       and the capture test ``short_first``. Both were seen to fail on the RTL before the mend, with 18 and
       72 records lost (the capture test with the runner's ``SYNC`` at 16)
   * - 41
     - One write to an arc or to a counter's ``CTR_CONTROL`` made the group in the sequencer's decide stage
       in the write cycle act on a mixture of the old and the new word. Two arc words of which neither can
       fire gave breakpoints, and two counter words of which neither counts gave a count.
     - serious
     - In the decide stage of the write cycle every field of the written arc, and the counter's new
       comparator index, are taken from the written word. Each group acts on the whole of a register as
       written before it or after it.
     - ``+test=config+rewrite`` and the arc and counter rewrite cases of ``tb_trigger``. All three were
       seen to fail on the RTL before the mend, with 12 breakpoints in 24 arc writes and a count of 72 in
       24 ``CTR_CONTROL`` writes
