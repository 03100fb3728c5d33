017: release 1.2, the all-layer ECOs on the base with spares
=============================================================

Run 016 left the all-layer eco1 short of setup on the base with spares (commit 84a7b28), so eco2 was
not made again and no ``make signoff`` was run. This run finds the cause in the ECO script's timing,
closes eco1 and eco2 on that base, and makes release 1.2 by ``make signoff`` from a clean checkout.
The base is that of run 016: commit 84a7b28 and every later commit build the same DEF and netlist
(compared line for line after a rebuild of commit a27bb6f).

eco1 on the base with spares
----------------------------

The flow's constraints load ECO 1's 27 taps and 5 open flags with the gates that ECO 1 was to add,
6 and 12 fF (``set_load`` on the nets, ``constraints/tcu_flow.sdc``). A load set on a net stands in for
the capacitance of its wire in timing, and the ECO script read the base's constraints with these
lines, so each flag was timed with its stand-in load in place of the wire to the new gates. The
flow's routed report of each step (``6_timing.rpt`` of ``make eco1``), and the sign-off command's
slack where it ran:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS, flow
     - Sign-off
   * - Run 016, commit 84a7b28
     - -25.9 ps (188 ends)
     - not run
   * - The open flags' loads in the new gates on a buffer of their own beside the flag's driver
     - -19.0 ps
     - not run
   * - The breakpoint flags' too (``eco_split_taps``)
     - -3.5 ps (3 ends)
     - not run
   * - Loads set to 0 in ``eco1_signoff_terms`` (a744e9b)
     - +14.8 ps, ECO 1 endpoints +26.1 ps
     - -2.1 ps at one endpoint
   * - Constraints read without the loads (fd06b20)
     - +14.8 ps (a comparator path of the base), ECO 1 endpoints +25.7 ps
     - +25.0 ps, every check but the record passed

The split came from the worst path of run 016: the open flag of slot 4, a NOR2, drove its three gates
of the base and nine new mask gates up to 18 um off, and the walk goes on through it to the open flag
of slot 5. With the splits, eco1 adds 86 cells. Setting the loads to 0 was wrong: a zero load also
stands in for the wire, so the open flag of slot 3 was timed at 5.4 fF where sign-off extracted
14.0 fF (9.5 fF of it wire), and sign-off found one endpoint 2.1 ps short behind it. No command takes
a net's load off, so ``flow/eco1.tcl`` now loads a copy of the base's SDC without those 32 lines
(``eco_start_constraints`` in ``flow/eco_graft.tcl``). On its own wire the slot-3 flag carries
15.2 fF, and the ECO's repair sized its driver from INVx1 to INVx2.

eco2
----

The base holds its port nets since commit 84a7b28, and the scan_en port's net drives only the port's
input buffer; the graft stopped on it (ODB-0373). Each new scan flop now takes the scan enable of the
nearest scan flop of the start once it is placed (``eco_scan_enables``). ``make eco2`` then added 224
cells, the flow's report gave setup +15.1 ps at SS and hold +8.0 ps at FF, and ``make eco2-checks``
passed: 24 chains of 557 to 598 flops, each flushed, and the netlist proved equal to its RTL.

eco1_metal
----------

The budget step of ``make eco1-metal`` keeps the stand-in loads, which estimate the change's gates and
wires on the taps; without them the mapped logic came out slower and the flow's report fell to
-421.3 ps. With them, and the rewired layout timed on its own wires, the layout is the one of run 016
byte for byte (the same DEF hash), whose sign-off stands at -222.3 ps; the flow's report on it moved
from -217.2 to -269.1 ps, since it now times the rewired taps on their wires instead of the stand-in
loads. eco1_metal stays open under its row in ``signoff/pending``.
