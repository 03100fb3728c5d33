007: the ECO 1 reserve met, 8 comparators, whole sign-off
==========================================================

Run 006 left the 786 endpoints then counted for ECO 1 at +37.2 ps after routing, 302 of them under the
95 ps reserve (specification, Late changes). Their worst paths ran through each slot's count flag, an
adder of the flags of slots 3 to 5, and four select levels in the counter.

What changed
------------

* RTL (890aafc): for each state that starts slots 1 and 2 and slots 3 to 5, the sequencer works out
  ahead how many slots each counter counts there, one-hot, and the capture of that part; the last
  selections by the state hand these to the counters, so no adder follows the chain. The state number
  travels in binary, the event term picks the arc's fields before the events arrive, and a host write
  joins the counter's last selection.
* Constraints and flow (3eced19): ``constraints/tcu_reserve.tcl`` names the 794 registers that ECO 1
  changes (the counters' event registers had been left out of the count of 786), and the flow's SDC
  gives their clock pins 95 ps more setup uncertainty, so that every repair works for the reserve. The
  placed and routed reports take it off again.
* Synthesis (3aa2bc8): the same registers get a 95 ps path margin.
* 8 comparators (3cbe162), below.
* A counter fix (2cc0eb4) and a unit-bench case (207c31e), below.

Runs
----

.. list-table::
   :header-rows: 1

   * - Commit, comparators
     - Placed cells (no taps)
     - Routed setup SS / hold FF (flow)
     - Worst ECO 1 register, routed (flow)
   * - 3aa2bc8, 9
     - 81,707
     - +36.1 / +13.3 ps
     - +119.7 ps, none under 95 ps
   * - 3aa2bc8, 8 (placement only)
     - 80,657
     - not routed
     - not routed
   * - 3cbe162, 8
     - 80,657
     - +31.8 / +14.4 ps
     - +114.0 ps, none under 95 ps
   * - 207c31e, 8
     - 79,742
     - +34.4 / +14.6 ps
     - +111.8 ps, none under 95 ps
   * - 207c31e, 9 (placement only)
     - 83,903
     - not routed
     - not routed

With the reserve in the flow, 8 comparators come nearer 80,000 placed cells than 9 at both commits, so the
build went to 8 (``NUM_COMPARATORS`` is a default of ``rtl/tcu.sv``; with the new walk the bench passed at 8, 9
and 28, and other sizes were not run).

Whole sign-off of 3cbe162 (``signoff run signoff/tcu.toml -j 8 --record``, 30 minutes) ended in SIGNOFF
PASS (28 checks; setup +40.6 ps at SS, hold +11.9 ps at FF). It was not kept: during that run the
equivalence of the new walk with the old one, below, found a difference.

Equivalence of the walk with run 006's
--------------------------------------

The sequencer and the eight counters of 890aafc, in a wrapper of their own, were synthesized and compared
by eqcheck, from reset, with those of ed329e9 as the golden. It found ``COUNTER_STATUS`` of counter 6
differing after 628 cycles: the single subtraction that 890aafc used for a THRESHOLD write took the held
count plus its pending carry as a 33-bit sum, where the true count wraps at 2^32. Commit 2cc0eb4 flips the
top bit of the difference where that sum wraps, as before, and commit 207c31e adds THRESHOLD writes in
each cycle around a wrap of the whole count to the trigger unit bench; the bench fails on the counter of
890aafc (two mismatches at seed 1) and passes on 2cc0eb4. Neither bench had reached the case before.

After the fix, eqcheck found no further difference but gave no proof either (INCONCLUSIVE after 843 s:
no relation between the registers was found). The old and new walk differ in states that reset never
reaches (a state register that is not one-hot), which a proof from reset has to exclude. A bounded check
and a PDR proof of the same pair by SymbiYosys did not finish (bounded check still at step 5 after 15
minutes, PDR stopped by hand at 20 minutes). A register-matched comparison in Yosys (``equiv_make``,
``equiv_simple``, ``equiv_induct``), with the state register forced one-hot in both copies, was still in
``equiv_simple`` when its 40-minute limit ended it. The new walk is therefore not proved equal to run 006's; what
stands is the top-level bench (16 items), the trigger unit bench (with the new case) and the routed
netlist's proof against the new RTL (sign-off equiv and rtl).

Whole sign-off of 207c31e
-------------------------

``signoff run signoff/tcu.toml -j 8 --record``, 30 minutes::

    SIGNOFF PASS tcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` (15 figures). During the run one proof process of the mutants check (mutant
20) was ended by mistake; that mutant's verdict is "caught" by the bench, and the check's counts are those
of the function check on the same RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, sign-off
     - +44.0 ps (func); +356 ps in shift
   * - Hold at FF, sign-off
     - +14.3 ps
   * - ECO 1 registers at SS, on sign-off's parasitics (``make eco1-reserve``)
     - 794, worst +122.2 ps (``arc_condition[75]``), none under 95 ps
   * - Clock skew, latency, clock-pin slew
     - 19.4 ps, 423 ps, 35.0 ps
   * - Port registers from the mean clock arrival
     - 8.3 ps at most
   * - Static IR drop
     - 1.79% (11.3 mV)
   * - Power on the workload
     - 69.7 mW (leakage 5.2 mW)
   * - DRC markers on the judged rules
     - 0 (129 of 644 windows)
   * - Placed cells after routing, die
     - 88,646; 457.3 x 132.3 um, utilization 59.4%
   * - Flow, extracted: setup SS, hold FF, hold at the SRAM pins
     - +34.4 ps, +14.6 ps, +15.8 ps over 2,368 checks
   * - Hold buffers
     - 6,343
   * - Mutants, coverage
     - 29 of 30 and 18 of 20 caught; lines 100%, branches 99.0%

make signoff from a clean checkout
----------------------------------

``make signoff`` on commit 9e5bf65 cloned the repository beside this one, built it to GDS and ran the
sign-off command and the project's own checks, in 32 minutes. Every step passed (11 of 11): the sign-off
command ended in SIGNOFF PASS with 29 checks, its record check finding all 17 figures within 2% of the
row that this run wrote, and ``eco1-reserve``, ``check-floorplan``, ``check-targets``, ``equiv`` and
``scan-check`` passed with their self-tests. The layout was the same as this run's: worst ECO 1 register
+111.8 ps in the flow's report and +122.2 ps on sign-off's parasitics.

ECO 1 on a trial basis
----------------------

``make eco1-trial`` applies ``eco/eco1_trial.patch`` (rewritten for the new walk: a mask inside each part,
worked out with it, a block of whole parts behind a breakpoint, and the state of the first breakpoint slot)
to a copy of the RTL of 207c31e, and synthesizes, places and routes it with the same flow, reserve
included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 207c31e
     - ECO 1 trial
   * - Synthesis estimate against the clock, 95 ps margin at the ECO 1 registers
     - met, 6 ps to spare
     - missed by 72 ps
   * - Synthesized cells
     - 72,238
     - 73,427
   * - Worst ECO 1 register, placed (ideal clocks)
     - +63.3 ps
     - +65.7 ps
   * - Worst ECO 1 register, routed (flow)
     - +111.8 ps
     - +111.9 ps
   * - Routed setup SS, hold FF (flow)
     - +34.4, +14.6 ps
     - +33.6, +14.1 ps
   * - Logic cells after routing
     - 88,533
     - 90,602

The synthesis estimate puts the patch's cost on these registers at about 78 ps, inside the 95 ps reserve;
laid out again from scratch, the patched design keeps the reserve as well. On commit 3aa2bc8 the same
trial (then against the walk of 890aafc) cost 15 ps in the estimate and routed at +112.2 ps. What this
does not show: the trial re-synthesizes and re-places the whole block, while the ECO itself is to be a
script on the frozen routed database. As written, the patch's masks repeat for each of the eight states
that start a part, so grafted as it stands it would likely take more than the 300 cells that the plan
allows; the ECO revision still has to be sized.
