001: first placement at full size
=================================

The whole RTL at ``NUM_COMPARATORS`` = 24 (commit bce965a) went through synthesis, the floorplan, scan
swap, placement with scan stitch, and a global route of the placed design. Clocks are ideal and no setup
repair had run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 85,360 (16,304 registers, 113 clock gates, 32 macros)
   * - Placed cells without taps
     - 95,319 (7,878 taps)
   * - Die
     - 471.9 x 136.4 um, starting utilization 55.0%, core aspect 3.50
   * - Setup at SS
     - WNS -148.9 ps, TNS -5.2 ns, core_clk period met 1,101 ps
   * - dbg_clk
     - +486 ps
   * - Global route
     - 58 overflowing gcells: 11 over the macro rows, 43 in the logic strip, 0 in the central gap

The worst endpoints are the counter loop::

    g_counter[5].u_counter/count_carry -> counter_event     about 22 gate levels   -149 ps

followed by the counters' ``count_low``, ``distance_low`` and ``wrap_pending`` and by
``u_compressor/item_data`` at about -40 ps.

Diagnosis
---------

The counter computes its needs (distance to the threshold clamped to 0 to 7, the distance to a wrap) from
29- and 30-bit registers with wide AND and compare trees in the walk cycle itself, in series with the slot
flags. Those trees do not depend on the walk and can be computed a cycle earlier for every possible
increment. The overflow sits at the pin edges and channel tops of the macros west of centre, with the area
above slice 1 the hottest. A placement density of 0.48 instead of 0.62 cut the overflow to 38 gcells but
cost 25 ps of WNS and 16 ns of TNS, so 0.62 was kept.

Next
----

Register the counter's needs ahead of the walk, and shorten the compressor's reference select. The placed
count at 24 comparators is 15,000 over the planned 80,000, so ``NUM_COMPARATORS`` comes down once the
timing changes have settled the count.
