008: ECO 1 and ECO 2 on the routed database, three revisions signed off
=========================================================================

The late changes are made as scripts on the routed database (*Floorplan and flow*, ECO revisions):
revision eco1 is the base with ECO 1, grafted onto the base's ``6_final.odb``, and revision eco2 is eco1
with ECO 2, grafted onto eco1's. Each has its own sign-off configuration, which holds it to its start by
the frozen check and limits the standard cells that it adds or moves to 300.

Base readied for the ECOs
-------------------------

Grafted onto the routed base of run 007 (207c31e), the trial form of ECO 1 repeated its masks for each of
the eight states that start a part of the walk and came out far over 300 cells (that count was not kept).
Commit e249bc8 therefore changed the base, so that ECO 1 becomes a mask at one place. The walk keeps, as
nets that synthesis and the flow leave in place, each slot's breakpoint flag, the state and capture state
after each slot, each counter's count flag of each slot and the open flags in front of ``bp_slot``; the
counted slots of a part are the one-hot shift of those count flags. Each counter keeps its event need,
written event and read data for ECO 2. The floorplan step sets dont-touch on these 207 nets. The change
was reviewed before the RTL was written (*Design review*, rows 16 to 22).

The base was built again from e249bc8's inputs (the later commits up to 9c642bc change no input of the
layout) and signed off by ``signoff run signoff/tcu.toml -j 8 --record`` on 9c642bc, which also wrote the
``tcu`` rows of ``runs/signoff.csv``: SIGNOFF PASS, 28 checks, including the outline goal of the lock
(60,611 um2, at most 61,000). 80,342 cells were placed without taps (87,605 logic cells after routing, of
which 5,591 hold buffers). ``make eco1-reserve`` on that run's parasitics found the 791 registers that ECO 1
changes at +102.4 ps at worst, none under the 95 ps reserve.

Graft
-----

``make eco1`` and ``make eco2`` synthesize the patched RTL with the changed logic in modules of its own,
turn those modules' cells into a graft list (``scripts/eco_cells``) and run ``flow/eco1.tcl`` and
``flow/eco2.tcl`` on the start database with the start's sign-off parasitics. The first pass of each
ran in one to two minutes on eight threads.

.. list-table:: The rounds of each script (the script's log)
   :header-rows: 1

   * - Step
     - eco1
     - eco2
   * - Cells grafted
     - 87
     - 224 (32 flops)
   * - Worst setup after the graft and first route
     - -104.0 ps
     - -13.3 ps
   * - Worst setup after sizing and buffering, second route
     - -1.2 ps
     - +8.8 ps
   * - Cells swapped to SLVT (20 ps margin)
     - 190, then 4 after the final report
     - 8, then 1
   * - Hold misses at FF after the route, repaired by delay cells
     - 0
     - 17 (22 HB1 cells)

ECO 1 replaces the walk's last state, capture and count flags by masked ones (the slots after the first
breakpoint), so the graft joins the longest loop of the design, which is why its first route misses setup
by 104 ps and sizing and threshold swaps do most of the repair. ECO 2 adds a hold flop, a held flag and two
read flags to each counter and a mask in the read data; its flops join a clock leaf of their counter and
the nearest chain of core_clk.

Cells by kind (``scripts/eco_kinds --function``, comparing the start and final DEFs): *grafted* is the
synthesized logic before any repair, *added* the new cells at the end with their final master.

.. list-table::
   :header-rows: 1

   * - Kind
     - eco1 grafted / added / moved / resized
     - eco2 grafted / added / moved / resized
   * - AND, OR gates (AND2 to AND5, OR2 to OR5)
     - 52 / 52 / 9 / 28
     - 92 / 92 / 14 / 52
   * - AND-OR, OR-AND and inverting complex gates
     - 30 / 30 / 0 / 98
     - 32 / 32 / 9 / 106
   * - Inverters
     - 5 / 5 / 8 / 47
     - 68 / 68 / 15 / 84
   * - Buffers
     - 0 / 0 / 10 / 21
     - 0 / 0 / 4 / 38
   * - Hold buffers (HB1)
     - 0 / 0 / 0 / 0
     - 0 / 22 / 0 / 1
   * - Flops
     - 0 / 0 / 0 / 138
     - 32 / 32 / 0 / 3
   * - NAND, NOR, XOR and others
     - 0 / 0 / 3 / 27
     - 0 / 0 / 4 / 36
   * - Total
     - 87 / 87 / 30 / 359
     - 224 / 246 / 46 / 320

The 32 flops of ECO 2 are synthesized as plain flops and swapped to scan flops of the same size and
threshold by the script. Resized cells are mostly threshold swaps, with no change to any wire; the frozen
figures show them beside the limit, which counts added and moved cells only.

Sign-off
--------

Whole runs, ``signoff run signoff/tcu_eco1.toml -j 8 --record`` and the same for eco2, each on the layout
that the scripts of commit 8cd217c rebuild byte for byte, wrote the ``tcu_eco1`` and ``tcu_eco2`` rows of
``runs/signoff.csv``. These two runs had no ``[[rebuilt]]`` entries yet; the views were compared by a
``--only rebuilt`` run after them (see below).

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - eco1
     - eco2
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Setup at SS (func)
     - +62.2 ps
     - +22.8 ps
     - +33.3 ps
   * - Hold at FF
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
   * - Frozen: cells added, moved (limit 300 together)
     - n/a
     - 87, 30 (117)
     - 246, 46 (292)
   * - Frozen: cells resized, removed; nets rerouted
     - n/a
     - 359, 0; 998
     - 320, 0; 1,665
   * - Frozen: ports, pins, pin order, outline, clock tree, V7 to M9
     - n/a
     - 0 changes each
     - 0 changes each

The equiv and rtl checks of each run proved the routed netlist equal to the revision's synthesized
netlist and to its patched RTL (38 outputs, all registers, 2,400 macro inputs, with ``scan_en`` at 0).
``make eco1-checks`` and ``make eco2-checks`` passed: targets, floorplan and scan (24 chains of 566 to
574 flops in eco1 and 566 to 600 in eco2, each flushed), and the equivalence check, EQUIVALENT in 11 s
and 16 s.

Changed registers before and after
----------------------------------

``make eco1-endpoints`` and ``make eco2-endpoints`` report the worst setup at SS and hold at FF at the
registers that each ECO changes, before (the start revision on its own sign-off parasitics) and after,
with the paths in ``build/REVISION/endpoints_*.rpt``.

.. list-table::
   :header-rows: 1

   * - Registers
     - Setup SS before
     - Setup SS after
     - Hold FF before
     - Hold FF after
   * - ECO 1: 791 walk and counter registers
     - +102.4 ps (``wrap_pending`` of counter 5)
     - +22.8 ps (``arc_condition[21]``)
     - +23.5 ps
     - +23.1 ps
   * - ECO 2: 1,192 counter and read-data registers (1,240 with its own flops)
     - +33.5 ps (``distance_negative`` of counter 2)
     - +33.3 ps (``held`` of counter 1)
     - +32.3 ps
     - +31.2 ps

ECO 1 spends 80 ps of the 95 ps reserve that the base kept for it; its worst path after the change runs
from ``restart_pending`` through one of the stop logic's masks (an AND2 of ``u_breakpoint_stop``) into an arc condition register.

Benches
-------

The patched benches add ``breakpoint_walk`` (ECO 1) and ``counter_hold`` (ECO 2) to the sequencer and
counters runs, and pass 16 of 16 items in each revision's sign-off run. ``make eco1-bench-before`` runs
eco1's bench and model on the base RTL: 8 of 16 items fail, among them ``sequencer+breakpoint_walk`` with
``bp_req 1 bp_slot 3, expected 1 slot 2``. ``make eco2-bench-before`` runs eco2's on eco1's RTL: 6 fail,
among them ``counters+counter_hold`` with ``register 0300 reads 00000011, expected 00000091``. Both run in
CI with the revisions' benches.

Hand-off views
--------------

``make handoff REVISION=...`` built the abstract, the Liberty models (SS, TT and FF, each mode, one
session a corner), the pin order, both netlists, the SPEF, the SDC and the database of each revision, on
the parasitics of a ``--only parasitics`` run of the sign-off command on the same final DEF (its SPEF
equals the whole run's but for the date line). Their check passed for each revision. The pin order of
eco1 and eco2 equals the base's line for line, as the frozen check also says. ``signoff run ... --only
rebuilt`` passed for each configuration with the committed views.

What failed or was not checked
------------------------------

* The first whole run of eco2 failed parasitics and gate simulation: the graft named each shared
  inverter and its output net alike, which a netlist cannot hold. ``scripts/eco_cells`` now names the
  net apart, and the layout was otherwise unchanged.
* Whole runs started side by side ran the machine out of memory three times: the kernel's
  out-of-memory killer ended the eco2 run and a trial ``--release`` run of eco1 twice, each of which was
  started again alone. Whole runs go one at a time.
* The GDS is not byte-reproducible (it holds the time of writing), so a rebuild of a revision gives
  a GDS whose hash differs from the one a sign-off run judged, though its DEF is the same.
* ECO 2 uses 292 of its 300 cells. The ECO scripts' margins (sizing at 25 ps, threshold swaps at 20 ps,
  synthesis margin of 200 ps on the changed logic) were set on trial grafts on earlier bases; counts and
  slack moved by tens of cells and picoseconds between bases that differ in a few gates, so they are
  not claimed to hold for another base.
* ECO 2's hold slack at FF, +1.5 ps beyond the 10 ps hold uncertainty, is the thinnest figure of the three
  revisions: a scan link from ``arcs[70]`` into the new ``read_hold`` flop of counter 6. The script's hold
  repair adds delay cells only where hold misses, with no margin, to spend few cells.
* ECO 2 joined 31 of its 32 flops to chain 1, the nearest chain of core_clk, which now holds 600 flops
  (at most 800 allowed), against 566 to 574 in the others.
* ECO 2 left setup better than eco1 (+33.3 against +22.8 ps). The script's threshold swaps take every
  path under the 20 ps margin at SS, not only those that ECO 2 touched, so they also sped up eco1's
  worst path. Its cells count among the 320 resized.
* The SS and FF timing through the SRAM macros rests on their typical view, derated, as in every run.
