017: release 1.2, the all-layer ECOs on the base with spares
=============================================================

Run 016 left the all-layer eco1 short of setup on the base with spares (commit 84a7b28), so eco2 was
not made again and no ``make signoff`` was run. This run finds the cause in the ECO script's timing,
closes eco1 and eco2 on that base, and makes release 1.2 by ``make signoff`` from a clean checkout.
The base is that of run 016: commit 84a7b28 and every later commit build the same DEF and netlist
(compared line for line after a rebuild of commit a27bb6f).

eco1 on the base with spares
----------------------------

The flow's constraints load ECO 1's 27 taps and 5 open flags with the gates that ECO 1 was to add,
6 and 12 fF (``set_load`` on the nets, ``constraints/tcu_flow.sdc``). A load set on a net stands in for
the capacitance of its wire in timing, and the ECO script read the base's constraints with these
lines, so each flag was timed with its stand-in load in place of the wire to the new gates. The
flow's routed report of each step (``6_timing.rpt`` of ``make eco1``), and the sign-off command's
slack where it ran:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS, flow
     - Sign-off
   * - Run 016, commit 84a7b28
     - -25.9 ps (188 ends)
     - not run
   * - The open flags' loads in the new gates on a buffer of their own beside the flag's driver
     - -19.0 ps
     - not run
   * - The breakpoint flags' too (``eco_split_taps``)
     - -3.5 ps (3 ends)
     - not run
   * - Loads set to 0 in ``eco1_signoff_terms`` (a744e9b)
     - +14.8 ps, ECO 1 endpoints +26.1 ps
     - -2.1 ps at one endpoint
   * - Constraints read without the loads (fd06b20)
     - +14.8 ps (a comparator path of the base), ECO 1 endpoints +25.7 ps
     - +25.0 ps, every check but the record passed

The split came from the worst path of run 016: the open flag of slot 4, a NOR2, drove its three gates
of the base and nine new mask gates up to 18 um off, and the walk goes on through it to the open flag
of slot 5. With the splits, eco1 adds 86 cells. Setting the loads to 0 was wrong: a zero load also
stands in for the wire, so the open flag of slot 3 was timed at 5.4 fF where sign-off extracted
14.0 fF (9.5 fF of it wire), and sign-off found one endpoint 2.1 ps short behind it. No command takes
a net's load off, so ``flow/eco1.tcl`` now loads a copy of the base's SDC without those 32 lines
(``eco_start_constraints`` in ``flow/eco_graft.tcl``). On its own wire the slot-3 flag carries
15.2 fF, and the ECO's repair sized its driver from INVx1 to INVx2.

eco2
----

The base holds its port nets since commit 84a7b28, and the scan_en port's net drives only the port's
input buffer; the graft stopped on it (ODB-0373). Each new scan flop now takes the scan enable of the
nearest scan flop of the start once it is placed (``eco_scan_enables``). ``make eco2`` then added 224
cells, the flow's report gave setup +15.1 ps at SS and hold +8.0 ps at FF, and ``make eco2-checks``
passed: 24 chains of 557 to 598 flops, each flushed, and the netlist proved equal to its RTL.

eco1_metal
----------

The budget step of ``make eco1-metal`` keeps the stand-in loads, which estimate the change's gates and
wires on the taps; without them the mapped logic came out slower and the flow's report fell to
-421.3 ps. With them, and the rewired layout timed on its own wires, the layout is the one of run 016
byte for byte (the same DEF hash), whose sign-off stands at -222.3 ps; the flow's report on it moved
from -217.2 to -269.1 ps, since it now times the rewired taps on their wires instead of the stand-in
loads. eco1_metal stays open under its row in ``signoff/pending``.

ECO 1's endpoints, eco1 against eco1_metal
------------------------------------------

``make eco1-endpoints`` and ``scripts/eco_endpoints.tcl`` on eco1_metal's netlist, each on the
parasitics of the revision's own sign-off run (791 registers):

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst setup at SS
     - Worst hold at FF
   * - Base with spares, before the change
     - +147.4 ps (``arc_condition[178]``)
     - +31.1 ps
   * - eco1, all layers
     - +36.5 ps (``arc_condition[178]``)
     - +31.0 ps
   * - eco1_metal, spares alone
     - -222.3 ps (``g_counter[0].u_counter/count_low[2]``)
     - +31.0 ps

Release 1.2: ``make signoff`` on commit af49a43
-----------------------------------------------

``make signoff`` cloned commit af49a43 beside the working tree, built the base to GDS and ran 25 steps
with the release bars in 126 minutes: 24 passed. The sign-off runs of base, eco1 and eco2 ended in
SIGNOFF PASS with 30, 31 and 31 checks passed (the record check among them, against the figures
recorded above), and the project's own checks passed after each: hand-off views and their self-test,
the ECO 1 reserve (+147.4 ps, none of 791 registers under 95 ps) and its self-test, floorplan, targets,
equivalence and scan checks with their self-tests, and each revision's targets, floorplan, scan and
equivalence checks. The step that failed is eco1_metal's sign-off run: under the release bars its
listed miss counts, and the run ended in SIGNOFF FAIL with 30 checks passed and slack failed at
-222.3 ps, as in run 016. eco1_metal's build, hand-off views and own checks passed. The base, eco1 and
eco2 built in the clone have the same DEF as those built in the working tree for the records above.

``scripts/results_table`` wrote this table from the four runs' reports:

.. include:: 017_results_table.rst

Release 1.1 against release 1.2
-------------------------------

``scripts/release_table`` wrote the 1.2 column from the base's whole run of that ``make signoff``, its
``power/instances.tsv``, ``scripts/hold_buffers.tcl`` on the routed database and the flow's final clock
report. The 1.1 column is that of run 013's table (``013_release_table.rst``); the reports behind it
were not kept, so the two columns were not written in one call.

.. include:: 017_release_table.rst

The 1.2 figures count the spares. Without them (the spares' rows of ``power/instances.tsv``, 1,145
cells), standard-cell power on the workload is 9.39 mW (the spares take 0.028 mW), standard-cell area
12,044 um2 (the spares take 116.5 um2), and no hold buffer is a spare. Against release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run 013)
     - 1.2 with spares
     - 1.2 without spares
   * - Standard-cell power on the workload at SS
     - 9.78 mW
     - 9.41 mW
     - 9.39 mW
   * - Standard-cell area
     - 12,296 um2
     - 12,161 um2
     - 12,044 um2
   * - Hold buffers in the routed base
     - 2,123
     - 777
     - 777
   * - Setup at SS, func / hold at FF
     - +23.7 / +10.3 ps
     - +25.7 / +3.8 ps
     - same layout
   * - eco1 / eco2 cells added and moved (limit 300)
     - 109 / 233
     - 96 / 242
     - n/a

Outline, pins, pin order, macro places and the grid's feed points are as released in 1.1: the base's
abstract and ``pin_order.txt`` did not change, and every revision's hand-off views were built again and
matched the committed ones (the rebuilt check of each run).

Not run
-------

The 1.1 column of the release table was not written again from reports. The SRAM clock pins' balance
against their launching registers, which release 1.1 gave, was not measured again. No metal-only
ECO 2 was built. The DRC deck judged 129 of the die's 644 windows in each run.
