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
by the equivalence checker, from reset, with those of ed329e9 as the golden. It found ``COUNTER_STATUS`` of
counter 6 differing after 628 cycles: the single subtraction that 890aafc used for a THRESHOLD write took
the held count plus its pending carry as a 33-bit sum, where the true count wraps at 2^32. Commit 2cc0eb4
flips the top bit of the difference where that sum wraps, as before, and commit 207c31e adds THRESHOLD
writes in each cycle around a wrap of the whole count to the trigger unit bench; the bench fails on the
counter of 890aafc (two mismatches at seed 1) and passes on 2cc0eb4. Neither bench had reached the case
before.

After the fix, the equivalence checker found no further difference but gave no proof either: it ended
without a verdict after 843 s, having found no relation between the registers. The old and new walk differ
in states that reset never reaches (a state register that is not one-hot), which a proof from reset has to
exclude. A bounded check and a PDR proof of the same pair by SymbiYosys did not finish (bounded check still
at step 5 after 15 minutes, PDR stopped by hand at 20 minutes). A register-matched comparison in Yosys
(``equiv_make``, ``equiv_simple``, ``equiv_induct``), with the state register forced one-hot in both
copies, was still in ``equiv_simple`` when its 40-minute limit ended it. The new walk is therefore not
proved equal to run 006's; what stands is the top-level bench (16 items), the trigger unit bench (with the
new case) and the routed netlist's proof against the new RTL (sign-off equiv and rtl).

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

Hold buffers
------------

The routed layout of 207c31e holds 6,343 hold buffers, 7.2% of its 88,533 logic cells. The flow's repair
names every buffer that it adds for hold ``hold*``. Of these, 4,515 come from the repair after the clock
tree and 1,828 from the repair on extracted parasitics after routing, as the two stages' logs also report.
A listing of the cells in ``3_place.odb``, ``4_cts.odb`` and ``5_2_route.odb``, made once and not kept,
showed no other cell added by routing and no ``hold*`` cell before the tree.

``scripts/hold_buffers.tcl`` reads the database and walks the netlist without timing. From each hold
buffer it follows the net forward through buffers and inverters (some of the setup repair's inverters sit
on these paths) to the pins where the path ends, and back to the port or cell output where it starts.
The clock is the port reached from the end's clock pin back through the tree and its clock gates, and the
unit is the first part of the end's instance name. An end at a gate input is followed on through the logic
to the registers and SRAM pins behind it, which give the clock and unit. A buffer whose every end is a scan
flop's SI pin sits on a scan shift path, which comes from ``scan_in`` or from the previous flop of the
chain. A buffer with no SI end sits on a functional path, counted at an SRAM pin if any end is one, else at
a D pin if any end is one, else at a gate input. The script exits with code 1 on a database without hold
buffers and on any end, start or clock that it has no rule for. It did so on ``3_place.odb`` and on three
copies of ``6_final.odb`` edited to leave one hold buffer driving nothing, to end a chain at a scan-enable
pin and to cut an SRAM's clock.

It ran from the project's root in the layout tool that ``LAYOUT_EXE`` names in ``tools/tools.mk``, with two
threads, on the database of the sign-off above. A second run on ``4_cts.odb`` gave the buffers of the repair
after the tree, and the last column of the first table below is the difference of the two::

    DB=build/tcu/results/asap7/tcu/base/6_final.odb OUT=build/tcu/hold_buffers.txt \
        $LAYOUT_EXE -threads 2 -exit scripts/hold_buffers.tcl

OpenROAD 26Q2 does not read this database (schema revision 0.139 against its 0.129). As a cross-check the
same script ran in OpenROAD on ``6_final.def``, with the cell and SRAM LEFs read in place of ``read_db``,
and gave the same line for every buffer. No timing is read, so ``6_final.sdc`` is not needed; its clocks
are the ports ``core_clk`` and ``dbg_clk``.

The build records no commit. Each stamp in ``build/tcu/stamps`` holds a hash of its stage's inputs, and we
computed these hashes again for the committed trees. The synthesis stamp matches 2cc0eb4, 207c31e and
every later commit up to 21bff83, whose RTL and flow inputs are the same, and not 3cbe162. Each later stamp
matches the database that the stage before it left. The database therefore comes from the RTL and flow of
207c31e, though a change to a file that no stamp lists would not show.

.. list-table:: Hold buffers of ``6_final.odb`` by capture clock and path kind
   :header-rows: 1

   * - Path kind
     - core_clk
     - dbg_clk
     - All
     - Added after routing
   * - Scan shift, from ``scan_in``
     - 1
     - 4
     - 5
     - 1
   * - Scan shift, chain link between flops
     - 3,906
     - 41
     - 3,947
     - 1,377
   * - Functional, D pins
     - 1,752
     - 2
     - 1,754
     - 218
   * - Functional, SRAM pins
     - 459
     - 0
     - 459
     - 193
   * - Functional, gate inputs
     - 73
     - 42
     - 115
     - 13
   * - Both scan and functional ends
     - 63
     - 0
     - 63
     - 26
   * - All
     - 6,254
     - 89
     - 6,343
     - 1,828

Scan shift paths hold 3,952 of the buffers (62%) and functional paths 2,328 (37%). Over the design, 3,443
of the 13,654 scan flops have their SI pin behind a chain-link hold buffer. The 63 buffers with both kinds
of ends sit where one flop output feeds the next flop's SI pin and a functional pin as well, 45 of them
inside u_ingress; the walk cannot tell which of those ends needed the buffer.

.. list-table:: Functional hold buffers by unit
   :header-rows: 1

   * - Unit
     - Clock
     - D pins
     - SRAM pins
     - Gate inputs
   * - u_ingress
     - core_clk
     - 1,738
     - 0
     - 0
   * - u_trace_buffer
     - core_clk
     - 1
     - 459
     - 73
   * - u_packer
     - core_clk
     - 10
     - 0
     - 0
   * - u_compressor
     - core_clk
     - 3
     - 0
     - 0
   * - u_link
     - dbg_clk
     - 2
     - 0
     - 42
   * - u_sequencer, g_counter, g_comparator, u_config
     - core_clk
     - 0
     - 0
     - 0

Of the D-pin buffers in u_ingress, 1,528 start at the ``ret_record`` ports, and the 42 at u_link's gate
inputs start at ``link_in_data``. 464 hold buffers end at SRAM (``fakeram_256x64``) pins, the 459 above and
5 with both kinds of ends, most of them on write data (``wd_in``). Another 79 reach SRAM pins only through
the gates in front of them (the 73 gate-input buffers of u_trace_buffer and 6 with both kinds of ends).

What this means for an ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 1 is to be a script on the routed database, so the repair that follows it is the routed one, on
extracted parasitics with a 10 ps hold margin. After this layout's repair every hold check has at least
+14.6 ps at FF in the flow's final report, so that repair adds buffers only where the ECO's own cells or
wiring bring a path under 10 ps, and each of them counts against the 300 cells.

New flops are where this is likely. Every flop in the design is a scan flop, and a new one stitched into a
chain makes a new link from the previous flop's QN pin to its SI pin, with no logic between, where clock
skew alone decides hold. Such links took 576 hold buffers for the 1,160 scan flops of g_counter, 804 for
the 1,476 of g_comparator and 201 for the 977 of u_sequencer, so an ECO should plan on about one hold
buffer for every two new flops in a counter and one for every five in the sequencer. The routed repair
alone put 1,377 of its 1,828 buffers on such links. A flop left off the chains needs no link but is not
scanned.

New logic in front of the registers that ECO 1 changes is more likely to need setup repair than hold
repair. No hold buffer sits on a functional path of u_sequencer, g_counter or g_comparator, which suggests
that their register-to-register paths carry enough logic for hold at this skew, and the ECO's masks and
selects add to those paths. A new register fed straight from another register, such as a copy of a state
bit, is the exception: it is a short path like a chain link and should be expected to take hold buffers.
The functional hold buffers sit at the ``ret_record`` inputs of u_ingress and at the SRAM pins of
u_trace_buffer, which ECO 1 does not touch.