011: ECO scan links on their leaves, repair on the ECO's paths, hold margin
============================================================================

Run 008 left three weak points in the ECO scripts (*What failed or was not checked* there). ECO 2
joined 31 of its 32 flops to chain 1, which then held 600 flops against 566 to 574 in the others. Its
threshold swaps took every path under 20 ps at SS, so that ECO 2 also sped up eco1's worst path, and
its hold repair worked to no margin, which left eco2 at +1.5 ps of hold at FF. All three are fixed in
``flow/eco_graft.tcl`` and ``eco/eco.mk`` so that they hold on any base, not only on this one.

Scan links
----------

``eco_stitch`` took the nearest scan flop of any chain of the flop's clock. It now looks only at the
scan flops on the new flop's own clock leaf, the net on its CLK pin, takes the nearest of them in a
chain with room for it (800 flops at most), and puts the new flop before or after that flop. It takes
the side where the other neighbour is on the same leaf too, else the side where the chain's wire
grows least, and never goes behind a synchronizer's first stage. A link from a new flop therefore stays
on its leaf or replaces a link that already crossed leaves.

The ``hold``, ``read_hold`` and ``read_held_count`` flops of each counter sit on the counter's gated
clock leaf, and the flops of those eight leaves lie in chain 2 but for two of counter 4's, which are in
chain 3 and farther away. So these 24 flops join chain 2. The eight ``held`` flops sit on two leaves
of the ungated tree, which pass chains 0, 1 and 2, and seven of them join chain 1 and one chain 2. The
longest chain holds 594 flops instead of 600. Of the 64 links beside new flops, 59 join two flops of
one leaf and 5 cross leaves where the link they replaced did. A more even spread would need leaves
that span several chains, which the base's stitch decides (``flow/scan_stitch.tcl`` cuts the flops
into stripes by x).

Repair on the ECO's paths
-------------------------

For each endpoint the script now takes the worst paths that pass through a cell that the ECO added or
moved, start at one of its new flops or end at one (``eco_own_paths``), with up to 100 paths an
endpoint for the sizing round. ``repair_timing`` runs with dont-touch on every cell and net off those
paths, the other loads of their nets aside, and the threshold swaps, the hold round and the test that
starts a setup round look at those paths alone. The last swap on the final report's parasitics reads
the ECO's cells from ``eco_own_cells.txt``.

A first form kept only the cells and nets on the paths. In a trial graft of ECO 1 it left setup at
-52 ps after the first sizing round, where the script before this change reached -0.1 ps, since most of
what the repair had done was to shrink the other loads of the critical nets. Those loads are now in
reach as well. With them the rounds of eco1 went from -104.0 ps to -2.9 ps, and the second round
and the threshold swaps met setup, as before.

Hold margin
-----------

Hold is repaired to 5 ps beyond the 10 ps uncertainty of the constraints (``ECO_HOLD_MARGIN``, before
-0.1 ps). The last threshold swap comes after the hold round, and a swap to SLVT takes 2 to 5 ps from
a common gate at FF (INVx1 8.8 to 6.5 ps, AND2x2 18.2 to 12.8 ps rising, by the kit's FF tables at the
second slew and load), so a short path through one swapped cell still meets hold. The rest covers the
difference between the flow's extraction and sign-off's, 0.1 to 0.7 ps at the worst hold ends of
eco1 and eco2 here (eco1's worst at 8.1 ps in the flow's final report and 8.0 ps at sign-off). A wider
margin would spend more of the 300 cells on delay cells. In this run no path of ECO 2 came under
5 ps, so eco2 got no delay cells (run 008: 22). A trial graft with 15 ps added 8 delay cells for the
8 endpoints of ECO 2 under that margin and none for the 61 others under 15 ps, which lie off its
paths.

Results
-------

Base built by ``make final`` from this tree, its parasitics by ``signoff run signoff/tcu.toml --only
parasitics``; eco1 and eco2 by ``make eco1`` and ``make eco2``; eco1's figures by ``signoff run
signoff/tcu_eco1.toml --only parasitics,slack,electrical,frozen`` and eco2's by ``signoff run
signoff/tcu_eco2.toml --only slack,electrical,frozen``; chains by ``make eco1-checks`` and ``make
eco2-checks``. The figures before are those of run 008.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1 before
     - eco1 after
     - eco2 before
     - eco2 after
   * - Cells added
     - 87
     - 87
     - 246
     - 224
   * - Cells moved
     - 30
     - 36
     - 46
     - 6
   * - Added and moved (at most 300)
     - 117
     - 123
     - 292
     - 230
   * - Cells resized
     - 359
     - 383
     - 320
     - 39
   * - Delay cells added (HB1)
     - 0
     - 0
     - 22
     - 0
   * - Setup at SS, func
     - +22.8 ps
     - +29.8 ps
     - +33.3 ps
     - +26.9 ps
   * - Hold at FF, func
     - +8.4 ps
     - +8.0 ps
     - +1.5 ps
     - +6.5 ps
   * - Scan chains
     - 566 to 574
     - 566 to 574
     - 566 to 600
     - 566 to 594
   * - Frozen check
     - passed
     - passed
     - passed
     - passed

Lines from the logs of ``make eco2`` (``build/eco2/eco.log``)::

    eco: chain 1 takes 7 new flops, 576 in all
    eco: chain 2 takes 25 new flops, 594 in all
    eco: 4 setup misses on the ECO's paths, worst setup slack in all -10.599624633789062
    eco: 800 paths under 25 ps through the ECO's cells (max), 2186 cells and nets in reach of the repair
    eco: 0 setup misses on the ECO's paths, worst setup slack in all 4.2032928466796875
    eco: 0 ends under the hold margin on the ECO's paths, 0 hold misses in all

eco2 uses 230 of its 300 cells and needs no delay cell. Its worst setup, +26.9 ps, is now a path of
ECO 1 that ECO 2's repair left alone, from ``restart_pending`` into ``arc_condition[21]``. It stood
above +32.6 ps in eco1 and passes through no cell of ECO 2; where it lost the slack was not traced.
eco1 itself ends 7.0 ps better in setup than in run 008, with six moved cells more. Its worst hold, +6.5 ps at FF, is the scan
link from ``arc_condition[98]`` into ``arc_condition[83]`` of the sequencer::

    32   25.5882    0.0256    0.0281    0.2749 ^ clkbuf_leaf_222_core_clk_trunk_4/Y (BUFx8_ASAP7_75t_L)
                    0.0272    0.0036    0.2785 ^ u_sequencer/arc_condition[83]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
                                        0.0065   slack (MET)

It was +8.4 ps in eco1. Seven of the new held flops joined its capture leaf, whose clock came later by
their load, but the path passes through no cell of ECO 2, so the hold round did not look at it. The
hold round now also takes the paths captured on a leaf that a new flop joined. ``make eco2`` with
that change gave the same final DEF byte for byte, since the path stands at +7.2 ps in the flow's
extraction, over the margin, so the sign-off figures above hold for it. Paths launched from such a
leaf lose setup by the same delay and are left to the sign-off check. The two worst hold paths of
ECO 2's own flops, from ``read_held_count`` into ``read_hold`` of counters 5 and 6, stand at +7.9 and
+8.1 ps (8.1 and 8.5 ps in the flow's extraction).

``make eco1-endpoints`` and ``make eco2-endpoints`` (the latter on the parasitics of the eco2 slack
run above) report the registers that each ECO changes, each revision on its own sign-off parasitics.

.. list-table::
   :header-rows: 1

   * - Registers
     - Setup SS before
     - Setup SS after
     - Hold FF before
     - Hold FF after
   * - ECO 1: 791 walk and counter registers
     - +102.4 ps
     - +29.8 ps (run 008: +22.8)
     - +23.5 ps
     - +23.1 ps (run 008: +23.1)
   * - ECO 2: 1,192 counter and read-data registers (1,240 with its own flops)
     - +33.3 ps
     - +31.6 ps (run 008: +33.3)
     - +32.3 ps
     - +31.3 ps (run 008: +31.2)

``make eco1-checks`` and ``make eco2-checks`` passed: targets (SLVT 14.6% in eco2), floorplan and
scan (chains traced in the DEF, 24 flushed in the simulator) and equivalence to the patched RTL
(EQUIVALENT, 12 s and 13 s). ``make eco1-bench eco2-bench`` passed 16 of 16 bench items for each
revision.

What failed or was not checked
------------------------------

* No whole sign-off run was made of eco1 or eco2. The rows of ``runs/signoff.csv`` and the hand-off
  views in ``handoff/eco1`` and ``handoff/eco2`` are those of release 1.0, so the record and rebuilt
  checks of a whole run would fail until both are made again from these layouts.
* Power, IR drop, DRC, LVS and the gate-level bench of the new layouts were not run.
* The base here is rebuilt from this tree, and no slack run was made of it. ``make eco1-endpoints``
  on its parasitics gave the figures of run 008 for the registers of ECO 1 (setup +102.4 ps at SS,
  hold +23.5 ps at FF), so the figures before are taken from run 008.
* The trial figures above (the first form of the scope, the 15 ps hold trial) come from graft runs
  whose start parasitics were the flow's extraction, not sign-off's. Their layouts were not kept.
* The sign-off runs, checks and benches were made on the layouts of commit 4306ac1 with the margin of
  4b99f59. The two later commits rebuilt both revisions to the same final DEFs byte for byte.
* Paths launched from a clock leaf that a new flop joined lose setup by the leaf's later clock, and
  the setup repair does not look at them. The sign-off slack check does.
* Chain 2 takes 25 of the 32 flops because the counters' gated leaves lie in it. Only the base's
  stitch can spread them further.
