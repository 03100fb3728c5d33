Integration notes
=================

One ``tcu`` stands in each core tile between the reorder buffer (north) and the L2 controller (south).
This page gives what the tile needs to place, connect, time and bring up the block. Port functions,
packets and registers are in *Rila-TCU interface*.

Placement and pins
------------------

The block is a hard macro with its long edges facing the neighbours. Signal pins are on M5 on the north and
south edges and on M4 on the west edge. Power enters on M9 at both ends of every strap, on the north and
south edges, where the tile's grid continues. No signal crosses M8 or M9 over the block.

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

The pin order along each edge is written by the flow into ``build/tcu/pin_order.txt`` (edge, layer,
position and port bit), which the neighbours use to order their own pins.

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
and a 4 fF load.

Clocks and resets
-----------------

core_clk and dbg_clk are asynchronous. The two resets may be asserted and released in any order and at
any time, each for at least its minimum length. At power-on both are asserted together. ``test_mode`` and
``scan_en`` are 0 in functional use and both 1 during scan shift.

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
