Implementation flow
===================

The tcu level is built flat, from the RTL to a placed and globally routed layout, by the
top-level Makefile. Synthesis runs on its own. Floorplan and placement run as stages of
OpenROAD-flow-scripts for the ASAP7 platform, with our own Tcl hooks in ``flow/`` for every step
that shapes the block. The tools behind each step are listed in ``tools/README.rst``.

Stages
------

Each stage keeps its database under ``build/tcu/results/asap7/tcu/base/``. A stage is redone only
when the content of its inputs changes: a stamp file under ``build/tcu/stamps/`` holds a hash of
the inputs and is rewritten only when that hash changes, so a fresh checkout and an edit that
leaves a file as it was behave alike.

=========================== ============================================== ================================
Target                      What it does                                   Result
=========================== ============================================== ================================
``make synth``              synthesis at the slow corner                   ``build/tcu/synth/tcu.v``
``make floorplan``          die, pins, scan swap, macros, taps, power grid ``2_floorplan.odb``
``make place``              placement, scan stitch, repair, legalization   ``3_place.odb``
``make grt``                global route of the placed design              ``route_check.rpt``
``make placed-def``         the placed design as DEF                       ``build/tcu/placed.def``
``make picture``            layout picture of the placed DEF               ``build/tcu/placed.png``
``make congestion-picture`` routing congestion map of the placed DEF       ``build/tcu/congestion.png``
``make power-sources``      grid feed points for sign-off                  ``build/tcu/power_sources.toml``
``make early``              early sign-off on the placed DEF               sign-off report
``make check-floorplan``    floorplan and scan targets                     one line per item
=========================== ============================================== ================================

Constraints
-----------

``constraints/`` holds one SDC per mode, ``tcu_func.sdc`` and ``tcu_shift.sdc``, in ps and fF.
Each sets its clocks and case analysis and then reads ``tcu_interface.sdc``, which holds the port
drivers and loads, the derates, the port budgets by edge and the crossings. Port budgets count
from the mean clock arrival at the registers, through ``at_mean_arrival`` from the sign-off
installation (``/opt/signoff/sdc.tcl``).

Placement and routing use a third file, ``tcu_flow.sdc``. It has the functional clocks and leaves
``scan_en`` and ``test_mode`` free, so that the shift paths are timed and their hold repaired at
the functional clocks as well. Its scan ports are timed for hold only.

Every exception has a written reason in the file. The crossings between ``core_clk`` and
``dbg_clk`` and the two reset pins are bounded by one core period (``set_max_delay
-ignore_clock_latency 952``) with the hold check removed, because they land on ``tcu_sync`` first
stages or on FIFO words held stable under a synchronized pointer. In functional mode the scan
ports are false paths, since ``scan_en`` holds every flop on its D input.

Floorplan
---------

The die is sized before the flow initializes the floorplan (``flow/floorplan.tcl``). The areas of
the synthesized cells and of the 32 macros, over the starting utilization of 55%, give the core
area. An aspect ratio of 3.5 (width over height) gives the height, rounded to whole rows, and the
width follows from the area. The die adds a margin of 1.08 um on each side. The script stops if
the two macro rows, their pin channels and a central gap do not fit.

The macros (``flow/macros.tcl``) are found by their master, and each name gives its bank and
slice. They stand in two rows of 16 along the south edge as facing pairs, the west macro of a pair
mirrored (MY) and the east one in R0, so both have their pins on the 19 um channel between them.
Slice S of the eight banks forms one group of two pairs in each row: banks 0 to 3 in the group's
west channel, banks 4 to 7 in its east one, with the even pair of each channel in the lower row.
Slices 0 and 1 stand at the west end of the core and slices 2 and 3 at the east end, which leaves
the central gap for the packer, the link logic and the link pins.

Pins (``flow/pins.tcl``) are placed by name. The retirement inputs run along the north edge on
M5 in slot-major bit order, each slot's valid bit ahead of its record, with slots 0 to 2 west of
the breakpoint outputs at the centre and slots 3 to 5 east of them. The debug link sits on the
south edge in the central gap, also on M5. Clocks, resets, test pins and scan ports are on the
west edge on M4, above the macro rows.

The tap step (``flow/tapcell.tcl``) cuts the rows 2 um around every macro, which is the macros'
keep-out, and drops row pieces under 14 um, which would get no tap. Each pin channel gets a
partial placement blockage of 50%, so the placer leaves room for the SRAM pins' wiring and their
hold buffers.

Power grid
----------

``flow/pdn.tcl`` builds M1 and M2 rails, M5 straps at 5.4 um and M6 straps at 10.8 um over cells
and macros alike, and an M8/M9 mesh at 10.8 um that carries no signals. The macros' M4 supply pins
join the M5 straps that cross them. M8 is in a grid of its own, joined to M9, because pdngen takes
two parallel strap layers in one grid for an unconnected channel. The grid is fed at both ends of
every M9 strap on the north and south edges, where the neighbours' grid continues; ``make
power-sources`` lists these points for the sign-off configuration.

Scan
----

Full scan is inserted by our own odb scripts. After the floorplan (``flow/scan_swap.tcl``) every
flop is rebuilt under its own name as the scan twin of its edge, size and threshold, with SE on
``scan_en``. ASAP7's SDFH has only QN, so the chains invert at every flop.

After a first global placement (``flow/scan_stitch.tcl``) the flops are sorted by the clock port
behind their clock pin. Chains 0 to 21 shift on ``core_clk`` and chains 22 and 23 on ``dbg_clk``,
as the constraints time them. Each domain is cut into vertical stripes of equal count, one per
chain, and each stripe is walked in 10 um bands of alternating direction. A synchronizer's second
stage follows its first stage in the chain, so a first stage feeds only its second stage and no
chain ends on it. The order of every chain is written to ``scan_chains.txt`` beside the databases.
The flow's own repair builds the buffer tree of ``scan_en``.

Checks
------

``scripts/check_floorplan`` holds the placed DEF, the synthesized netlist and the flow's settings
to the floorplan and scan targets: starting utilization, aspect ratio, keep-outs, pin sides and
order, macro orientation and channels, chains, and the routing layers. It prints one line per
item and fails on any miss. ``make check-floorplan-selftest`` runs it on a deliberately bad case
in ``tests/cases/floorplan_bad`` and passes only if every expected miss is reported.
