003: routed layout and a whole sign-off run, 9 comparators
==========================================================

The RTL and flow of commit e3c2f46 (``NUM_COMPARATORS`` = 9, setup repair after placement) went through the
whole flow to GDS in 5 minutes on eight threads, and then through a whole sign-off run,
``signoff run signoff/tcu.toml -j 8``, in 31 minutes.

Flow results
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 71,044 (13,822 registers)
   * - Placed cells without taps
     - 80,151 in the sizing placement; 87,494 after the tree and routing, hold buffers included
   * - Placed setup at SS
     - WNS +65.4 ps, TNS 0; worst ECO 1 endpoint +65.4 ps (``g_counter[2].u_counter/distance_upper[24]``)
   * - Routed (flow, extracted)
     - setup +15.2 ps at SS, hold +10.3 ps at FF, hold at the SRAM pins +10.3 ps
   * - Die
     - 457.2 x 132.0 um, utilization 59.3% after routing
   * - Global and detailed route
     - no overflow, 0 router violations

Sign-off
--------

Twenty checks passed, among them slack (36 items: setup +26.8 ps at SS, hold +7.4 ps at FF), clocks
(skew 18.8 ps), electrical, sdc, constrained, exceptions, equiv, rtl, structure, placement, macros, grid,
routing and lvs. These failed::

    FAIL  bench       test=counters,seed=5: wrap event held for one valid group: the case needs bp 1 slot 4
                      test=sequencer,seed=6: breakpoint in each slot: the case needs bp 1 slot 0
    ERROR coverage, mutants   the same two runs fail with no mutant
    FAIL  gatesim     the same two runs on the synthesized netlist; every run on the final netlist:
                      scan_out 9d0d62 in functional use
    ERROR power, ir   the workload fails on the final netlist: scan_out d9cff2 in functional use
    FAIL  crossings   reset/core_rst_n: stage 1 of 2 (u_core_reset.rst[0]) must feed one flip-flop ...
    FAIL  drc         M7.W.2: 220 of 'Max. horizontal width of M7 : 640nm'
                      V6.S.1-2-3: 2478 of 'Min. spacing between V6 : 45nm'
    ERROR record      runs/signoff.csv has no row for tcu

Diagnosis and fixes
-------------------

* The bench named comparators 9 and 10 in two directed cases, which a build of 9 comparators lacks
  (commit 55d83b2 moved them to comparators 7 and 1).
* The bench expected ``scan_out`` to be 0, which holds only for the RTL's tie. The stitched netlist drives
  it from each chain's last flop, so the interface now says so and the bench no longer checks it.
* Synthesis built the test-mode reset select with a consensus term, which left the raw reset pin a path to
  the reset tree registers with ``test_mode`` at 0. The select is now two instantiated kit cells. The
  Gray pointer entry also names the debug FIFO reset as a gate of its synchronizers.
* The DRC markers lie in the power grid's connections between the M6 straps and the M8 mesh. They are the
  next change to the grid script.
* ``record`` needs a run with ``--record`` on a layout that passes.
