018: floorplan trial of the derivative wide
============================================

The derivative ``wide`` puts one 256x256 macro in each trace bank, eight macros in one row of four
facing pairs along the south edge, in the base's outline and pins. The width left beside the macros
goes to the four pin channels and the central gap, and the trial also decides where the write bus
and the read merge run. Each arrangement was placed and globally routed before the clock tree and
judged on the route check (``make grt``: overflowing gcells at a layer adjustment of 0.25, with
``-allow_congestion``) and on the placed paths at SS with ideal clocks (``make placed-timing``, ECO 1's
reserve taken off). The base's placement of release 1.2, timed the same way, is the reference.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Channel, gap
     - Overflowing gcells (macro row, gap, strip)
     - Placed WNS
     - ECO 1 endpoints
   * - Base, release 1.2
     - 19 um, 2 x 16 macros
     - 5 (4, 1, 0)
     - +40.5 ps
     - +68.1 ps
   * - A: one read register after the merge, placed freely
     - 24 um, 94.0 um
     - 1,576 (1,378, 1, 101)
     - -32.6 ps
     - +52.4 ps
   * - B: as A, write and read data registers in the central gap
     - 24 um, 94.0 um
     - 1,948 (1,781, 18, 41)
     - -137.3 ps
     - +68.6 ps
   * - C: as B
     - 32 um, 62.0 um
     - 689 (559, 8, 60)
     - -268.7 ps
     - +23.0 ps
   * - D: a register in each channel, merged one stage later
     - 24 um, 94.0 um
     - 338 (314, 2, 1)
     - +11.5 ps
     - +28.4 ps
   * - E: as D
     - 32 um, 62.0 um
     - 73 (62, 2, 0)
     - +8.0 ps
     - +8.0 ps
   * - F: as D
     - 36 um, 46.0 um
     - 218 (185, 14, 0)
     - +45.3 ps
     - +87.7 ps

A was synthesized and placed with the base's ECO 1 reserve of 95 ps, B to F with the derivative's
140 ps. In A the placer pulled the read merge and the write bus into the strip: the strip's walk
paths lost 73 ps against the base, and the tightest gcells stood at the bottom of channel 1, among the
``rd_out`` pins of bank 3. Holding the 512 data registers in a region of the central gap (B, C;
``flow/trace_region.tcl``) ran the merge along the macro row as the plan has it, but each far
channel's read path then crossed up to 150 um of row in one cycle behind a select that fans out to
256 gates (B: 137 ps short). In B the overflowing gcells along the south edge at channel 1 carried
``link_in_data`` nets, which suggests that the region kept the link logic out of the gap. With a register in each channel (D to F) the read pins end on flops
beside their macros and every long wire starts at a register: the strip's paths came back to the
base's, and the remaining overflow is horizontal, at the channels' south mouths and the gap's bottom,
where the channel words and the link nets meet.

ECO 1 on the placed derivative
------------------------------

``flow/eco1_trial.tcl`` grafted ECO 1 alone (the all-layer script's cells, synthesized for wide_eco1)
on the placements of E and F and timed ECO 1's endpoints at SS after global route, with ideal clocks.
With ``TRIAL_REPAIR=1`` the design is first repaired for setup as after the clock tree. On the base
of release 1.2 the same graft without repair gave -373.4 ps from +53.5 ps, so the unrepaired figure
says little; the repaired one is the test.

.. list-table::
   :header-rows: 1

   * - Placement
     - Without ECO 1, no repair
     - With ECO 1, no repair
     - Without ECO 1, repaired
     - With ECO 1, repaired
   * - E, 32 um
     - -34.3 ps
     - -257.0 ps
     - +16.2 ps
     - +12.3 ps
   * - F, 36 um
     - not run
     - not run
     - +30.2 ps
     - +23.4 ps

ECO 1 closes setup at SS on both placements once repaired.

Both to GDS
-----------

E and F were taken through the whole flow (``make final``, 8 threads). Both routed with no router
violation and no antenna violation. From the flow's final reports (extracted parasitics, both
corners):

.. list-table::
   :header-rows: 1

   * - Figure
     - E, 32 um
     - F, 36 um
   * - Global route
     - 1 gcell edge over the adjusted capacity by 1 track
     - 3 gcell edges over by 3 tracks
   * - Setup at SS, hold at FF
     - +0.2 ps, +8.1 ps
     - +18.5 ps, +8.5 ps
   * - ECO 1 endpoints at SS
     - +162.2 ps
     - +175.8 ps
   * - Hold at the SRAM input pins at FF
     - +9.4 ps
     - +15.2 ps
   * - Logic cells, of them hold buffers
     - 86,987, 799
     - 86,787, 677

F was chosen: 36 um channels and a central gap of 45.98 um, which still holds the link pin row
(32.6 um). Its build in ``build/tcu_wide`` from a clean folder at commit db335ff gave the same
reports as the trial. The base, rebuilt from the scripts of commit f76e3cf in a folder of its own,
gave the synthesized netlist, the routed netlist and the final DEF of release 1.2 byte for byte.

Not run: the trial of ECO 1 without repair on F, and a channel wider than 36 um, which would leave
the gap narrower than the link pin row.
