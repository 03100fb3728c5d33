Integration notes
=================

One ``tcu`` stands in each core tile between the reorder buffer (north) and the L2 controller (south).
This page gives what the tile needs to place, connect, time and bring up the block. Port functions,
packets and registers are in *Rila-TCU interface*.

Revisions
---------

The block comes in three revisions with the same outline, pins, pin order, grid and clock tree, so
any of them drops into the same place in the tile.

.. list-table::
   :header-rows: 1

   * - Revision
     - Function
     - Made from
   * - ``base``
     - as *Rila-TCU interface* describes the base revision
     - the RTL, through the whole flow
   * - ``eco1``
     - the first breakpoint of a group ends the walk of that group (Walk after a breakpoint)
     - a script on the routed database of ``base``
   * - ``eco2``
     - ``eco1``, and ``CTR_CONTROL`` bit 7 (HOLD) stops a counter at 0xFFFF_FFFF (Counter hold)
     - a script on the routed database of ``eco1``

Software tells them apart only by behaviour, since ``ID`` is the same in all three. A tile that needs
either change takes ``eco2``, which holds both. ``eco1`` serves where the counter hold must not be
present, and ``base`` where neither change is wanted. The results of each revision are under
`Results`_.

The derivative ``wide``
~~~~~~~~~~~~~~~~~~~~~~~

A second product builds the block with one 256x256 SRAM in each trace bank (*Rila-TCU design
specification*, Derivative with the wide trace-buffer macro), in revisions ``wide``, ``wide_eco1`` and
``wide_eco2`` with the functions of ``base``, ``eco1`` and ``eco2``. It is the same block to the
tile: the same outline, pins and pin order, the same supply straps and feed points, and the same
ports' budgets, so it drops into the same place. ``make handoff`` holds its abstract's pins and pin
order to the base's. What differs for the integrator is the timing models, since the derivative has
its own layout, clock tree and insertion delays, and the abstract's obstructions, which cover the
die on the same layers but come from the derivative's wiring. The trace read latency inside the
block is one cycle longer, which the link's response words do not show. Its figures are in
*Results*, and its views in ``handoff/wide``, ``handoff/wide_eco1`` and ``handoff/wide_eco2``.

Placement and pins
------------------

The block is a hard macro of 458.136 x 132.3 um with its long edges facing the neighbours. Signal pins are
on M5 on the north and south edges and on M4 on the west edge. No signal crosses M8 or M9 over the block,
and the east edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbour
   * - North
     - ``ret_valid``, ``ret_record``, ``bp_req``, ``bp_slot``
     - reorder buffer and microcode sequencer
   * - South
     - ``link_*``
     - debug link hub beside the L2 controller
   * - West
     - ``core_clk``, ``dbg_clk``, ``core_rst_n``, ``dbg_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - tile clock, reset and test distribution

.. list-table:: Pins by edge (all revisions)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span along the edge
     - Pitch
   * - North
     - M5
     - 394
     - 3.900 to 454.236 um
     - 1.104 or 1.152 um
   * - South
     - M5
     - 68
     - 212.988 to 245.148 um, at the centre
     - 0.480 um
   * - West
     - M4
     - 54
     - 87.900 to 130.428 um (y)
     - 0.768 or 0.816 um

The retirement inputs run along the north edge slot by slot, each slot's ``ret_valid`` bit ahead of its
record, and ``bp_req`` and ``bp_slot`` stand at the centre of that edge. The pin order along each edge
(edge, layer, position and port bit) is committed with the block's abstract and timing models in
``handoff/REVISION/pin_order.txt``, and the neighbours order their own pins by it. The three files list
the same pins at the same places, and the sign-off command's frozen check holds eco1 and eco2 to the
pins and pin order of the revision that each starts from. *Hand-off views* describes the views and the
rest of the hand-off.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``ret_valid``, ``ret_record``
     - core_clk
     - arrive within 430 ps of the clock edge
   * - ``bp_req``, ``bp_slot``
     - core_clk
     - 475 ps left for the path to the microcode sequencer's register
   * - ``link_*``
     - dbg_clk
     - 1.14 ns in and out
   * - ``scan_in``, ``scan_out``
     - both, shift mode
     - 3.0 ns in and out at 100 MHz

Budgets count from the mean arrival of the clock at the block's registers, so the tile balances its clock
to the block's clock pins as it would to any other sink. Every port is characterized with a BUFx4 driver
and a 4 fF load. The timing models leave that driver out, so that the tile's own driver is counted once.

Clock insertion delay
---------------------

The tile's clock plan must allow for the delay from each clock pin to the block's registers. The mean
arrival at the registers below is what the port budgets count from. The tree is the same in every
revision of a design, since the ECOs add no clock buffer.

.. list-table:: Mean clock arrival at the registers of the base (its sign-off run of run 020) and skew at SS (the flow's final clock report)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
     - Skew at SS
   * - core_clk
     - 434.6 ps
     - 327.5 ps
     - 266.4 ps
     - 33 ps
   * - dbg_clk
     - 357.7 ps
     - 267.9 ps
     - 216.4 ps
     - 8 ps

The derivative's mean arrival is 441.4, 330.7 and 267.9 ps on ``core_clk`` and 340.3, 255.9 and 208.2
ps on ``dbg_clk`` at SS, TT and FF, with 31 and 8 ps of skew at SS. In functional mode every register on
a port path is within 13.8 ps of its clock's mean at every corner in the base and 13.2 ps in the
derivative (sign-off's clocks check, run 020). The SRAM clock pins stand within 24.1 ps at SS and 16.3 ps
at FF of the registers that launch their inputs in the base, and within 14.2 and 8.9 ps in the
derivative, on OpenRCX parasitics in the flow's final clock report (run 020).

Power
-----

The block's supply pins are its M9 straps, 42 for ``VDD`` and 43 for ``VSS``, 10.8 um apart for each net,
which end 1.071 um inside the north and south edges. The tile's grid joins them at both ends, on the
north and south edges. The sign-off runs feed every strap of both nets at both ends (the 170 points of
``power.sources`` in the sign-off configurations, which ``make power-sources`` lists from the floorplan). Fed there, the block's own static drop on the
workload is 1.55% of the supply (9.8 mV) on each rail in the base (run 020), inside the 2% that the
specification gives it, with every SRAM macro taken at 1.5 mW, and 1.50% (9.5 mV) in the derivative with
every macro at 6.0 mW. The tile's drop up to those points comes on top. Power on the workload is 63.3 mW
at SS in the base, of which 53.3 mW are the SRAM macros' figure (48.0 mW of it the 1.5 mW that the
limits state for each of the 32 macros) and 10.0 mW the standard cells, the spare cells among them, and
59.4 mW in the derivative, of which 49.3 mW are the macros' and 10.1 mW the standard cells'.

Clocks and resets
-----------------

core_clk and dbg_clk are asynchronous, at most 1.05 GHz and 350 MHz. The block is specified only with a
core_clk period shorter than the dbg_clk period minus 476 ps, so core_clk above 420 MHz at dbg_clk 350 MHz:
a debug reset resets the debug FIFO halves two dbg_clk cycles after asking the core side to stop, and the
core side must first sample that request within two core_clk cycles (one of them metastability) plus the
952 ps crossing budget, since its last request FIFO decision uses a pointer sampled at that edge.
The two resets may be asserted and released in any order and at
any time, each for at least its minimum length. At power-on both are asserted together. ``test_mode`` and
``scan_en`` are 0 in functional use and both 1 during scan shift. Each reset enters its domain through a
two-flop synchronizer, which ``test_mode`` bypasses, so the tile drives the resets from its own reset
logic and needs no synchronizer of its own.

Scan
----

Every flop is a scan flop on one of 24 chains, ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 21 shift
on core_clk and chains 22 and 23 on dbg_clk, at 100 MHz, with ``test_mode`` and ``scan_en`` at 1. The
chains hold 559 to 586 flops in base and eco1, stitched again after the clock tree leaf by leaf. Each of
the 32 flops that eco2 adds joins a chain that passes its own clock leaf, so its chains hold 559 to 588
flops. The derivative's chains hold 567 to 647 flops, and 567 to 648 in wide_eco2 (run 020). The chain
list of each revision is written by the flow (``scan_chains.txt`` beside its database) and ``make
scan-check`` shifts a pattern through every chain of the routed netlist.

Breakpoint handshake
--------------------

``bp_req`` is a one-cycle pulse five core cycles after the group that fired it, and ``bp_slot`` names the
first slot of that group that fired a breakpoint. The microcode sequencer samples them at the next edge,
inside its hold window of six cycles.

Bring-up
--------

After reset the host reads ``ID`` to learn the comparator count, clears ``STATUS.CORE_RESET``, writes the
comparators, arcs and counters, and sets ``CONTROL.SEQ_ENABLE``. Trace is read with TRACE_READ from the
oldest surviving sync line, which ``TRACE_STATUS`` locates.

Results
-------

Each revision of both designs passed a whole run of the sign-off command in run 020, on the layouts
after the RTL repair. No release has been made of them yet, so none of these runs used the release
bars. The table is written from those runs' reports by ``scripts/results_table``. The frozen figures
count the standard cells that each ECO changed against the revision that it starts from, fill and taps
aside.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - eco1
     - eco2
     - wide
     - wide_eco1
     - wide_eco2
   * - Sign-off verdict
     - PASS, 29 checks passed
     - PASS, 30 checks passed
     - PASS, 30 checks passed
     - PASS, 29 checks passed
     - PASS, 30 checks passed
     - PASS, 30 checks passed
   * - Setup at SS, func
     - +12.3 ps
     - +12.0 ps
     - +8.0 ps
     - +5.0 ps
     - +5.0 ps
     - +5.0 ps
   * - Setup at SS, shift
     - +324.2 ps
     - +324.2 ps
     - +322.3 ps
     - +199.5 ps
     - +198.6 ps
     - +197.9 ps
   * - Hold at FF, func
     - +4.5 ps
     - +4.6 ps
     - +4.6 ps
     - +8.8 ps
     - +8.8 ps
     - +8.3 ps
   * - Hold at FF, shift
     - +4.5 ps
     - +4.6 ps
     - +4.6 ps
     - +8.8 ps
     - +8.8 ps
     - +8.3 ps
   * - Static IR drop
     - 1.55%
     - 1.55%
     - 1.55%
     - 1.50%
     - 1.50%
     - 1.50%
   * - Power on the workload
     - 63.3 mW
     - 63.3 mW
     - 63.4 mW
     - 59.4 mW
     - 59.4 mW
     - 59.5 mW
   * - Equivalence, netlist to RTL
     - proved
     - proved
     - proved
     - proved
     - proved
     - proved
   * - Cells added
     - n/a
     - 105
     - 224
     - n/a
     - 105
     - 232
   * - Cells moved
     - n/a
     - 34
     - 1
     - n/a
     - 22
     - 0
   * - Added and moved (limit 300)
     - n/a
     - 139
     - 225
     - n/a
     - 127
     - 232
   * - Cells resized
     - n/a
     - 151
     - 43
     - n/a
     - 107
     - 9
   * - Cells removed
     - n/a
     - 0
     - 0
     - n/a
     - 0
     - 0

Slack at SS and FF, power and the hand-off models count paths through the SRAM macros on the macro's
typical view, derated by 10%, so wherever such a path sets a figure, that figure is an estimate.

