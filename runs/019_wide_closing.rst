019: the derivative wide to sign-off, with wide_eco1 and wide_eco2
===================================================================

The derivative of run 018 (36 um channels, a read register in each channel) was built from a clean
folder, signed off, and ECO 1 and ECO 2 were made on it by the same scripts as on the base. This run
also closes the findings of the review of release 1.2: the hold at the SRAM write data, the SRAM clock
balance and the two folds.

Hold at the SRAM write data
---------------------------

On the base of release 1.2 the flow's final report gave +8.5 ps of hold at FF at an SRAM's write data
(``wd_in[40]`` of bank 6, slice 3) where sign-off gave +3.8 ps. The worst path was timed with one input
changed at a time. Loading one corner or both, and the flow's SDC or ``constraints/tcu_func.sdc``, gave
the same figure. Only the parasitics moved it: the flow's report read the router's own extraction,
sign-off reads OpenRCX with the platform's via resistances (one extraction for all corners).

.. list-table::
   :header-rows: 1

   * - Timer and parasitics
     - Hold at ``wd_in[40]``, FF
   * - Router's extraction, both corners loaded, the flow's SDC (the final report)
     - +8.46 ps
   * - Router's extraction, the fast corner alone
     - +8.46 ps
   * - Sign-off's ``FF.spef``, the fast corner alone, the flow's SDC
     - +3.76 ps
   * - Sign-off's ``FF.spef`` and ``tcu_func.sdc`` in sign-off's own timer
     - +3.78 ps
   * - OpenRCX without the via resistances
     - +1.45 ps

OpenRCX reads the SRAM's clock branch (``clknet_3_1__f__015778_``) at 15.15 fF against 14.09 fF, with
1.1 fF more coupling, so the SRAM is clocked 5.6 ps later where its launching register is clocked
1.8 ps later. The two extractions differ net by net and not by a scale factor: over all 2,048
``wd_in`` pins, hold on OpenRCX parasitics is 2.4 ps lower on average, from -17.3 to +9.9 ps apart.
None of the router's extraction options came nearer than 7.97 ps.

The flow's final report now reads OpenRCX parasitics for each corner (``flow/rcx_extract.tcl``,
``flow/rcx_parasitics.tcl``), in both designs. On the base it gives +3.8 ps at FF, as sign-off does
(23 SRAM input pins under 10 ps), and setup +22.8 ps at SS against sign-off's +25.7 ps. The base's
layout does not change: rebuilt at commit 24bfcd5, its synthesized netlist, routed netlist and final
DEF are those of release 1.2 byte for byte. After the routed repair, the derivative repairs hold once
more on OpenRCX parasitics (``RCX_HOLD_REPAIR``), which the base leaves off to keep its layout. On the
derivative that round found +5.9 ps and added 7 buffers, and the next read +8.1 ps. Sign-off's hold at
FF went from +7.0 ps on the derivative built without the round to +8.3 ps with it.

SRAM clock balance and the folds
--------------------------------

Release 1.2's final clock report (router's extraction) put the base's 32 SRAM clock pins from 7.8 ps
before to 17.9 ps after the mean arrival at their launching registers at SS (mean +5.4 ps), and from
9.5 ps before to 4.4 ps after at FF (mean -2.9 ps), within the registers' spread of 38.5 and 35.0 ps.
On OpenRCX parasitics the same layout reads 22.9 and 9.6 ps at the worst (the table below). Wire
shapes in ``flow/metal_route.tcl`` are walked by one procedure now, and both synthesis scripts read the
kit's libraries from ``tools/synth_libraries.tcl``: ``make eco1-metal`` rebuilt after both folds gave
the same final DEF, spare netlist and routed netlist byte for byte.

Sign-off of wide
----------------

The first whole run, on the layout without the OpenRCX round, passed every check but one: the bench's
``random`` run, from random and all-ones starts in gate-level simulation, ran into its 800 us
watchdog. From those starts its rounds took other branches than from zeros and captured up to 2,043
lines, and each round reads its trace back over the link, about 250 ns a line. The same run on the
derivative's RTL from random starts also stopped at 800 us, and passed in 1 ms with a 2 ms watchdog
(``+watchdog_us=2000`` in the derivative's design file). The base's random run from the same start
captured 270 lines in its first round and ended at 145 us.

The second whole run (``signoff run signoff/tcu_wide.toml --record``, on the layout built at commit
19c2d7c)
ended in SIGNOFF PASS with 29 checks passed: setup +14.4 ps at SS and hold +8.3 ps at FF in mode func,
setup +301.5 ps in mode shift, IR drop 1.40% (8.8 mV) with every macro at 6.0 mW, power 59.3 mW on the
workload, DRC with no marker on the judged rules, LVS, equivalence, gate-level simulation, 100% of the
mutants caught in both draws, 100% of lines and 99.0% of branches covered. It was not run with the
release bars, which refuse ``--record`` in the same run. ``make eco1-reserve CONFIG=wide`` on its
parasitics: 791 registers, worst +185.0 ps, none under the derivative's 140 ps, and its self-test
fails at 400 ps. ``make CONFIG=wide check-floorplan check-targets scan-check equiv`` passed: SLVT 14.7%,
every comparator and bank gated, 24 chains of 568 to 651 flops each flushed, the routed netlist equal
to the RTL.

The base against the derivative
-------------------------------

``make design-table`` wrote this table. The base's column is the layout of release 1.2, with the
report of its whole sign-off run of run 017's tree in the working folder (its record check then failed
on the wire length alone, which was recorded again before the release) and the final reports of its
rebuild at commit 24bfcd5; the derivative's is the second whole run above. The SRAM pin figures are
``make macro-pins`` on each run's parasitics; setup and hold at the SRAM input pins count every input
but the clock.

.. include:: 019_design_table.rst

The placer did not keep every channel's read register in its own channel. By the median place of
each channel's 256 registers, channel 3's stand in channel 3 (394 um), channel 2's at the gap's edge of
channel 2 (291 um), channel 1's in the central gap (220 um) and channel 0's in channel 1 (140 um), so
channel 0's read wires cross the next pair's west macro. The read paths still meet timing, and the
SRAM outputs keep +284.3 ps of setup at SS.

The derivative takes 4,955 more placed cells than the base, most of them the 1,024 channel registers
with their select and scan, and more hold buffers end at SRAM pins (234 against 109), since each write
data register drives eight macro pins along the whole macro row. Its wire is 13% longer. Its macros'
power is lower by the macro Liberty's own part, which counts once a macro: 8 macros instead of 32,
beside the 48.0 mW that the limits state in both.
The SRAM clock pins stand within 12.1 ps of their launching registers at SS and 5.2 ps at FF, against
22.9 and 9.6 ps on the base (the base's figures on OpenRCX parasitics; 17.9 and 9.5 ps on the router's
extraction in its report of release 1.2).

ECO 1 and ECO 2 on the derivative
---------------------------------

``make wide_eco1`` grafted ECO 1's 95 cells onto the routed derivative (103 new cells at the end) and
``make wide_eco2`` ECO 2's 232 onto wide_eco1. The flow's reports on OpenRCX parasitics:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS
     - Hold at FF
     - ECO 1 endpoints at SS
   * - wide
     - +14.3 ps
     - +8.1 ps
     - +184.9 ps
   * - wide_eco1
     - +14.3 ps
     - +8.1 ps
     - +35.2 ps
   * - wide_eco2
     - +14.8 ps
     - +8.0 ps
     - +23.9 ps

ECO 1 took 150 ps of its endpoints' slack here, against 111 ps on the base, so the 140 ps reserve held
with 35 ps to spare. On sign-off's parasitics (``make wide_eco1-endpoints``) the 791 registers that ECO 1
changes went from +185.0 ps to +35.8 ps of setup at SS, and their hold at FF stayed at +34.9 ps.

wide_eco1's whole sign-off run (``--record``) ended in SIGNOFF PASS with 30 checks passed: setup
+14.4 ps at SS, hold +8.3 ps at FF, 103 cells added and 10 moved (113 of the 300 allowed), 20 resized,
none removed, and the frozen check held ports, pins and their order, outline, clock tree and the
supply layers above M7 to the derivative's.

wide_eco2's whole sign-off run (``--record``) ended in SIGNOFF PASS with 30 checks passed: setup
+14.8 ps at SS, hold +8.0 ps at FF, 232 cells added and none moved (232 of 300), 7 resized, held to
wide_eco1 by the frozen check. On sign-off's parasitics (``make wide_eco2-endpoints``) the registers that
ECO 2 changes, its own flops among them, end at +15.9 ps of setup at SS (+38.0 ps on wide_eco1) and
+31.1 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - Sign-off, ``--record`` runs
     - wide
     - wide_eco1
     - wide_eco2
   * - Verdict
     - PASS, 29 checks
     - PASS, 30 checks
     - PASS, 30 checks
   * - Setup at SS, func / shift
     - +14.4 / +301.5 ps
     - +14.4 / +300.6 ps
     - +14.8 / +294.5 ps
   * - Hold at FF
     - +8.3 ps
     - +8.3 ps
     - +8.0 ps
   * - Static IR drop
     - 1.40%
     - 1.40%
     - 1.40%
   * - Power on the workload
     - 59.30 mW
     - 59.31 mW
     - 59.35 mW
   * - Cells added, moved, resized
     - n/a
     - 103, 10, 20
     - 232, 0, 7
   * - Placed cells
     - 88,053
     - 88,156
     - 88,388 ``make wide_eco1-checks`` and ``make wide_eco2-checks`` passed: targets, floorplan,
24 chains each flushed (wide_eco2: 568 to 651 flops), and each routed netlist equal to its patched RTL.

Release bars
------------

After the records, ``wide`` and ``wide_eco1`` were run again in the working tree with the release bars
(``--release``, each into a folder of its own, the second started eight minutes after the first):
both ended in SIGNOFF PASS, with 30 and 31 checks passed, the record check among them (17 and 18
figures within 2% of the records above). The two runs side by side took the machine's memory to 44.8 GB of its 47 GB at their worst,
so ``make signoff`` keeps one sign-off run at a time.

Not run
-------

``make signoff`` for release 1.3, which builds and signs off every revision of both designs with the
release bars from a clean checkout, was not run: at about 35 minutes a sign-off run, one at a time, its
seven runs take over four hours. wide_eco2 was not run with the release bars.
