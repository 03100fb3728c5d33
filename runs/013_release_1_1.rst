013: release 1.1, power and area recovery of the base
======================================================

Release 1.1 takes back the power and area that the base of release 1.0 spent on its standard cells,
inside the same outline, pins, macro places and grid, and makes ECO 1 and ECO 2 again on the new base
by their own scripts. Standard-cell power on the workload at SS fell from 16.37 to 9.78 mW, the routed
base's hold buffers from 5,591 to 2,123 and the standard-cell area from 12,433 to 12,296 um2, with
setup at SS +23.7 ps and hold at FF +10.3 ps. The commit of the release and its ``make signoff`` run
are named at the end of this record.

What each change gave
---------------------

The figures come from the flow's routed report (``6_timing.rpt``) unless a row names a sign-off run.
Runs 010 and 012 hold the first two changes on the RTL of release 1.0.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause, read in the reports
     - Result
   * - Scan chains stitched again after the tree, by leaf, latest leaf first (run 010)
     - 3,657 of the 5,591 hold buffers sat on chain links between flops of different leaves
     - hold buffers 5,591 to 2,233 (chain links 219)
   * - Delay cells HB1xp67 to HB4xp67 for hold repair after the tree, HB4xp67 as the retirement
       inputs' port buffers, hold margin after the tree 15 to 10 ps (run 010)
     - the platform's list left hold repair BUFx2 and BUFx4 only; each ``ret_*`` path needs about 55 ps
       at FF
     - hold buffers to 1,730 (1,168 with a 5 ps routed margin, not kept)
   * - Leakage stage after routing (run 012)
     - 1.08 of the 1.32 mW of standard-cell leakage was in SLVT cells
     - on the 1.0 RTL, standard-cell power 16.37 to 15.82 mW (sign-off power)
   * - Clock gates on configuration, FIFO words, trace read data and the decoder (6537fa7)
     - a free-running flop took 1.03 uW, a gated one 0.1 uW; these registers took about 2 mW
     - 14.66 mW with the counters' upper parts gated (sign-off power, 1.0 flow)
   * - Clock gates on the capture datapath by stage valid (12acceb)
     - on the workload the packer's and compressor's registers change in 2% to 3% of cycles
     - 12.15 mW (sign-off power, 1.0 flow with these gates alone)
   * - Counter upper parts free-running again (c86c075)
     - gated, the walk's paths into each counter's wrap register kept 50.8 ps at SS
     - ECO 1 endpoints +50.8 to +87.2 ps
   * - Delay cells for hold repair only (4ce6e6f)
     - setup repair after the tree took 1,095 delay cells as buffers, one of 97 ps on a walk path
     - setup at SS -31.9 to +18.7 ps
   * - Core held at the outline of release 1.0 (a76af03)
     - sized from the smaller gated netlist, the die had shrunk to 455.8 x 132.0 um
     - die 458.1 x 132.3 um, pins, macros and feed points as released
   * - No bound of its own on ECO 2's wrap taps (967c04f)
     - the ``set_max_delay`` to each tap cut the walk's paths into the wrap register, so placement and
       repair never timed them whole
     - ECO 1 endpoints +50.8 (8 under 95 ps) to +133.6 ps
   * - Routed hold margin 8 ps (448b7a8)
     - with the datapath gated, flop-to-flop copies between gated leaves took hold buffers (570 from
       ``line_data`` to ``write_data``)
     - hold buffers 2,543 to 2,303, routed hold at FF +10.4 ps
   * - ECO 1 taps bounded at 620 ps (e152463)
     - ECO 1 missed setup by 26 ps on the new base, with the arc registers clocked late behind their
       gate
     - eco1 setup -25.8 to +15.1 ps; base 2,123 hold buffers
   * - Leakage stage keeps slew and capacitance limits (a9000d6)
     - two inverters moved to RVT left 440 ps of slew against 320 ps; sign-off's electrical check failed
     - 0 pins over a limit

Two trials were not kept. A cluster of the sequencer and counters for global placement packed them
into one spot and global routing overflowed, and moving the arc gate one level up the tree made ECO 1
6 ps worse (-32.0 ps).

Release 1.0 against release 1.1
-------------------------------

``scripts/release_table`` wrote this table from the sign-off reports (1.0: the whole run of run 008, on the layout that release 1.0 rebuilt byte for byte;
1.1: the run with ``--record`` of the layout of a9000d6), ``scripts/hold_buffers.tcl`` on each
routed database, and the flow's final clock report (``6_clock_tree.rpt``, mean insertion delay and
spread at the register clock pins, derates included).

.. include:: 013_release_table.rst

The 48.0 mW that the limits state for the 32 macros (1.5 mW each) and 5.3 mW of the macro Liberty's own
stay as they were; the standard cells' part is what this release changes. Standard-cell leakage did
not fall: the leakage stage swapped 4,280 cells (logic leakage 1.18 to 1.07 mW in the flow's timing,
``5_4_leakage.rpt``), but the gates, the tighter tap bound and the walk's repairs added SLVT cells
before it, and the stage leaves alone every cell in the fan-in of an endpoint under its 20 ps margin.
SLVT stands at 13.7% of the logic cells.

The clock tree
--------------

Release 1.1 has 143 clock gates against 81. Each gate sits at its registers (the median gate lies
1.7 um from the centre of its registers), and 1,306 of the 1,615 clock buffers now sit behind a gate,
so most of the tree stops with its registers. The tree's power fell from 3.96 to 2.59 mW, but it grew
from 825 to 1,615 buffers, from 13 to 15 levels on ``core_clk`` and from 7 to 12 on ``dbg_clk``, where
each of the request FIFO's 32 words has its own gate. Mean insertion delay rose by 37 ps on ``core_clk``
and by 111 ps on ``dbg_clk`` at SS, and the spread at SS from 19.5 to 31.7 ps. Port budgets follow the
mean arrival, so the later tree costs no port timing.

Before the gates, trials of the tree stage on the 1.0 netlist, priced by the timer's power report at SS
with the workload's activity, found no setting that cut the tree's power by much: a 40 ps skew bound
saved 0.15 mW and added 400 hold buffers, larger or smaller leaf clusters cost 0.1 to 0.2 mW more, and
a 70 ps slew aim saved 0.33 mW with 68 ps of slew at the registers. The tree was left at its settings.
Those trials' scripts were not kept.

Hold buffers
------------

Of the 2,123 hold buffers, 755 sit on the ``ret_*`` input paths, 626 on D pins fed from flops (most on
copies between gated leaves), 279 at SRAM pins and 371 on chain links. The routed repair pads many
``ret_*`` paths that the final report times at +30 ps or more at FF; why it sees them shorter was not
found (run 010).

ECO 1 and ECO 2
---------------

Both were made again by ``make eco1`` and ``make eco2`` on the new base, with the scripts of run 011
(new flops on their own leaf's chain, repair kept to the ECO's paths, 5 ps hold margin beyond the
uncertainty), and proved equal to their patched RTL by the sign-off command's equivalence check.

.. list-table:: Whole sign-off runs of the ECO revisions (1.0: run 008; 1.1: ``make signoff`` on aff570f)
   :header-rows: 1

   * - Figure
     - eco1, 1.0
     - eco1, 1.1
     - eco2, 1.0
     - eco2, 1.1
   * - Cells added + moved (limit 300)
     - 87 + 30 = 117
     - 79 + 30 = 109
     - 246 + 46 = 292
     - 224 + 9 = 233
   * - Cells resized
     - 359
     - 778
     - 320
     - 86
   * - Setup at SS
     - +22.8 ps
     - +22.4 ps
     - +33.3 ps
     - +17.6 ps
   * - Hold at FF
     - +8.4 ps
     - +7.2 ps
     - +1.5 ps
     - +7.2 ps
   * - Scan chains (flops)
     - 566 to 574
     - 559 to 579
     - 566 to 600
     - 559 to 603

The base's chains hold 559 to 579 flops. eco2's 32 new flops join the chains that pass their own
leaves, 24 of them chain 2 and 8 chain 1, since every counter's free leaves lie in those two chains
of the leaf-by-leaf stitch. ECO 2's hold repair keeps 5 ps beyond the 10 ps uncertainty, and its
setup repair, threshold swaps and hold repair take only the paths through the cells that it added or
moved: it resized 86 cells against 320 in 1.0, and the worst setup of eco2 is a path of ECO 1 that
ECO 2 does not touch. Two faults of the scripts showed on the new base and were mended: a new flop
joined the leaf of a clock gate, which no chain passes (3616657), and the 32 new flops on the
scan enable port's own net broke the slew limit of 320 ps at SS (0d3bfe5).

Mutants
-------

The bench is locked for this release. The sign-off command's draw on the new RTL left three survivors,
the same lines as the release check of 1.0 left: ``rtl/tcu_counter.sv`` line 105 (15), ``rtl/tcu_link.sv``
line 202 (102, control) and ``rtl/tcu_packer.sv`` line 302 (103, control). They stay open weaknesses of
the bench until it is next opened. Mutants pass at 96.7% (29 of 30) and control at 90% (18 of 20).

Release runs
------------

``make signoff`` on commit 54f18bb built the base to GDS with its hand-off views, and the sign-off
command's whole run of the base with the release bars ended in SIGNOFF PASS (30 checks, record 17 of
17), with the project's own checks passing after it (ECO 1 reserve, floorplan, targets, equivalence and
scan, each with its self-test). eco1's whole run passed every check but ``record``: its ECO cell count
of 109 stood against the 117 of release 1.0 in ``runs/signoff.csv``, since the runs that renewed
eco1's and eco2's rows had left out the goals check that gives that figure. That run was stopped before
eco2, the two rows were renewed (commit aff570f, eco1 109 and eco2 233 cells), and ``make signoff`` ran
again from a clean checkout of aff570f.

That run passed 21 of 21 steps in 104 minutes. The sign-off runs of base, eco1 and eco2 with the release
bars ended in SIGNOFF PASS (30, 31 and 31 checks passed, ``record`` among them), and the
project's own checks and self-tests passed after each. Its base and eco1 gave the figures of the run on
54f18bb, and its final DEFs are those of the working tree. **Release 1.1 is commit aff570f.** Later
commits add only this record, the README and the integration notes' figures.

What was not run
----------------

The clock tree trials and the trials of this record
that were not kept ran in scratch copies, and only their figures are given here. The DRC deck judged
129 of the die's 644 windows. The walk of commit 890aafc is still not proved equal to the walk before
it (run 007).
