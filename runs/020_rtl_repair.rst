020: RTL repair, every revision of both designs laid out and signed off again
==============================================================================

Two faults of the RTL were mended in one change (commit 9f03da6), and the base, the derivative and
their ECO revisions were built again from it and signed off at the same targets. The run also measures
the packer's loss at a random 42-bit mean, which the design does not meet.

Records lost at 252 bits a group
--------------------------------

A sync point cost up to 18 nibbles: its two pointer nibbles and a full record of 17 nibbles where the
group's first record would have coded to its code nibble alone. At 63 nibbles a group the 16 lines
between two sync lines had 16 spare nibbles, so the backlog grew by two nibbles every 16 lines until
whole groups were dropped. The sync interval is now 32 lines (``SYNC_LINES`` in ``tcu_pkg``): 32 spare
nibbles carry the 18 of the costliest sync point, at most 2.25 bits a line against 4. The packer, the
model and the capture runner take the interval, and *Rila-TCU interface*, Sync lines and Acceptance,
loss and flush, and the specification's line budget give the rule.

Whole-register writes
---------------------

A write to an arc made the group decided in the cycle of the write take its event term from the
written word and its comparator term from the held one, and then walk with the written next state and
actions. A write to a counter's ``CTR_CONTROL`` gave the decide stage the held comparator index while
the walk counted with the written enable and source. The decide stage now takes every field of the
arc that the bus writes from the written word, and the counter passes a written comparator index on at
once. The comparators, ``CONTROL`` and the counters' other registers are read by one stage each.

Tests
-----

Each test was run on the RTL before the mend (commit f2f1537) and after it, in the simulator on RTL.

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mend
     - After
   * - ``+test=sync_budget+armstop +seed=2``
     - ``LOST_RECORDS`` 18, ``STATUS.LOSS`` 1, 11,682 records and 3 overflow items decoded; BENCH FAIL
     - 0 lost, 11,700 records decoded, no overflow item; BENCH PASS
   * - ``+test=config+rewrite +seed=7``
     - 12 ``bp_req`` pulses in 24 writes of arc 0, ``COUNT`` of counter 2 at 72; BENCH FAIL
     - no pulse, ``COUNT`` 0; BENCH PASS
   * - ``make trigger-unit``, arc and counter rewrite cases
     - ``FAIL arc rewrite: 12 breakpoints``, ``FAIL counter rewrite: COUNT 72``
     - both PASS, ``1 passed, 0 failed``
   * - ``capture_tests.py short_first``
     - 72 records lost (the runner at 16 lines)
     - 36,000 stored, 0 lost

The sign-off command allows twelve bench runs, so the new tests are joined to existing runs with '+'
in one simulation, and ``sync_budget`` runs first, since a test that checks the trace from line 0 must
come before any other in a join. With a reset between joined tests (tried), a trace-checking test that
came second failed its check against the model; the joins therefore run without one. The ECO patches
were rebased onto the mend (their benches pass, and each still fails on the RTL before its change), and
``sustained_random`` stays a listed miss with 6 of 36,000 records lost.

Throughput at a random 42-bit mean
----------------------------------

The requirement asks for no loss while records average 42 bits. The design meets it only per group of
at most 252 bits. ``scripts/packer_loss`` drives the capture tests' cycle-level model of the packer with
one group of six records a cycle, each length drawn on its own, 1,000,000 groups a row, and tries the
design's interval and backlog and two deeper backlogs that the design does not have:

.. list-table::
   :header-rows: 1

   * - Lengths (nibbles, mean 10.5)
     - Sync interval
     - Backlog
     - Lost, seed 1
     - Lost, seed 5
   * - 9 9 9 10 13 13
     - 16 lines (before the mend)
     - 192 nibbles (the design)
     - 1,956 (0.033%)
     - 1,998 (0.033%)
   * - 9 9 9 10 13 13
     - 32 lines (the design)
     - 192 nibbles
     - 468 (0.0078%)
     - 444 (0.0074%)
   * - 9 9 9 10 13 13
     - 32 lines
     - 256 nibbles
     - 0
     - 6 (0.0001%)
   * - 9 9 9 10 13 13
     - 32 lines
     - 320 nibbles
     - 0
     - 0
   * - 1 10 14 17
     - 32 lines
     - 192 nibbles
     - 90,282 (1.5%)
     - 91,458 (1.5%)
   * - 1 10 14 17
     - 32 lines
     - 256 nibbles
     - 38,958 (0.65%)
     - 39,534 (0.66%)
   * - 1 10 14 17
     - 32 lines
     - 320 nibbles
     - 20,616 (0.34%)
     - 21,288 (0.35%)

Once the sync point is paid, a line leaves 0.73 nibble spare at this load, and the chance that a run of
groups above 252 bits overflows the backlog falls only exponentially with its depth, faster for a
narrow mix of lengths than for a wide one. The three tries (the 32-line interval, and backlogs of four
and five lines in the model) lower the loss but none removes it at every mix, so the miss stands in
``signoff/pending`` and the README's targets, and the interface states the per-group bound as what the
design meets. A deeper backlog was not built: each line is 256 flops and a wider merge, and it would
still lose at the wide mix.

Layouts
-------

The base and the derivative were built from a clean build folder. The base closed at once. The
derivative's first build missed the clock tree's targets of ``make CONFIG=wide check-targets``:
core_clk skew 51.0 ps at SS (limit 40) and its latest clock pins 40.0 ps after the mean (limit 30).
The late pins were the channel read registers, all behind one gate, ``u_read_gate``, whose branch ran
along the whole macro row (from the gate at x = 235 um to a buffer at 144 um and back to 208 um). The
tree builder had the branch within 14.2 ps of the rest, and OpenRCX read it 33 ps later. Each channel
now has a gate of its own (commit 7cacaef), and the derivative's skew is 31.3 ps at SS.

.. list-table:: The flow's final reports on OpenRCX parasitics (ps)
   :header-rows: 1

   * - Revision
     - Setup at SS
     - Hold at FF
     - ECO 1 endpoints at SS
     - core_clk skew at SS
   * - base
     - +12.1
     - +4.6
     - +145.7 (95 asked)
     - 33.3
   * - eco1
     - +11.8
     - +4.6
     - +21.0
     -
   * - eco2
     - +7.8
     - +4.6
     - +14.4
     -
   * - wide, first build
     - +19.6
     - +8.2
     - +188.9 (140 asked)
     - 51.0
   * - wide, a read gate a channel
     - +5.0
     - +8.3
     - +159.0 (140 asked)
     - 31.3
   * - wide_eco1
     - +5.0
     - +8.4
     - +19.7
     -
   * - wide_eco2
     - +5.0
     - +8.1
     - +19.7
     -

Sign-off
--------

Each revision's whole run of the sign-off command (``--record``, in the working tree, one run at a
time) ended in SIGNOFF PASS. ``scripts/results_table`` on the six reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - eco1
     - eco2
     - wide
     - wide_eco1
     - wide_eco2
   * - Sign-off verdict
     - PASS, 29 checks passed
     - PASS, 30 checks passed
     - PASS, 30 checks passed
     - PASS, 29 checks passed
     - PASS, 30 checks passed
     - PASS, 30 checks passed
   * - Setup at SS, func
     - +12.3 ps
     - +12.0 ps
     - +8.0 ps
     - +5.0 ps
     - +5.0 ps
     - +5.0 ps
   * - Setup at SS, shift
     - +324.2 ps
     - +324.2 ps
     - +322.3 ps
     - +199.5 ps
     - +198.6 ps
     - +197.9 ps
   * - Hold at FF, func
     - +4.5 ps
     - +4.6 ps
     - +4.6 ps
     - +8.8 ps
     - +8.8 ps
     - +8.3 ps
   * - Hold at FF, shift
     - +4.5 ps
     - +4.6 ps
     - +4.6 ps
     - +8.8 ps
     - +8.8 ps
     - +8.3 ps
   * - Static IR drop
     - 1.55%
     - 1.55%
     - 1.55%
     - 1.50%
     - 1.50%
     - 1.50%
   * - Power on the workload
     - 63.3 mW
     - 63.3 mW
     - 63.4 mW
     - 59.4 mW
     - 59.4 mW
     - 59.5 mW
   * - Equivalence, netlist to RTL
     - proved
     - proved
     - proved
     - proved
     - proved
     - proved
   * - Cells added
     - n/a
     - 105
     - 224
     - n/a
     - 105
     - 232
   * - Cells moved
     - n/a
     - 34
     - 1
     - n/a
     - 22
     - 0
   * - Added and moved (limit 300)
     - n/a
     - 139
     - 225
     - n/a
     - 127
     - 232
   * - Cells resized
     - n/a
     - 151
     - 43
     - n/a
     - 107
     - 9
   * - Cells removed
     - n/a
     - 0
     - 0
     - n/a
     - 0
     - 0

The first runs of eco1 and eco2 failed their ``rtl`` and ``mutants`` checks alone, because two makes had
rebuilt the revision's patched sources at the same time while the run read them (one copy of
``tcu_breakpoint_stop`` held the module twice). Their layouts did not change, and each ran whole again
on sources rebuilt by one make; those runs are the ones above. base, wide and wide_eco1 ran with the
bench of commit 9f03da6, and eco1, eco2 and wide_eco2 with that of commit 4bbe48b, which adds the
counters case below. Mutants and coverage on the derivative's draw: 28 of 30 mutants caught (93.3%), 19 of
20 in control logic, 100% of lines and 99.0% of branches covered. The survivor new to this draw, mutant
1 (bit 5 of one arc's count set stuck at 1, ``rtl/tcu_sequencer.sv`` line 300), got a case in the
counters run (commits 8953e0c and 4bbe48b), seen to fail on copies of the RTL with the bit stuck in arcs
0, 13 and 30. ``signoff run signoff/tcu_wide.toml --only lock,design,bench,mutants`` with it caught 29 of
30 (mutant 1 by ``test=counters``); the base's function checks with it pass too. The other survivors, 15
and 103, are those of earlier runs (``make survivor-checks``).

The project's own checks passed on each revision: targets (SLVT 13.8%, 14.0% and 14.2% in base, eco1 and
eco2, 18.5%, 18.6% and 18.8% in the derivative's; every clock-tree target met), floorplan, scan
(24 chains each flushed: 559 to 586 flops, 559 to 588 in eco2, 567 to 647 in the derivative and 567 to
648 in wide_eco2) and equivalence of each routed netlist to its RTL. ECO 1's endpoints on sign-off's
parasitics (``make eco1-endpoints``, ``make wide_eco1-endpoints``): setup at SS from +146.0 to +21.0 ps on
the base and from +163.1 to +19.9 ps on the derivative; hold at FF +37.8 and +22.7 ps, unchanged.

``runs/020_design_table.rst`` sets the base against the derivative (``make design-table`` on the runs of
base and wide).

CI (``.ci/run`` on a clean clone of commit dd07a59, empty HOME, fresh build folder, beside the sign-off
runs): 4 of 4 steps passed in 48 minutes, unit 59 s, function 574 s, ECO benches 135 s, flows 2,124 s;
the ECO 1 reserve came out at +146.0 ps (base) and +163.1 ps (wide), as in the layouts signed off. The
later commits change the bench's counters case, the ECO patches' line offsets, records and documents.

What was not run
----------------

``make signoff`` was not run on these revisions, so no release was made from them, and no run used the
release bars. The metal-only revision eco1_metal is no longer built (see *Implementation flow*).
