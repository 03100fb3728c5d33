016: spare cells in the base, and ECO 1 in metal alone
======================================================

Release 1.1 left the base without spare cells, so a change after the base layers are fixed would need
every mask again. This run puts a spare-cell provision into the base (``flow/spares.tcl``), tries ECO 1
on it in metal alone before the clock tree, checks the base with spares at sign-off, and makes ECO 1
as the metal-only revision eco1_metal on the routed base in three attempts.

Provision
---------

The cells that ECO 1 and ECO 2 added in release 1.1, by kind (``scripts/eco_kinds --function`` on
``build/eco1`` and ``build/eco2`` of release 1.1):

.. list-table::
   :header-rows: 1

   * - Revision
     - Cells added, by kind
   * - eco1
     - AND2 46, AO332 17, AO32 9, INV 6, AO221 1 (79)
   * - eco2
     - INV 68, OR2 39, AND2 32, DFFHQN 32 (scan flops after the swap), AOI21 16, AND4 8, AND5 8, AO32 8,
       AO33 8, OR4 2, OR5 2, OR3 1 (224)

Mapped alone onto generic kinds against the times at its taps (``tools/synth_spares.tcl``), ECO 1
takes about 110 to 120 cells, mostly AND2 (47 to 54), AOI22 (18 to 19), AOI21, OAI21, NAND2, INV and
OR2. The provision (*Rila-TCU design specification*, Spare cells) holds 200 SLVT gates at the walk's
taps and the counters' flag joins for it, 708 RVT gates in general clusters by free area, 48 scan
flops and their ties: 1,127 cells on the placement of the trial, 1.3% of the 84,089 logic cells.

Trial before the clock tree
---------------------------

On the placed base with spares (commit 827c07b), ``flow/eco1_trial.tcl`` routed the design globally
and timed the ECO 1 endpoints at SS with ideal clocks on sign-off's terms, before and after the change
(trial folders under ``build/``, not kept):

.. list-table::
   :header-rows: 1

   * - Case
     - Worst setup at the ECO 1 endpoints
     - Notes
   * - Base with spares
     - +35.0 ps
     - placement repair only, under the flow's 125 ps aim
   * - ECO 1 mapped onto spares, no resizing
     - -413.7 ps
     - 119 spares taken, 8.2 um from the pins they join on average, 26.2 um at most
   * - All-layer ECO 1 and ECO 2 grafted as new cells
     - -283.4 ps
     - 33 um2 of new cells placed, 10.7 um of displacement at most, no repair

Global routing of the placed base with spares (``make grt``) left 14 overflowing gcells over the macro
rows, none in the central gap or the logic strip, and its tightest area at (41.0, 108.3) um, next to
the walk cluster at the state taps, at 101% of what detailed routing can fill. The metal-only and the
all-layer trials left 20 and 10 gcell edges over the adjusted capacity, each with free tracks. The
all-layer revisions still find their sites, and the detour of the metal-only one is short, but its
mapped logic is slow: the trial pointed at the time from the taps rather than at the provision.

The base with spares at sign-off
--------------------------------

``make signoff-run`` on the base with spares (commit 238c703, before the later changes below) ended
in SIGNOFF PASS with 30 checks passed: setup at SS +21.6 ps, hold at FF +4.2 ps, IR drop 1.52%,
standard-cell power 9.90 mW, of which the spares take 0.028 mW (``power/instances.tsv``), and 83,849
placed cells. The sign-off command needed no entry for the spares. Its parasitics check first failed
on every tie net, which had the name of its tie cell, and passed once the nets were named apart.

The base at commit 84a7b28
--------------------------

After the changes that the eco1 runs below called for (the open flags' bound, the spare flops on the
free clock among the counters' registers, and the ports' buffers restored before detailed placement),
``make signoff-run`` on the base ended with 29 checks passed and the record check failed: the wire
length, 924,463 um, lies 4.3% under the recorded 966,060 um, which a run with ``--record`` on the
routing check renews (``runs/signoff.csv``). Against release 1.1, with and without the spares
(``power/instances.tsv`` of that run and the flow's final report):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 013)
     - With spares
     - Without spares
   * - Setup at SS, func / shift
     - +23.7 / +272.9 ps
     - +25.7 / +436.5 ps
     - same
   * - Hold at FF
     - +10.3 ps
     - +3.8 ps
     - same
   * - Standard-cell power on the workload at SS
     - 9.78 mW
     - 9.41 mW (clock 2.29, sequential 3.49, combinational 3.64)
     - 9.39 mW (the spares take 0.028)
   * - Standard-cell area
     - 12,296 um2
     - 12,161 um2
     - 12,044 um2 (the spares take 116.5)
   * - Hold buffers in the routed base
     - 2,123
     - 777
     - 777 (no spare is one)
   * - Placed cells without taps
     - 77,788
     - 83,098
     - 81,953
   * - IR drop
     - 1.53%
     - 1.52%
     - same
   * - core_clk / dbg_clk mean arrival at SS
     - 451.0 / 350.9 ps
     - 424.0 / 320.3 ps
     - same
   * - Clock tree: buffers and inverters, levels (core_clk; dbg_clk)
     - 1,344, 13 to 15; 279, 10 to 12
     - 1,017, 12 to 14; 214, 9 to 10
     - same
   * - Global route of the placed design (``make grt``)
     - not recorded
     - 5 overflowing gcells: 4 over the macro rows, 1 in the central gap, none in the logic strip
     - same
   * - Scan chains
     - 559 to 579 flops
     - 557 to 591 flops, spare flops on their leaves' chains
     - same
   * - Mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
     - same

The tree came out a level shallower on each clock and 392 buffers smaller; which change of the placement
did that was not traced. Hold at FF fell to +3.8 ps, at an SRAM's write data, where the flow reports
+8.5 ps (run 015 saw the same gap between the two extractions).

ECO 1 in metal alone
--------------------

``make eco1-metal`` maps ``tcu_breakpoint_stop`` alone onto the spare kinds against the time budget
of its ports in the routed base, takes spares for its cells, routes the touched nets again on M2 to
M7 with every other wire held, and splices their wiring into the base's DEF. The flow's report on the
result, at SS:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup at SS (flow)
     - What changed
   * - 1
     - -209.5 ps (-217.2 ps on the final base)
     - budget of arrival and required times alone, nearest spare of the kind (106 taken, 7.3 um away on
       average, 24.6 um at most)
   * - 2
     - base missed setup by 55.6 ps
     - the base built for the loads that attempt 1 measured on the taps (10 fF on a state or capture
       tap, 20 fF on an open flag, 13 fF more on a breakpoint flag); taken back
   * - 3
     - -340.7 ps, and -513.1 ps without the fan-out limit
     - budget with the taps' driving cells and the outputs' loads, fan-out held to six, SLVT spares
       preferred

The worst path of attempt 1 runs from an arc register through the walk to the open flag of a slot,
which reaches the ECO's logic 600 to 650 ps after its launching clock, then through five levels of x1
spares (an AND2 with nine loads at 135 ps among them) and the reset gate to a state register. The
registers need the stop logic's output about 785 ps after the launch, which leaves some 135 ps for
four to six levels of spares and their detours. The all-layer eco1 closes the same paths only by
resizing hundreds of cells on the walk and the count path. A metal-only ECO 1 would need a base that
keeps well over the 95 ps reserve at the walk's end, and the base built for the heavier tap loads
alone already missed setup. eco1_metal therefore stays open, with its best figure in
``signoff/pending``.

The first eco1_metal layout passed ``signoff run signoff/tcu_eco1_metal.toml --only frozen,goals``
(``build/signoff_eco1_metal_frozen``): the same cells in the same places, fill too, and no change to ports,
pins, pin order, outline, clock tree, V7, M8, V8 or M9, with no cell added, moved, resized or removed and
251 nets routed again. The goals check errs in such a partial run, since the other goals' figures come
from checks that it leaves out::

    PASS  frozen       10 of 10 items passed, 120 s
    figures: eco_cells=0

ECO 2 in metal alone
--------------------

ECO 2 was not built on spares. Mapped onto the spare kinds, each counter's hold logic takes AND2 6,
AOI21 4, NOR2 4, INV 3, OR2 3, NAND2 2 and four flops (three on its gated clock, one on the free
clock), and the read-data hold 47 OR2 in the configuration unit. Against the spares within 30 um of
each place on the final base (``reach`` below), the flops fit by leaf, but the gates do not:

.. list-table::
   :header-rows: 1

   * - Place
     - Needs
     - Spares within 30 um
   * - Each counter's hold logic
     - AND2 6, AOI21 4, NOR2 4, INV 3, OR2 3, NAND2 2; flops 3 gated, 1 free
     - counter 1: no gate; counter 0: one of each kind; counters 2 to 7: AND2 3 to 6, AOI21 0 to 1,
       NOR2 2 to 5, INV 3 to 7, OR2 2 to 4, NAND2 2 to 5; flops 4 on the gated clock and 2 on the free
       one at each counter
   * - Read-data hold in ``u_config``
     - OR2 47
     - OR2 2 (and two or fewer of each other kind)

The counters stand apart from their gated leaves' spares by less than the reach, so ECO 2's flops would
find a spare on the right leaf at every counter, but AOI21 is short at every counter and the read-data
hold would need some forty OR2 where two stand. ECO 2 would therefore not fit in metal alone.

The all-layer eco1 on the base with spares
------------------------------------------

``make eco1`` grafts the all-layer ECO 1 as in release 1.1, with its repair limited to the ECO's paths.
On the base with spares it missed, in the flow's report at SS:

.. list-table::
   :header-rows: 1

   * - Base
     - Setup at SS
     - Hold at FF
   * - Spares, commit 238c703
     - -25.1 ps (155 ends)
     - -7.0 ps: the ECO's threshold swaps had made a counter's distance register SLVT, and its scan link
       into the arc registers lost hold; registers now keep their threshold (commit d8ad1fb)
   * - Same, registers kept
     - -25.2 ps
     - +8.0 ps
   * - Open flags bounded at 620 ps
     - -12.1 ps
     - +8.2 ps
   * - Open flags bounded at 590 ps (commit 22d5e72)
     - -10.5 ps (91 ends); gate cloning in the ECO's repair changed nothing
     - +7.9 ps
   * - Port buffers restored (commit 84a7b28)
     - -25.9 ps (188 ends)
     - +8.5 ps

The worst path runs from an arc register behind the arc gate through the walk to the open flag of slot
5, 616 ps after its clock on the 590 ps base, through ECO 1's mask on that slot's count flags, and on
through the count path into an arc's condition register, whose clock comes 63 ps before the launching
one. The open flags of slots 3 and 5 fed nothing in the base, so the flow built slot 5's in RVT and
never timed it; the bound now times them like the taps, but the flag comes no earlier than about
600 ps, and the miss moved by 15 ps with the port buffers' change, which touched none of these paths. Release 1.1 closed these
paths by resizing 778 cells; here the ECO's repair stops short. eco2 starts from eco1's sign-off and
was not made again.

A whole run of ``make eco1-metal-signoff-run`` on the layout of the base at commit 84a7b28 passed 29
checks, among them frozen, equiv, rtl, routing, drc, lvs, electrical and the rebuilt hand-off views,
left slack open under its row in ``signoff/pending``, and failed the record, for which
``runs/signoff.csv`` had no row yet. A whole run with ``--record`` then wrote its 16 figures and ended in
SIGNOFF OPEN, 29 passed, slack open::

    PASS  frozen       10 of 10 items passed
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.22234 ns (at least 0) ... 322 of 29750 endpoints miss [open: ...]
    PASS  routing      6 of 6 items passed

Not run
-------

No ``make signoff`` was run, since eco1 misses setup on the base with spares and eco2 was not made
again. eco1_metal's timing in the attempts is the flow's extraction, except the last layout's, which
the sign-off command judged. No metal-only ECO 2 was built.
