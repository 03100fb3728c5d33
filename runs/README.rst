Runs
====

One row a run that decided something, newest last. Slack is setup at the slow corner (SS, 5% OCV,
28 ps uncertainty on core_clk) unless the stage says otherwise. Overflow counts global-route gcells
over capacity. Cells are placed instances without taps, fill or decap. A record of each run stands
beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area
   * - `001 <001_first_place.rst>`_
     - bce965a
     - placement, global route
     - -148.9
     - -5.2
     - not timed
     - 58
     - not routed
     - 95,319
     - die 471.9 x 136.4 um
   * - `002 <002_routed_eleven.rst>`_
     - 442a8e3
     - GDS, partial sign-off
     - +18.8 (routed)
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 83,036
     - 11 comparators
   * - `003 <003_signoff_nine.rst>`_
     - e3c2f46
     - GDS, whole sign-off
     - +26.8 (sign-off)
     - 0
     - +7.4 (FF)
     - 0
     - 2,698 (grid)
     - 80,151
     - die 457.2 x 132.0 um
   * - `004 <004_grid_and_signoff.rst>`_
     - 37d2d17
     - GDS, whole sign-off, every check passes
     - +32.0 (sign-off)
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 80,151
     - IR drop 1.71%
   * - `005 <005_eco1_margin.rst>`_
     - 37d2d17 + margin
     - GDS, trial
     - +16.6 (routed)
     - 0
     - +14.0 (FF)
     - 0
     - not run
     - 80,151
     - ECO 1 worst +27.8 routed
   * - `006 <006_signoff_pass.rst>`_
     - b1e92cf
     - GDS, whole sign-off, SIGNOFF PASS
     - +25.1 (sign-off)
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 80,151
     - IR drop 1.80%
   * - `007 <007_eco1_reserve.rst>`_
     - 207c31e
     - GDS, whole sign-off, SIGNOFF PASS; ECO 1 trial to GDS
     - +44.0 (sign-off)
     - 0
     - +14.3 (FF)
     - 0
     - 0
     - 79,742
     - ECO 1 worst +122.2, none under 95
   * - `008 <008_eco_revisions.rst>`_
     - e249bc8; eco1, eco2 patches
     - GDS, whole sign-off of base, eco1 and eco2, SIGNOFF PASS each
     - +62.2, +22.8, +33.3 (sign-off)
     - 0
     - +12.8, +8.4, +1.5 (FF)
     - 0
     - 0
     - 80,342 (base)
     - ECO cells 117 and 292 of 300
   * - `009 <009_release_1_0.rst>`_
     - 6563e90 (release 1.0)
     - make signoff from a clean checkout, all three revisions, SIGNOFF PASS each with the release bars
     - +62.2, +22.8, +33.3 (sign-off)
     - 0
     - +12.8, +8.4, +1.5 (FF)
     - 0
     - 0
     - 80,342 (base)
     - same layouts as run 008
   * - `010 <010_scan_by_leaf.rst>`_
     - 8b1f000 (RTL of release 1.0)
     - GDS, sign-off of slack, electrical rules and clocks
     - +43.8 (sign-off)
     - 0
     - +9.8 (FF)
     - 0
     - not run
     - 80,342 placed, as 1.0
     - hold buffers 1,168 (1.0: 5,591)
   * - `011 <011_eco_scope.rst>`_
     - 8b1f000; eco1, eco2 patches
     - eco1 and eco2 to GDS, sign-off slack, electrical and frozen
     - +29.8, +26.9 (sign-off, eco1, eco2)
     - 0
     - +8.0, +6.5 (FF)
     - not measured
     - not run
     - 87,916 (eco2)
     - ECO cells 123 and 230 of 300; chains 566 to 594
   * - `012 <012_leakage_recovery.rst>`_
     - 1d87550
     - GDS with the leakage stage; sign-off slack, electrical and power
     - +18.1 (sign-off)
     - 0
     - +12.8 (FF)
     - 0
     - not run
     - 80,342
     - standard-cell power 15.82 mW, leakage 0.82 mW
   * - `013 <013_release_1_1.rst>`_
     - 6537fa7, 12acceb, c86c075
     - release 1.1: base, eco1 and eco2 to GDS, hand-off views, ``make signoff``
     - +23.7 (sign-off, base)
     - 0
     - +10.3 (FF)
     - 0
     - 0 judged
     - 77,788
     - standard-cell power 9.78 mW (1.0: 16.37), hold buffers 2,123, cell area 12,296 um2
   * - `014 <014_bench_mutants.rst>`_
     - aff570f (RTL of release 1.1); bench cfbfc35
     - sign-off function checks: design, bench, gate simulation, coverage, mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not built
     - mutants 29 of 30 and 19 of 20 (1.1: 18 of 20); survivor 15 proved equivalent
   * - `015 <015_port_hold.rst>`_
     - aff570f (RTL of release 1.1)
     - GDS, sign-off slack and electrical rules
     - +23.7 (sign-off)
     - 0
     - +4.7 (FF)
     - 0
     - not run
     - 77,788 placed, as 1.1
     - hold buffers 743 (1.1: 2,123), 354 on ``ret_*`` paths (755)
   * - `016 <016_spare_cells.rst>`_
     - aff570f (RTL of release 1.1)
     - base with spares: GDS and whole sign-off; eco1 and eco1_metal to GDS
     - +25.7 (sign-off, base); -25.9 (flow, eco1); -222.3 (sign-off, eco1_metal)
     - 0 (base)
     - +3.8 (FF, base)
     - 5 at placement (4 over the macro rows, 1 in the central gap)
     - 0 judged (base)
     - 83,098 placed, 1,145 of them spares
     - standard-cell power 9.39 mW without spares, hold buffers 777, cell area 12,044 um2 without spares
   * - `017 <017_release_1_2.rst>`_
     - aff570f (RTL of release 1.1); release 1.2 is commit af49a43
     - ``make signoff``: base, eco1, eco2 and eco1_metal to GDS, hand-off views, whole sign-off with the
       release bars, own checks
     - +25.7 / +25.0 / +24.6 (sign-off: base, eco1, eco2); -222.3 (eco1_metal, listed miss)
     - 0 (base, eco1, eco2)
     - +3.8 (FF, each)
     - not recorded
     - 0 judged (each)
     - 83,098 placed (base), 1,145 of them spares; eco1 96, eco2 242 added and moved
     - 24 of 25 steps in 126 minutes; the failed one is eco1_metal's sign-off, its listed miss
   * - `018 <018_wide_floorplan.rst>`_
     - e9cc07a (derivative ``wide``: a read register in each channel)
     - floorplan trial of the derivative at placement and global route (six arrangements), two of them
       to GDS
     - +45.3 placed, +18.5 routed (flow, 36 um channels)
     - 0
     - +8.5 (FF, flow)
     - 218 gcells at placement; 3 gcell edges over the adjusted capacity in the flow's global route
     - 0 router violations
     - 86,787 logic cells and 1,146 spares
     - chosen: 36 um channels; ECO 1 grafted on the placement closes at +23.4 ps after repair
   * - `019 <019_wide_closing.rst>`_
     - 19c2d7c (derivative ``wide``, layout built at this commit)
     - derivative to GDS, whole sign-off of wide, wide_eco1 and wide_eco2; the base's final report on
       OpenRCX parasitics
     - +14.4 / +14.4 / +14.8 (sign-off: wide, wide_eco1, wide_eco2)
     - 0
     - +8.3 / +8.3 / +8.0 (FF)
     - 3 gcell edges in the flow's global route (wide)
     - 0 judged
     - 88,053 placed (wide)
     - ECO 1 reserve +185.0 ps (140 asked); base against derivative in ``019_design_table.rst``
   * - `020 <020_rtl_repair.rst>`_
     - 9f03da6 (RTL repair) and 7cacaef (the derivative's read gates)
     - every revision of both designs to GDS again and whole sign-off, hand-off views
     - +12.3 / +12.0 / +8.0 (sign-off: base, eco1, eco2); +5.0 / +5.0 / +5.0 (wide, wide_eco1, wide_eco2)
     - 0
     - +4.5 / +4.6 / +4.6; +8.8 / +8.8 / +8.3 (FF)
     - 0 (base), 2 gcell edges (wide) in the flow's global route
     - 0 judged
     - 83,924 placed (base), 90,670 (wide)
     - ECO 1 reserve +146.0 ps (base, 95 asked) and +163.1 ps (wide, 140 asked); loss at a random 42-bit
       mean 0.0078% in the packer's model, listed as a miss
