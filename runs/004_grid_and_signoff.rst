004: grid design rules, and a whole sign-off run with every check passing
=========================================================================

Run 003 left 2,698 DRC markers in the power grid and could not judge the static drop. The grid script
was changed (commit 860c58b) and the whole flow and a whole sign-off run, with ``--record``, were made on
commit 37d2d17: ``make final``, then ``signoff run signoff/tcu.toml -j 8 --record``, 31 minutes.

Cause and fix
-------------

The connection that joins every M6 strap to each M9 strap crossing it drew its M7 and M8 pads over the
whole crossing, so each M7 pad was 1.6 um wide (the M9 strap) against the deck's 0.64 um (M7.W.2). Its
V6 level took the kit's bar cuts, 34 nm apart where the deck asks for 45 nm (V6.S.1-2-3). The connection
now leaves out the bar-cut rule and keeps five columns of square cuts at 0.114 um (commit 860c58b), and
four columns in commit adf8851, after which the M8 pads keep clear of the other supply's strap. The
grid's feed points in ``signoff/tcu.toml`` were also regenerated for the die of 9 comparators.

Sign-off
--------

Every check passed (28; frozen, antenna, rebuilt, levels and faults have nothing to judge). The only
failure was the pending row for the record itself, which the run had just written::

    PASS  slack        36 of 36 items     PASS  drc          3 of 3 items
    PASS  crossings     6 of 6 items      PASS  ir           2 of 2 items
    PASS  gatesim      24 of 24 items     PASS  mutants      2 of 2 items
    FAIL  record       fail pending/*: nothing fails under the pending row tcu:record: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003 (e3c2f46)
     - Run 004 (37d2d17)
   * - Setup at SS, sign-off
     - +26.8 ps
     - +32.0 ps
   * - Hold at FF, sign-off
     - +7.4 ps
     - +9.9 ps
   * - DRC markers (judged rules, 129 of 644 windows)
     - 2,698
     - 0
   * - Static IR drop
     - not measured
     - 1.71% (10.8 mV)
   * - Power on the workload
     - not measured
     - 69.7 mW (leakage 5.0 mW)
   * - Clock skew, latency
     - 18.8 ps, 393 ps
     - 29.4 ps, 400 ps
   * - Placed cells after routing
     - 87,494
     - 87,679

The DRC deck ran on 129 of the die's 644 windows, as the command draws them; the others were not
checked. The drop with four columns of cuts (commit adf8851) was 1.75% on VDD and 1.80% on VSS in a run of
the drc, grid, routing, power and ir checks alone.
