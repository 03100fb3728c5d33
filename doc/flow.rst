Implementation flow
===================

The tcu level is built flat, from the RTL to a routed layout, its GDS and a final DEF, by the
top-level Makefile. Synthesis runs on its own. Floorplan, placement, clock tree, routing and the
final layout run as stages of OpenROAD-flow-scripts for the ASAP7 platform, with our own Tcl hooks
in ``flow/`` for every step that shapes the block. The tools behind each step are listed in
``tools/README.rst``.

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
``make place``              placement, scan stitch, repair, spare cells,   ``3_place.odb``, ``spares.rpt``
                            legalization
``make grt``                global route of the placed design              ``route_check.rpt``
``make placed-def``         the placed design as DEF                       ``build/tcu/placed.def``
``make picture``            layout picture of the placed DEF               ``build/tcu/placed.png``
``make congestion-picture`` routing congestion map of the placed DEF       ``build/tcu/congestion.png``
``make power-sources``      grid feed points for sign-off                  ``build/tcu/power_sources.toml``
``make early``              early sign-off on the placed DEF               sign-off report
``make check-floorplan``    floorplan and scan targets                     one line per item
``make cts``                clock trunks and tree, repair with the tree    ``4_cts.odb``, ``4_clock_tree.rpt``
``make route``              global and detailed route, repair, fillers     ``5_route.odb``, ``5_route_summary.rpt``
``make leakage``            threshold swaps by slack on the routed wires   ``5_4_leakage.odb``, ``5_4_leakage.rpt``
``make final``              extraction, timing, final DEF and GDS          ``build/tcu/final.def``, ``final.gds``
``make routed-picture``     layout picture of the final DEF                ``build/tcu/routed.png``
``make overview-picture``   macros, logic and pin groups of the final DEF  ``build/tcu/overview.png``
``make pin-order``          pins of the final DEF by edge, for neighbours  ``build/tcu/pin_order.txt``
``make slack``              sign-off of slack and electrical rules         ``build/signoff_slack/``
``make handoff``            hand-off views of a revision (``REVISION``)    ``build/handoff/REVISION/``
``make handoff-update``     the committed views of that revision           ``handoff/REVISION/``
=========================== ============================================== ================================

Reports named without a folder are under ``build/tcu/reports/asap7/tcu/base/``. ``make slack``
reads the layout at the paths of the sign-off configuration, that is, the default build folder.

Constraints
-----------

``constraints/`` holds one SDC per mode, ``tcu_func.sdc`` and ``tcu_shift.sdc``, in ps and fF.
Each sets its clocks and case analysis and then reads ``tcu_interface.sdc``, which holds the port
drivers and loads, the derates, the port budgets by edge and the crossings. Port budgets count
from the mean clock arrival at the registers, through ``at_mean_arrival`` from the sign-off
installation (``/opt/signoff/sdc.tcl``).

Placement and routing use a third file, ``tcu_flow.sdc``. It has the functional clocks and leaves
``scan_en`` and ``test_mode`` free, so that the shift paths are timed and their hold repaired at
the functional clocks as well. Its scan ports are timed for hold only. It also carries the ECO 1
reserve: ``tcu_reserve.tcl`` names the 791 registers that ECO 1 changes (the walk's state, the capture
flags, the arcs' condition registers, and each counter's count, distance, wrap and event registers), and
``tcu_flow.sdc`` gives their clock pins 125 ps more setup uncertainty than ``core_clk``'s 28 ps, so that
every repair works for at least the 95 ps that the specification keeps for ECO 1. Synthesis builds the
same registers with a path margin of 125 ps (``tools/synth.tcl``). The same file readies the taps at
which the ECOs join the logic: ``bp_req`` and ``bp_slot`` get 270 ps more setup uncertainty, so that the
breakpoint and open flags come as early as the count flags that ECO 1 masks with them; the taps that the
base does not read are bounded by a maximum delay from their launching clock (620 ps), the open flags,
two of which the base does not read either, by 590 ps, and taps and open flags are built for the load
that ECO 1 puts on them
(``set_load``). The placed and routed reports take all of this off again and give every figure on
sign-off's terms, and ``make eco1-reserve`` measures the reserve registers on the parasitics that the
sign-off command extracted. None of it reaches sign-off, whose constraints are ``tcu_func.sdc`` and
``tcu_shift.sdc``.

Every exception has a written reason in the file. The crossings between ``core_clk`` and
``dbg_clk`` and the two reset pins are bounded by one core period (``set_max_delay
-ignore_clock_latency 952``) with the hold check removed, because they land on ``tcu_sync`` first
stages or on FIFO words held stable under a synchronized pointer. In functional mode the scan
ports are false paths, since ``scan_en`` holds every flop on its D input.

Floorplan
---------

The die is set before the flow initializes the floorplan (``flow/floorplan.tcl``). At RTL freeze the
areas of the synthesized cells and of the 32 macros, over the starting utilization of 55%, gave the
core area, and an aspect ratio of 3.5 (width over height) its height in whole rows. The tile is built
to that outline, so the core keeps its 8,444 sites by 482 rows (455.976 x 130.14 um, ``CORE_SITES``
and ``CORE_ROWS``) whatever the netlist's area is now; the clock-gated netlist of release 1.1 starts
at 54.5%. The die adds a margin of 1.08 um on each side. The script stops if the two macro rows,
their pin channels and a central gap do not fit.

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
keep-out, and drops row pieces under 14 um, which would get no tap. A partial placement blockage of
50% over each pin channel (``TCU_CHANNEL_BLOCKAGES``) is off in both designs. Releases 1.0 to 1.2
were built without it, since the first test for a pair, a channel narrower than a macro, never held
for 19 um channels beside 16.7 um macros, and the base keeps that layout. In the derivative, whose
channels are narrower than its macros, the blockage covered the channels' end caps and stopped
detailed placement (DPL-0033).

Power grid
----------

``flow/pdn.tcl`` builds M1 and M2 rails, M5 straps at 5.4 um and M6 straps at 10.8 um over cells
and macros alike, and an M8/M9 mesh at 10.8 um that carries no signals. The macros' M4 supply pins
join the M5 straps that cross them. M8 is in a grid of its own, joined to M9, because pdngen takes
two parallel strap layers in one grid for an unconnected channel. M6 reaches M9 through a stack of
vias at each crossing, with small M7 and M8 pads between. Each stack is held to four columns of
square cuts at a pitch of 0.114 um, so its M7 pad is 0.37 um wide, within the deck's 0.64 um for
M7, and blocks few signal tracks. The M8 pad stays under 0.5 um, so it needs 120 nm from the
other supply's M8 strap rather than 500 nm. The kit's bar cuts on V6 are not used, since they stand
34 nm apart where the deck asks for 45 nm. The grid is fed at both ends of every M9 strap on the
north and south edges, where the neighbours' grid continues, and ``make power-sources`` lists
these points for the sign-off configuration.

Scan
----

Full scan is inserted by our own odb scripts. After the floorplan (``flow/scan_swap.tcl``) every
flop is rebuilt under its own name as the scan twin of its edge, size and threshold, with SE on
``scan_en``. ASAP7's SDFH has only QN, so the chains invert at every flop.

After a first global placement (``flow/scan_stitch.tcl``) the flops are sorted by the clock port
behind their clock pin. Chains 0 to 21 shift on ``core_clk`` and chains 22 and 23 on ``dbg_clk``, as
the constraints time them. Each domain is cut into vertical stripes of equal count, one per chain,
and each stripe is walked in 10 um bands of alternating direction. A synchronizer's second stage
follows its first stage in the chain, so a first stage feeds only its second stage and no chain ends
on it. This first stitch stays, because the placer and the placed checks want whole chains, but it
is made before the tree, so neighbours on a chain often sit on different leaves.

After the clock tree (``flow/scan_restitch.tcl``, from ``flow/post_cts.tcl`` before the repair) the
chains are stitched again by leaf, the clock net at a flop's clock pin. Each leaf's insertion delay
is the mean early arrival at its flops. The leaves of each clock domain are dealt whole to its
chains from west to east, and a leaf at the border of two chains moves over where that brings their
lengths closer. Each chain takes its leaves latest first, so the clock reaches every flop no later
than the one before it, and within a leaf the flops follow the nearest neighbour. A synchronizer's
second stage still follows its first stage. The old SI connections are taken off, with the cells
that served them alone, and each SI joins the net at the previous flop's QN pin. The chain ports
keep the buffers that the flow put on them. The new order replaces ``scan_chains.txt``, and
``scan_chains.rpt`` gains the count of leaves in each chain. ``make check-floorplan`` reads the
placed DEF, so it checks the first stitch, and ``make scan-check`` checks the routed chains against
the new list.

The flow's own repair builds the buffer tree of ``scan_en``.

Clock tree
----------

Both clock pins are on the west edge. Ahead of the tree builder (``flow/clock_tree.tcl``) each
clock gets a trunk of BUFx12 buffers, one every 60 um or less, in a straight line from its pin:
``core_clk`` to the centre of the logic strip, and ``dbg_clk`` to the mean place of its registers.
The last trunk buffer takes over every load of the pin, and the trunk is kept out of later repair.
The tree builder then builds a balanced tree from the end of each trunk, with BUFx12 at the root
and buffers from BUFx4 to BUFx16f below it, and a bound of 20 ps on skew.

The SRAM clock pins stay behind their bank clock gates as sinks of the register tree, and the
builder balances the gated branches with the rest, so no macro tree of their own arises. A tree
built with the gated nets listed apart from the trunks was not balanced across the gates, and
put the SRAM clock pins 300 ps after the registers that launch their inputs.
``flow/clock_report.tcl`` holds each SRAM clock pin against the mean arrival at those registers,
at both corners.

After the tree (``flow/post_cts.tcl``) the constraints are read again with ``::clock_tree_built``
set, so that the port budgets count from the mean arrival at the registers of the built tree.
Timing is repaired at the slow and the fast corner against them, and the design is legalized.
``4_clock_tree.rpt`` gives the insertion delay at the register clock pins (least, mean and most,
and their spread) for each clock and corner, the SRAM clock pins against their launching
registers, and the skew between registers joined by a path. The skew report counts the clock
gates' enable checks as well, which the tree reaches earlier than the registers behind them.

Clock wires are estimated on M5 in every stage (``flow/parasitics.tcl``), in place of the
platform's value of 51 ohm/um. The same file gives M8 and M9 the extraction rules' resistance,
which the grid analysis of the final report needs.

Repair
------

The flow repairs at two corners, slow and fast, each with its macros' view. After the tree, setup is
repaired to no margin and hold to a margin of 10 ps (``HOLD_SLACK_MARGIN``). The SRAM pins take
their hold time of 50 ps from the macro's Liberty, with its arcs derated by 10%. After detailed
routing the layout is extracted, and setup and hold are repaired again on the extracted parasitics,
to margins of 15 ps and 8 ps, with the changed nets routed again (``tools/routed_repair.tcl``).
Global routing runs without repair: the repair cells added to a finished global route left it a
track over capacity here and there, and the clock tree's delays at global route came out up to 30 ps
longer than extracted, branch against branch up to 10 ps apart. Hold buffers added at either step
are named ``hold*``.

The hold margins come on top of the 10 ps hold uncertainty of the constraints. At 15 ps after the
tree, links within a leaf, which stand at about +14 ps at FF, each took a buffer. With the capture
datapath gated, the routed repair at 10 ps padded the copies between gated leaves (570 cells from the
packer's line to the trace write data) and left 2,543 hold buffers; at 8 ps it leaves 2,123 and the
flow's routed report gives +10.5 ps of hold at FF (run 013).

The routed repair pads hold to its margin alone. Otherwise it keeps up to about 20 ps more in hand at
FF where the launching and the capturing clock pins part early in the tree, as on those copies, and
every ``ret_*`` path is such a path, since its budget counts from one register on another branch. It
then padded the retirement inputs to about +27 ps at FF. Since no later step changes the tree, the
routed base now holds 743 hold buffers against 2,123, 354 of them on ``ret_*`` paths against 755, with
+8.2 ps of hold at FF in the flow and +4.7 ps at sign-off (run 015). The repair after the tree keeps
that slack in hand, because wires and the tree are estimates there: without it the routed repair ended
at +6.2 ps.

The platform's list of cells not to use names every xp67 cell, its delay cells HB1xp67 to HB4xp67
among them, so ``flow/post_cts.tcl`` releases these four for the hold repair after the tree, which
runs after the setup repair there. Released for setup repair too, they became 1,095 of its buffers,
one of 97 ps on a walk path that then missed setup. The routed repair runs without that list. Every ``ret_*`` input needs about 50 ps of hold delay at FF,
since its budget counts from the early arrival at the register nearest the mean and its ingress
register captures at its late arrival. The buffer that the flow put on each of these ports is made
an HB4xp67 before the repair, so that it gives most of that delay itself.

The routed repair times on the router's own extraction, and that differs from OpenRCX net by net.
On the base of release 1.2, hold at FF into an SRAM's write data was +8.5 ps in the flow and +3.8 ps
at sign-off (runs 015 to 017). The constraints and the corners loaded make no difference on that
path; OpenRCX reads the SRAM's clock branch heavier, so the SRAM is clocked later. With
``RCX_HOLD_REPAIR = 1`` (``flow/config.mk``) the routed repair is followed by hold rounds on OpenRCX
parasitics: OpenROAD extracts the routed layout from DEF with the platform's via resistances
(``flow/rcx_extract.tcl``), every corner reads that file, ends under the hold margin get buffers,
and an incremental round places and routes them, until none is left or three rounds have run. The
setting is off for the base, whose layout of release 1.2 it would change, and on for the derivative
wide.

Routing
-------

Signals route on M2 to M7, and M8 and M9 carry only the grid. The global route uses the
platform's reserve of 25% on the vertical layers and less on the horizontal ones
(``flow/global_route.tcl``): 15% on M2 and M4, and 10% on M6, which is the only horizontal
layer over the macro rows. With the platform's reserve and a placement density of 0.62 the
congestion map showed 766 tracks of overflow, one or two an edge, on the horizontal layers alone:
across the west half of the strip, which the placer had filled while both ends of the strip stood
empty, and where the central gap's buses turn west over the macro tops. Detailed routing of the
same layout closed. The placement density is now 0.5, which spreads the logic into the ends of
the strip, and the horizontal layers give part of their reserve to the global router. Global
routing goes by congestion alone: routed by slack, the few nets that it kept straight left an
edge a track over capacity.

The two macro rows stand 0.27 um apart (``MACRO_ROW_GAP``). Abutted, the wire to an upper
macro's lowest pin, 48 nm above its edge, broke the M4 spacing to the lower macro's obstruction,
and detailed routing left 16 such violations.

Antenna repair runs after global and detailed routing, and the technology LEF of ASAP7 has no
antenna rules, so it finds nothing. ``5_route_summary.rpt`` gives the overflow of the last global
route, the violations left by detailed routing and the antenna count. Fillers close the rows.

Leakage recovery
----------------

After routing and the routed repair, ``flow/leakage_recovery.tcl`` moves cells with setup slack to
spare to a slower threshold (``make leakage``). The three thresholds of a cell share footprint and
pins, so the swap changes no wire and needs no routing. The script extracts the routed layout, reads
the parasitics at both corners and swaps in two steps, SLVT to LVT and then LVT to RVT, each in order
of the leakage that a swap saves at the slow corner. After each swap it reads the slack at the cell's
pins and at the drivers of its inputs, and undoes the swap if a setup slack at SS falls under 20 ps
or a hold slack at FF under 10 ps, or if a pin that was already under either loses slack. Cells
whose own setup slack is under 20 ps are left as they are, and so is the whole fan-in cone of every
endpoint that is under 20 ps before the first swap. Clock tree cells, clock gates and registers keep
their threshold, so that the tree's delays, slew and skew stay as built. A slower cell drives less,
so a swap that puts a pin over a slew or capacitance limit is taken back too.

The setup margin comes from the base of commit 8b1f000, timed by OpenSTA under the functional
constraints once on the flow's extraction and once on the SS parasitics of the sign-off command. No
endpoint had more than 20 ps less slack on sign-off's parasitics, the worst being SRAM write data at
the ends of long channel wires, and no endpoint under 200 ps of flow slack more than 8 ps less. The
swaps run under the flow's constraints, so the registers that ECO 1 changes keep their aim of 125 ps
and the margin on top. The bounds on ECO 1's taps end every path at a tap. The script turns the
slack at each tap, ECO 2's wrap taps included, into a latest arrival there, less the margin, takes
the bounds off, and checks the taps' arrivals after every swap in their fan-in.

A swap also moves slack by tenths of a ps beyond the pins that it touched, and a register's clock
pin moves the clock at the other registers of its leaf. After both steps, every endpoint that ends
under its margin and under its slack before gets the swapped cells of its worst path back to their
first threshold, or else those of its fan-in cone, or else the swapped registers on the leaves of its
start and end, until none is left. On the base of release 1.1 this restored 63 of 4,343 swapped
cells. The stage stops with an error if an endpoint is still under its margin and its slack before,
if a tap arrives after its bound less the margin, if a pin is over a limit that it met before, or if
the ECO 1 registers lost slack under the margin.

The stage writes ``5_4_leakage.odb``, from which the final report and the GDS are made, and
``5_4_leakage.rpt`` with the swaps by step and kind of cell, the cells and their leakage by
threshold, and the worst slacks and the endpoints under the margins before and after.

Final layout
------------

The final report has OpenROAD extract the final DEF with OpenRCX and the platform's via
resistances (``flow/rcx_parasitics.tcl``), reads the parasitics for each corner and writes
``6_timing.rpt`` (``flow/final_report.tcl``): worst and total negative slack and the failing
endpoints for setup and hold at each corner, hold at the SRAM input pins at the fast corner, and
the logic cells with their hold buffers. ``6_clock_tree.rpt`` repeats the clock report on the
same parasitics. The router's own extraction of the stage is still written as ``6_final.spef``,
which the ECO scripts' threshold swap reads. The final DEF and the GDS, which the flow merges from
the DEF with the cells' layouts, are copied to ``build/tcu/final.def`` and ``build/tcu/final.gds``,
where the sign-off configuration reads them.

``scripts/pin_order`` lists the signal pins of the final DEF for the neighbours, one line each:
edge, layer, position along the edge in um (x on the north and south edges, y on the east and
west ones) and port bit, in order along each edge. It stops on a pin that it cannot read or that
does not touch the die's boundary.

ECO revisions
-------------

The late changes (*Rila-TCU design specification*, Late changes) are made as scripts on a routed database,
not by building the block again. Revision eco1 starts from the base's ``6_final.odb`` and revision
eco2 from eco1's. ``eco/eco.mk`` copies the RTL, reference model and bench to ``build/REVISION/src``
and applies the patches there (``eco/eco1.patch``, then ``eco/eco2.patch`` for eco2). The patched RTL
is synthesized with the changed logic kept in modules of its own, ``tcu_breakpoint_stop`` for ECO 1
and ``tcu_count_hold`` and ``tcu_read_hold`` for ECO 2, and ``scripts/eco_cells`` turns the cells of
those modules into a Tcl list with their pin connections. The base keeps the nets at which the
modules join (taps in the sequencer, each counter and the configuration unit), with dont-touch set
by the floorplan step, so every input of the changed logic already exists in the routed database.

``flow/eco1.tcl`` and ``flow/eco2.tcl`` name the nets that each module output replaces, and
``flow/eco_graft.tcl`` does the rest in one session:

#. Read the start database with the parasitics that the sign-off command extracted from it, at SS
   and FF, and report the changed registers' worst paths (``eco_before.rpt``). eco1 reads the base's
   constraints without the loads that the flow sets on ECO 1's taps and open flags: a load set on a
   net stands in for its wire's capacitance in timing, and no command takes it off again, so the
   script loads a copy of the SDC without those lines (``eco_start_constraints``). With the loads
   set to 0 instead, the flow timed the open flag of slot 3 without its 9.5 fF of wire and gave
   +32.5 ps where sign-off found -2.1 ps (run 017).
#. Create the new cells and nets, and move the loads of each replaced net onto the new output.
   Cells in front of the taps keep their loads, and the script stops if one of them drives anything
   else up to the taps. Gates left without loads are removed. On the breakpoint and open flags, which
   the walk reads on its way to the next slot, eco1 gives the new gates a buffer of their own beside
   the flag's driver (``eco_split_taps``), so that the walk's next gate sees the flag's short wire:
   the open flag of slot 4, a NOR2, drove its three gates of the base and nine new mask gates up to
   18 um off (run 017).
#. Swap new flops to scan flops, place new cells on free sites near their pins with every other
   cell locked, join each new flop's scan enable to the net of the nearest scan flop of the start
   (the port's own net drives only the port's buffer, and is held), and join each new flop to the
   clock leaf of the nearest register of its unit. Each
   new flop then enters the chain that passes nearest it among the scan flops of that leaf, beside
   one of them, at most 800 flops a chain. A link from a new flop thus stays on its leaf or takes the
   place of a link that already crossed leaves. The chain list of the revision is written for
   ``make scan-check``.
#. Remove the wires of every touched net and route them incrementally.
#. Repair the paths through the cells that the ECO added or moved, and no others. For each endpoint
   the script takes the worst paths that pass through such a cell, start at a new flop or end at one.
   Where setup misses on them, ``repair_timing`` sizes and buffers with dont-touch on every cell and
   net off those paths (the other loads of their nets aside), and on registers and clock cells, and
   the script routes again. Cells on those paths under 20 ps of setup slack then swap to SLVT, which
   leaves every wire as it is. Those paths under 5 ps of hold slack at FF, beyond the constraints'
   10 ps uncertainty, get delay cells in a round of their own. For hold, the paths captured on a
   clock leaf that a new flop joined count as the ECO's too, since the new load makes that clock
   later. The margin is there for the last threshold swap, which comes after the hold round and
   takes 2 to 5 ps from a common gate at FF, and for the difference between the flow's extraction
   and sign-off's (0.1 to 0.7 ps at the worst hold ends of run 011). A path that the ECO does not
   touch is not repaired, and its slack moves only as far as rerouted wires, resized loads and
   loaded clock leaves move it.
#. Put the fillers back, list the ECO's own cells (``eco_own_cells.txt``) and write ``6_1_fill.odb``,
   from which the flow's final report and GDS steps run. A last threshold swap on the ECO's paths, on
   the final report's parasitics (``flow/eco_swap.tcl``), is followed by the final report and GDS
   again.

Floorplan, pins, macros, grid and clock tree are not touched. The sign-off configurations
``signoff/tcu_eco1.toml`` and ``signoff/tcu_eco2.toml`` hold each revision to its start by the frozen
check (ports, pins and their order, outline, clock tree and the M8 and M9 grid), and limit the cells
that the ECO adds or moves to 300. ``make eco1`` and ``make eco2`` build the revisions into
``build/eco1`` and ``build/eco2``, ``make eco1-checks`` and ``make eco2-checks`` run the target,
floorplan and scan checks and the equivalence check on them, and ``make eco1-bench`` and ``make
eco2-bench`` run each revision's bench. An ECO is redone when the content of its inputs changes,
where a SPEF's date line does not count.

Derivative wide
---------------

The derivative is built by the same scripts with ``make CONFIG=wide``, into ``build/tcu_wide``, and
its settings are ``flow/config_wide.mk``, which reads ``flow/config.mk`` and changes the trace macro,
the macro rows (``TCU_MACRO_ROWS`` = 1), the pin channel (``MACRO_CHANNEL`` = 36 um) and the ECO 1
reserve (``TCU_ECO1_RESERVE_PS`` = 140). Its design file ``design_wide.json`` sets the define
``TCU_WIDE``, which synthesis, the benches and the equivalence check take from it, and
``signoff/tcu_wide.toml`` is its sign-off configuration. The scripts find the macros as the blocks of
the netlist and size the rows, pairs and channels from the master's geometry, so the base builds to
the same netlist and DEF as in release 1.2 (run 018).

The macros stand in one row of four facing pairs. ``flow/macros.tcl`` takes a name without a slice
for slice 0, and places pair P from the west edge, or from the east edge for the second half. The
channel width came from the trial of run 018: at 24 and 32 um the channels' south mouths overflowed
and the placed paths were shorter, and the central gap left at 36 um (45.98 um) still holds the link
pin row. ``flow/trace_region.tcl`` can hold the write and read data registers in a region of the
central gap (``TCU_TRACE_REGION``); it is off, since the far channels' read paths then missed by up
to 269 ps at placement.

The revisions ``wide_eco1`` and ``wide_eco2`` are made by ``flow/eco1.tcl`` and ``flow/eco2.tcl`` on
the derivative's routed databases (``make wide_eco1``, ``make wide_eco2``), into ``build/wide_eco1``
and ``build/wide_eco2``. ``eco/eco.mk`` gives each revision its configuration: the design file, which
stands as ``design.json`` in its patched sources, the settings, the defines and the macro. The
derivative carries the base's spare cells, placed by region from its own free area, and no
metal-only revision is made on it.

Spare cells
-----------

``flow/spares.tcl`` runs after global placement and its repair, ahead of detailed placement
(``PRE_DETAIL_PLACE_TCL``). It finds by query the places that the late changes join (the drivers of
the walk's state and capture taps, of its open and breakpoint flags, the pins of each counter's five
count flags, the registers of the sequencer and counter region and of each counter's clocks) and puts
the clusters that *Rila-TCU design specification*, Spare cells, lists on the free sites nearest them,
site by site outward, clear of macros with their 2 um halo, taps, blockages and other spares. Each
spare is fixed there, so the detailed placer legalizes the logic around it and no later stage moves
it. The general share goes to bins of 19 um by 21.6 um in proportion to each bin's free area, the row
area less fixed cells and the cells of the global placement. ``spares.rpt`` lists the groups, the
sequencer and counter region and each bin's free area and spares.

Gates and ties are dont-touch, so repair, the tree builder and the leakage stage pass them over. A tie
drives at most 16 inputs, and its net is named ``spare_low_N`` apart from its cell ``spare_tie_N``:
with the two named alike, the sign-off command's parasitics check reported each tie net as without
parasitics. Spare flops are not dont-touch, since the tree builder stops on such a flop. Their clock
pins join the counters' gated clock nets or ``core_clk`` before the tree, their scan enable the net of
the nearest scan flop, and the chains take their SI when they are stitched again after the tree. The
final report counts logic cells and hold buffers without the spares and gives the spares apart, and
the clock report adds the tree's depth: the cells between each clock port and its registers.

Metal-only revision eco1_metal
------------------------------

``eco/eco1_metal.mk`` makes ECO 1 again on the routed base with spares alone. It shares eco1's patched
sources, synthesized netlist and bench, and needs the sign-off command's parasitics of the base. It is not
part of the build: the top Makefile does not include it, and neither ``make signoff`` nor CI runs it. Its
scripts run at commit f2f1537, on the base of release 1.2, where the revision misses setup (run 016).

#. A session on the base (``flow/eco1_metal.tcl``, budget step) reads those parasitics and writes the
   time budget of ``tcu_breakpoint_stop``'s ports (``flow/eco_budget.tcl``): each input arrives when its
   tap does, and each output is needed when the net that it takes over is. This session keeps the
   taps' loads of the base's constraints, which stand in for the change's gates and wires; the later
   session times the rewired layout on its own wires, as eco1 does.
#. Synthesis maps the module alone onto the spare kinds in SLVT against that budget
   (``tools/synth_spares.tcl``), and ``scripts/eco_cells`` takes its cells from that netlist in place
   of eco1's.
#. A second session grafts them as eco1 does, except that each cell takes a free spare of its kind and
   drive, the nearest to the pins that it joins (``flow/eco_spares.tcl``). The spare's inputs leave
   their tie, no cell is added, moved, resized or removed, and ``spares_taken.rpt`` lists each spare
   and its distance. Every touched net, the ties that lost loads among them, loses its wires, and the
   patched DEF is written.
#. ``flow/metal_route.tcl``, in the flow's own router, reads that DEF and makes every other routed net
   a special net whose wires, vias and patches become special wiring, so the router sees only the
   changed nets. It routes them on M2 to M7, where they ran in the base, and stops on a marker that
   names a changed net or on a changed net that does not reach every pin. Run on a routed database
   instead, the router moves neighbouring wires and clock trunks whatever their wire type. The script
   needs the flow's own router, whose pin access matches the base's: another build chose other access
   points and left two shorts against held wires in a trial.
#. ``scripts/splice_def`` writes the patched DEF again with each changed net's wiring from the scratch
   DEF, passing every other byte through, and the flow's final report and GDS steps run on the database
   read from it.

``signoff/tcu_eco1_metal.toml`` holds the revision to the base by the frozen check: the same cells in
the same places, fill too, ports, pins, pin order, outline and clock tree, and no change on V7, M8, V8
and M9. M1 may change, since each new V1 via puts its pad there. ``make signoff`` builds and judges it
after base, eco1 and eco2, so that a miss there leaves those three judged.

Results
-------

These figures come from ``make final`` and ``make slack`` on commit ac15438, eight threads, with
the synthesized netlist already built. Times are in ps, at the slow (SS) and fast (FF) corners.

=========================================== ==================================================
Figure                                      Value
=========================================== ==================================================
die, core                                   473.58 x 136.62 um, 471.42 x 134.46 um
logic cells                                 107,584 (15,245 um2), 7,284 of them hold buffers
utilization (cells and macros over core)    60%
``core_clk`` insertion delay, spread        411 to 441, 30 (SS); 245 to 270, 25 (FF)
``dbg_clk`` insertion delay, spread         238 to 244, 7 (SS); 146 to 153, 7 (FF)
SRAM clock pins against launching registers -1 to +15 (SS); -10 to +4 (FF)
setup, worst (flow, extracted)              +15.3 (SS), no failing endpoint
hold, worst (flow, extracted)               +13.1 (FF), +15.0 at the SRAM input pins
setup and hold at sign-off                  +26.6 (SS), +11.9 (FF); electrical rules pass
global route overflow                       none
detailed route violations                   none
run time                                    placement 55 s, clock tree 42 s, global route 7 s,
                                            detailed route and repair 37 s, final report 13 s,
                                            GDS 28 s; 3.5 minutes in all, 3 GB at most
=========================================== ==================================================

Checks
------

``scripts/check_floorplan`` holds the placed DEF, the synthesized netlist and the flow's settings to
the floorplan and scan targets: starting utilization, aspect ratio, keep-outs, pin sides and order,
macro orientation and channels, chains, and the routing layers. It prints one line per item and
fails on any miss. The settings file is read with the file that it includes, so the derivative
``wide`` is checked with its own SRAM (the file name of ``SRAM_LEF``), its rows (``TCU_MACRO_ROWS``)
and 8 banks of as many slices as the SRAM's word takes to fill a 256-bit line. Each macro's side of
the centre and row follow from its bank and slice as in ``flow/macros.tcl``.
``make check-floorplan-selftest`` runs it on two deliberately bad cases, ``tests/cases/floorplan_bad``
(base) and ``tests/cases/floorplan_wide_bad`` (the eight wide macros in place and a buffer in a
keep-out), and passes only if each reports exactly the misses in its ``expected.txt``.

Equivalence
-----------

A formal equivalence check (``make equiv``) proves the routed netlist equal to the RTL after the
final layout. It compares every output port and every pin of the 32 trace SRAMs, which are taken
as black boxes, and lets each flop of the netlist stand for whatever RTL register serves, from any
power-up state. The proof holds in functional mode, with ``scan_en`` and ``test_mode`` at 0, so the
scan chains, the scan multiplexers and the test-mode path around the reset synchronizers are not
covered by it. The ``scan_out`` ports are taken off both sides, since the RTL ties them low. With
two clocks and gated clocks the check does not look for glitches on clocks and resets, nor at the
crossings between ``core_clk`` and ``dbg_clk``, which are left to timing and the sign-off
command's crossing check. Synthesis keeps the stages of its build to guide the search. On the
routed netlist of the RTL of commit 6910927 the proof took 20 s on six threads.
``make equiv-selftest`` ties one flop's data input low in a copy of the netlist and passes only if
the check finds the difference.

Target checks
-------------

``scripts/check_targets`` holds the final DEF, the routed netlist and ``6_clock_tree.rpt`` to the
targets that the sign-off command does not measure. SLVT cells may be at most 25% of the logic cells
(taps, fillers and decaps left out). Every comparator's configuration and match gates clock all of
its flops and no others, and each trace bank's gate clocks exactly the SRAMs of its bank (four in
the base, one in ``wide``). The SRAM is the netlist's one ``fakeram*`` master unless ``--sram``
names it, and the bank's slices come from ``rtl/tcu_pkg.sv`` as ``--define`` selects its branches
(``make check-targets`` passes ``RTL_DEFINES``). The skew of each clock, the spread of arrival over
its register and SRAM clock pins, is held to 40 ps at SS and FF. That is about 4% of the core
period, and the debug tree gets the same figure because what skew costs it is hold time. The
insertion delay itself is not limited, since the port budgets count from its mean, but every clock
pin stays within 30 ps of that mean, the sign-off bound for registers on port paths on ASAP7, so a
flop that an ECO adds to any leaf may serve a port. The constraints set no slew limit on clock
paths, so none is checked. ``make check-targets-selftest`` runs the script on a bad case in
``tests/cases/targets_bad`` and passes only if each check misses once. The case's ``SLICES`` sits in
an ``ifdef TCU_WIDE`` branch, but its banks have the base's name form, so the wide name
``g_bank[B].u_sram`` is not part of the self-test.

``make scan-check`` follows each of the 24 chains in the routed netlist from ``scan_in`` to
``scan_out``, checks it against the chain list that the stitch wrote, and then shifts a marker and a
0011 pattern through every chain in shift mode in the simulator. Each chain must give the pattern
back after exactly its length and with the polarity that its inverters give. ``make
scan-check-selftest`` swaps two scan inputs in one chain of a copy of the netlist and passes only if
that chain alone fails.

``make signoff`` clones the committed tree beside the checkout, builds it to GDS, and runs the sign-off
command and every check above with its self-test, logging each step under ``build/signoff_steps``.

