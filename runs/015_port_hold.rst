015: hold repair on the retirement inputs
=========================================

The routed base of release 1.1 held 2,123 hold buffers, and 755 of them sat on paths from the
``ret_valid`` and ``ret_record`` ports, which the final report and sign-off then timed well above
their bound. 352 of these came from the repair after the tree and 403 from the repair after
routing.

Cause
-----

Every step timed these paths alike. The repair after the tree sources ``tcu_flow.sdc`` with
``::clock_tree_built`` set, and ``at_mean_arrival core_clk`` there returns ``-clock core_clk
-reference_pin u_sequencer/arcs[286]$_SDFFE_PP0P_/CLK``. That pin is written into ``4_cts.sdc``, and
the routed repair and the final report read it from there (``5_1_grt.sdc``, ``6_1_fill.sdc``). Both
load the slow and the fast corner and read the extraction for each corner. Before it padded, the
routed repair's own summary gave a worst hold of -5.35 ps, the same as ``report_checks`` on its
extraction. A plain hold repair in a session with the fast corner alone, the driving cell taken
from the fast library, padded the ``ret_*`` paths alike (325 ends against 314 with both corners), so
the corners do not mix here.

The cause is in the router's hold repair. Besides the margin, it keeps more slack in hand where the
launching and the capturing clock pins part early in the tree, up to about 20 ps at FF, against
later changes to the tree. A ``ret_*`` path launches at the early arrival of ``arcs[286]``, which
sits behind the sequencer's arc gate on another branch than every ingress register. So each
retirement input counts as such a path and was padded to about +27 ps at FF, where the margin asks
for 8. With each port's budget counted from the clock pin of its own ingress register instead, the
slacks barely moved, but the same plain repair left all but one ``ret_*`` end at +10 ps and above
without a buffer.

The routed repair now pads hold to its margin alone (``tools/routed_repair.tcl``, commit 30034e3),
since no later step changes the tree. The repair after the tree keeps the extra slack. Without it,
in a trial built in a second build folder and not kept, the base had 650 hold buffers, but the routed
repair ended at +6.2 ps, under its margin, with 16 SRAM pins under 10 ps. After the tree the wires
are still estimates: the hold buffer put there on ``ret_record[368]`` gave 72.6 ps at FF and 30.3 ps
once routed.

The padded path ``ret_record[1]`` to ``u_ingress/group_record[1]$_DFF_P_/D``, hold at FF:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference pin of the budget
     - Before padding
     - Release 1.1
     - After
   * - Routed repair, both corners, its extraction
     - ``u_sequencer/arcs[286]`` (from ``4_cts.sdc``)
     - +18.2 ps
     - +34.4 ps, one HB1xp67 of 23 ps added
     - +18.1 ps, none added
   * - Final report, both corners, ``6_final.spef`` for each
     - ``u_sequencer/arcs[286]`` (from ``6_1_fill.sdc``)
     - n/a
     - +34.3 ps
     - +18.3 ps
   * - OpenSTA, FF alone, the sign-off command's ``FF.spef``, ``tcu_func.sdc`` read after it
     - ``u_packer/decide_first_record[12]`` (release 1.1), ``u_packer/backlog[288]`` (after)
     - n/a
     - +29.5 ps
     - +13.4 ps

``at_mean_arrival core_clk`` returns ``u_compressor/item_length[1]`` when the final report's session
sources the helper. The sign-off command's own runs chose ``u_packer/backlog[264]`` at FF and
``u_ingress/g_delay[3].g_slot[3].record[8]`` at SS. On the routed tree ``arcs[286]`` arrives 2.7 ps
after the mean at FF (273.2 against 270.5 ps), because it was chosen on the estimates after the tree.
Hold ends at FF by their slack before the routed repair of release 1.1 and by where the launching
clock pin stands, run in a copy of the route stage. An end counts as padded if it gained over 2 ps:

=================== ============== ============== ============== ============== ==============
Ends padded / kept  +10 to +15 ps  +15 to +20 ps  +20 to +25 ps  +25 to +30 ps  +30 to +35 ps
=================== ============== ============== ============== ============== ==============
``ret_*`` inputs    40 / 0         160 / 0        114 / 1        22 / 32        1 / 27
other leaf          167 / 1        355 / 35       312 / 348      109 / 796      28 / 821
same leaf           2 / 43         2 / 521        1 / 3,632      2 / 3,783      5 / 1,658
=================== ============== ============== ============== ============== ==============

From ``6_timing.rpt`` after the change::

    fast   hold        8.2        0.0        0
    Hold at the SRAM input pins at fast: 2368 checks, worst 8.4 ps, 5 under 10 ps
    Logic cells 83147 (12211.1 um2), of them 743 hold buffers

and from the sign-off run ``build/signoff_slack_routed``::

    PASS  electrical   13 of 13 items passed, 285 s
    PASS  slack        36 of 36 items passed, 285 s
    figures: period_ns=0.952 setup_slack_ns=0.023708 hold_slack_ns=0.004716

Before and after
----------------

Before is release 1.1 (aff570f), rebuilt by ``make final`` with the same 2,123 hold buffers and
``6_timing.rpt``, and its sign-off output from run 013. After is 30034e3, ``make final`` on eight
threads; placement is unchanged. Hold buffers are counted by ``scripts/hold_buffers.tcl`` on
``6_final.odb``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Source
   * - Hold buffers in the routed base
     - 2,123
     - 743
     - ``scripts/hold_buffers.tcl``
   * - of them on ``ret_*`` paths
     - 755
     - 354
     - ``scripts/hold_buffers.tcl``
   * - added by the routed repair (on ``ret_*`` paths)
     - 1,398 (403)
     - 18 (2)
     - ``scripts/hold_buffers.tcl``, names after those of ``4_cts.odb``
   * - Logic cells, their area
     - 84,527, 12,291.3 um2
     - 83,147, 12,211.1 um2
     - ``6_timing.rpt``
   * - Hold at FF, flow; at the SRAM pins
     - +10.5, +18.4 ps
     - +8.2, +8.4 ps
     - ``6_timing.rpt``
   * - Setup at SS, flow
     - +15.1 ps
     - +15.1 ps
     - ``6_timing.rpt``
   * - Hold at FF, func and shift
     - +10.3, +10.3 ps
     - +4.7, +4.7 ps
     - sign-off slack
   * - Setup at SS, func and shift
     - +23.7, +272.9 ps
     - +23.7, +272.9 ps
     - sign-off slack
   * - Electrical rules
     - pass
     - pass
     - sign-off electrical
   * - Worst ``ret_*`` hold at FF
     - +20.3 ps
     - +5.8 ps
     - OpenSTA on the sign-off command's ``FF.spef``, as above
   * - ECO 1 reserve (95 ps), worst of 791 registers
     - +148.0 ps
     - +148.5 ps
     - ``make eco1-reserve`` on each run's parasitics

The sign-off run after was ``signoff run signoff/tcu.toml -j 8 --only slack,electrical --out
build/signoff_slack_routed``. ``make check-targets``, ``make equiv`` (proved) and ``make scan-check``
(24 chains) passed on the new layout.

What failed or went unchecked
-----------------------------

- The worst hold at sign-off is now SRAM write data (``u_trace_buffer/write_data[197]`` to bank 2,
  slice 3) at +4.7 ps, where the flow gives +8.4 ps. Sign-off's extraction puts the SRAM's clock
  branch 5 ps later, far more than the 0.1 to 0.7 ps of run 011. The ``ret_*`` ends are 2 to 3 ps
  worse at sign-off than in the flow, since ``arcs[286]`` now arrives after the mean. Neither
  difference is taken up by a change here.
- The probes ran in a copy of the route stage, with hooks in place of the routed repair, and were
  not kept. The budgets counted from each port's own register were a trial only, since sign-off
  counts them from the mean.
- No whole sign-off run was made, and ECO 1 and ECO 2 were not built again on the new base.
- The sign-off output of release 1.1 in the build folder judged a layout that differs from today's
  rebuild of aff570f in the threshold of five cells, so the sign-off figures before stand for that
  layout.
