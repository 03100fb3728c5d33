005: ECO 1 reserve, a placement margin tried
===========================================

Every endpoint that ECO 1 touches (state, capture flags, event terms, counts, distances and events, 786
flop inputs) should keep 95 ps of setup slack. On commit 113d515 the worst of them kept +50.7 ps after
placement. The trial took commit 37d2d17 and set a setup margin of 95 ps on the repair after placement
(``repair_timing -setup -setup_margin 95``), then routed it. The final report now counts these endpoints
on the extracted layout (commit 5fb8d79).

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 0 (committed)
     - Margin 95 ps (trial)
   * - Worst ECO 1 endpoint, placed
     - +50.7 ps (113d515)
     - +81.7 ps, one endpoint under 95 ps
   * - Worst ECO 1 endpoint, routed at SS
     - +37.2 ps, 302 of 786 under 95 ps (b1e92cf)
     - +27.8 ps, 308 of 786 under 95 ps
   * - Routed setup, whole design
     - +14.9 ps (113d515)
     - +16.6 ps
   * - Logic cells after routing
     - 86,582 (113d515)
     - 87,898

The placement margin does not survive the tree and the router: the clock tree's skew and the extracted
wires take back most of it, and the repair after routing works to a 15 ps margin only. The margin was not
kept. The reserve stays open in ``signoff/pending``. Further attempts belong in the RTL of the counter's
distance and count updates, which hold the worst of these endpoints, and in a repair after routing that
keeps these endpoints to the reserve.
