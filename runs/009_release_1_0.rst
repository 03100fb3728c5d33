009: release 1.0
================

Release 1.0 of Rila-TCU is commit 6563e90: the base revision and revisions eco1 and eco2, each signed
off with the release bars, with their hand-off views (``handoff/``). Later commits add only this record
and the README's figures.

``make signoff`` on 6563e90 cloned the repository beside the working tree, built the base to GDS, its
hand-off views, then eco1 and eco2 as scripts on the routed databases with their views, and ran
``signoff run CONFIG --release`` on each configuration and the project's own checks on each revision,
in 100 minutes on this machine. All 21 steps passed. The final DEF of each revision
was byte for byte the one of run 008, and each run's ``record`` check found its figures within 2% of the
rows of ``runs/signoff.csv`` (17, 18 and 18 figures).

.. list-table:: Results of the release runs (``scripts/results_table`` on their reports)
   :header-rows: 1

   * - Figure
     - base
     - eco1
     - eco2
   * - Sign-off verdict
     - PASS, 30 checks passed
     - PASS, 31 checks passed
     - PASS, 31 checks passed
   * - Setup at SS, func
     - +62.2 ps
     - +22.8 ps
     - +33.3 ps
   * - Setup at SS, shift
     - +395.3 ps
     - +395.3 ps
     - +395.3 ps
   * - Hold at FF, func
     - +12.8 ps
     - +8.4 ps
     - +1.5 ps
   * - Hold at FF, shift
     - +12.8 ps
     - +8.4 ps
     - +1.5 ps
   * - Static IR drop
     - 1.73%
     - 1.73%
     - 1.73%
   * - Power on the workload
     - 69.6 mW
     - 69.7 mW
     - 69.7 mW
   * - Equivalence, netlist to RTL
     - proved
     - proved
     - proved
   * - Cells added
     - n/a
     - 87
     - 246
   * - Cells moved
     - n/a
     - 30
     - 46
   * - Added and moved (limit 300)
     - n/a
     - 117
     - 292
   * - Cells resized
     - n/a
     - 359
     - 320
   * - Cells removed
     - n/a
     - 0
     - 0

.. list-table:: Steps of make signoff
   :header-rows: 1

   * - Revision
     - Steps, each passed
   * - base
     - ``final``, ``handoff-base`` (views and their check), ``handoff-selftest``, ``signoff-run``
       (SIGNOFF PASS, 30 checks), ``eco1-reserve`` (791 registers, worst +102.4 ps) and its self-test,
       ``check-floorplan``, ``check-targets``, ``equiv`` (EQUIVALENT in 9 s) and ``scan-check`` (24
       chains flushed), each with its self-test
   * - eco1
     - ``eco1``, ``handoff-eco1``, ``eco1-signoff-run`` (SIGNOFF PASS, 31 checks), ``eco1-checks``
       (targets, floorplan, 24 chains flushed, EQUIVALENT)
   * - eco2
     - ``eco2``, ``handoff-eco2``, ``eco2-signoff-run`` (SIGNOFF PASS, 31 checks), ``eco2-checks`` (targets,
       floorplan, 24 chains flushed, EQUIVALENT)

Excerpts of the three logs (``build/signoff_run.log``, ``build/signoff_eco1.log`` and
``build/signoff_eco2.log`` of the checkout):

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 207 s        (eco1)
   PASS  frozen       10 of 10 items passed, 200 s      (eco2)
   PASS  goals        4 of 4 items passed, 0 s          (eco1 and eco2: eco_cells 117 and 292, at most 300)
   PASS  rebuilt      8 of 8 items passed, 2 s          (each revision)
   PASS  record       17 of 17 items passed, 0 s        (base; 18 of 18 for eco1 and eco2)
   SIGNOFF PASS tcu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tcu_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tcu_eco2: 31 passed; not applicable: antenna, levels, faults

Each release run passed its ``rebuilt`` check: the committed abstract, pin order and six timing models
of the revision equal the ones built in the checkout (no Liberty entry differed). Nothing is open, and
``signoff/pending`` does not exist.

What was not run: the DRC deck judged 129 of the die's 644 windows in each run, as the sign-off command
draws them; flat timing with a tile (the block is one flat level); timing through the SRAM macros at SS
and FF other than on their typical view, derated. The GDS of each revision holds the time at which it
was written, so its hash differs from run to run while the layout does not.
