010: scan chains by leaf, hold buffers of the base
=================================================

The routed base of release 1.0 held 5,591 hold buffers (``scripts/hold_buffers.tcl`` on its
``6_final.odb``): 3,657 on scan chain links, 1,418 on the ``ret_*`` inputs into ``u_ingress``, and
the rest on other D pins, SRAM pins and gate inputs. The chains were stitched after the first
global placement, before the tree, so neighbours on a chain sat on different leaves, and every link
whose capture leaf came later than its launch leaf needed hold delay.

Cause and fix
-------------

The chains are now stitched again after the tree, before its repair (``flow/scan_restitch.tcl``).
The 13,651 scan flops sit on 581 leaves of 1 to 48 flops. Whole leaves are dealt to the chains
from west to east, and each chain takes its leaves latest first, so only 568 of the 13,627 links
between flops cross leaves, and then towards an earlier clock. Before its repair the new stitch
left 365 SI pins under 15 ps of hold slack, 312 of them on links within a leaf, which stand at about
+14 ps at FF: 32 ps from clock to QN against an SI hold time of 8 ps and 10 ps of uncertainty.

The 1,418 buffers on the ``ret_*`` paths came from the port budget, which counts from the early
arrival at the register nearest the mean, against the late arrival at the ingress registers. At the
tree's repair that is 245.2 ps against 284.8 ps at FF for ``ret_record[322]``, so with the hold time
and uncertainty that path needs 57 ps of delay from the port, and 53 ps once routed. The repair
after the tree had only BUFx2 and BUFx4 for it, since the platform's list of cells not to use holds
every xp67 cell, the delay cells with them. HB1xp67 to HB4xp67 are now released there, and the port
buffer of each ``ret_*`` input (359 of the 390, the rest end on inverters) becomes an HB4xp67, which
gives about 42 ps at FF.

Links within a leaf took a buffer each at the margin of 15 ps after the tree, so that margin is now
10 ps. The routed repair's margin went from 10 to 5 ps, which leaves +10.0 ps beyond the 10 ps hold
uncertainty in the flow's routed report.

Steps
-----

Each row is ``make final`` at the commit, eight threads, counted by ``scripts/hold_buffers.tcl`` on
``6_final.odb``. Setup and hold come from the flow's routed report (``6_timing.rpt``), on its own
extraction.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Hold buffers
     - Chain links
     - ``ret_*`` paths
     - Setup SS
     - Hold FF
   * - 8b1f000
     - release 1.0
     - 5,591
     - 3,657
     - 1,418
     - +44.6
     - +12.3
   * - 37e6b2d
     - chains stitched again by leaf
     - 2,233
     - 219
     - 1,420
     - +42.4
     - +14.2
   * - 50b749b
     - delay cells after the tree
     - 1,780
     - 237
     - 1,009
     - +47.9
     - +14.0
   * - 02aaa48
     - hold margin after the tree 10 ps
     - 1,730
     - 164
     - 1,034
     - +47.6
     - +12.4
   * - dce3b78
     - routed hold margin 5 ps
     - 1,370
     - 82
     - 948
     - +47.6
     - +9.2
   * - d845d57
     - ``ret_*`` port buffers HB4xp67
     - 1,168
     - 86
     - 765
     - +27.2
     - +10.0

Hold buffers by kind, before and after:

.. list-table::
   :header-rows: 1

   * - Kind
     - 8b1f000
     - d845d57
   * - BUFx2
     - 2,484
     - 2
   * - BUFx4
     - 414
     - 0
   * - HB1xp67
     - 1,810
     - 985
   * - HB2xp67
     - 883
     - 153
   * - HB3xp67
     - 0
     - 24
   * - HB4xp67
     - 0
     - 4

The 359 port buffers made HB4xp67 are not hold buffers and are not in these counts. Of the 1,168
hold buffers of d845d57, 765 sit on ``ret_*`` paths, 189 at SRAM pins, 101 on other D pins, 86 on
chain links, 19 at gate inputs, 6 behind ``scan_in`` and 2 on links that are scan and functional.

Chains of d845d57 (``scan_chains.rpt``): 22 on ``core_clk`` and 2 on ``dbg_clk``, of 548 to 581
flops (566 to 574 before), 18 to 36 leaves each. ``make scan-check`` shifted all 24.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure (flow, ``make final``)
     - 8b1f000
     - d845d57
   * - Logic cells, area
     - 87,492, 12,427.8 um2
     - 83,371, 12,107.5 um2
   * - ``core_clk`` arrival SS, min / mean / max, spread (routed)
     - 398.6 / 411.2 / 418.1, 19.5
     - 398.4 / 410.1 / 420.7, 22.2
   * - ``core_clk`` arrival FF (routed)
     - 236.0 / 251.1 / 259.7, 23.7
     - 234.9 / 250.0 / 261.4, 26.6
   * - ``dbg_clk`` arrival SS and FF, mean and spread (routed)
     - 241.6, 6.0 and 147.4, 7.4
     - 242.2, 7.1 and 147.7, 6.8
   * - ECO 1 registers, worst setup at SS (flow)
     - +91.8
     - +94.0
   * - Clock tree stage, detailed route and repair
     - 27 s, 29 s
     - 29 s, 21 s

The tree is the same, and its arrivals after the tree are within 2 ps of 1.0's. The restitch and the
arrival query add about 2 s to the tree stage.

Sign-off
--------

``signoff run signoff/tcu.toml -j 8 --only slack,electrical,clocks --out build/signoff_slack`` on
the final DEF of d845d57 passed all three checks (slack 36 of 36 items, electrical 13 of 13, clocks
16 of 16). Slack and electrical took 5 minutes, the clocks check 26. ``make eco1-reserve`` on its
parasitics found the 791 registers at +103.6 ps or more, none under 95 ps. ``make check-floorplan
check-floorplan-selftest scan-check scan-check-selftest check-targets equiv`` passed, and
``scripts/check_floorplan`` on the final DEF also found 24 chains of 548 to 581 flops, one clock
each.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.0 (run 008)
     - d845d57
   * - Setup at SS, func / shift
     - +62.2 / +395.3 ps
     - +43.8 / +368.2 ps
   * - Hold at FF, func and shift
     - +12.8 ps
     - +9.8 ps
   * - ``core_clk`` mean arrival at SS, skew
     - 416 ps, 18 ps
     - 413.1 ps, 19.1 ps
   * - Registers on port paths from the mean
     - within 8.1 ps
     - within 8.1 ps
   * - ECO 1 reserve, worst of 791 registers
     - +102.4 ps
     - +103.6 ps

The worst setup path at SS is a comparator's range check into its match register, which none of
these changes touch. The repair after the tree sizes the whole netlist anew at every change, and the
flow's routed setup moved between +27 and +48 ps over these runs.

Left open
---------

The routed repair put an HB1xp67 on many ``ret_*`` paths that the flow's final report times at +35 ps
at FF, for example ``ret_record[322]`` (HB4xp67 port buffer, HB3xp67 after the tree, HB1xp67 after
routing). In that report 286 of the 390 ingress registers on these ports keep 30 ps or more of
hold slack. Why the routed repair saw these paths short was not found. ``runs/signoff.csv`` still
holds 1.0's figures, so the ``record`` check of a whole sign-off run will differ on the cell counts
and area until a whole run of this layout writes them. Power was not measured, nor were eco1 and
eco2 built on this base.
