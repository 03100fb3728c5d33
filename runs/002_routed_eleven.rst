002: first routed layout and a partial sign-off, 11 comparators
================================================================

The RTL of commit 442a8e3 (``NUM_COMPARATORS`` = 11) went through the whole flow (synthesis,
floorplan, scan, placement at density 0.5, clock tree, repair at both corners, routing, repair on
extracted parasitics, GDS). A whole sign-off run was started on it and stopped after six minutes, once its
netlist checks had shown the fault below.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 73,065
   * - Placed cells without taps
     - 83,036 (7,731 taps)
   * - Placed setup at SS, before the tree stage
     - WNS -249.0 ps, on ``u_sequencer/arcs[453]`` to ``g_counter[0].u_counter/counter_event``
   * - Routed setup and hold (flow, extracted)
     - SS setup +18.8 ps, FF hold +10.6 ps, no failing endpoint
   * - Hold at the SRAM input pins, FF
     - worst +13.8 ps over 2,368 checks
   * - Final logic cells
     - 89,913 (12,726 um2), 6,688 of them hold buffers
   * - Global route, detailed route, antennas
     - no overflow, 0 violations, 0 antenna violations

Sign-off, partial::

    PASS  lock, size, placement, design, grid, coverage, lvs
    ERROR rtl, structure, crossings, equiv, power, ir
          yosys exited with 1: final.v:374020: ERROR: Cannot add cell `\core_clk_trunk_1'
          because a signal with the same name was already created

Diagnosis
---------

The clock trunk script named each trunk buffer after the net that it drives. A DEF keeps instances and
nets apart, but a flat Verilog netlist holds both in one name space, so the sign-off command could not
read the final netlist, and every check that starts from it stopped. The buffers are now named
``<clock>_trunk_buffer_<n>``.

Placed timing before the tree stage missed by 249 ps on the counter endpoints of the walk loop at a
density of 0.5, while the repair after the tree closed them. A setup repair before detailed placement was
added, so that placed timing shows what the tree starts from (``flow/place_repair.tcl``).

The placed count, 83,036, was 2,200 over the estimate from runs at 14 and 16 comparators, so the size
went to 9 comparators (80,151 placed without taps in a placement of that size).
