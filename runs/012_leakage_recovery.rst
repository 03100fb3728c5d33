012: leakage recovery after routing
===================================

Release 1.1 asks for the standard-cell power of the base (clock, sequential and combinational, on the
bench workload at SS) to come down from 16.37 mW to at most 14.5 mW. Of that, 1.32 mW was leakage, and
1.08 mW of it was in the 14.1% of logic cells that are SLVT. About half of those cells turned out to
have setup slack to spare.

Commit 1d87550 adds a stage after routing, ``flow/leakage_recovery.tcl`` (``make leakage``, run by
``make final``; *Implementation flow*, Leakage recovery). It swaps cells with setup slack to spare from
SLVT to LVT and from LVT to RVT, the largest saving first, and keeps every path at 20 ps of setup at SS
and 10 ps of hold at FF, or at the slack that it had. The margin of 20 ps is the largest amount by
which sign-off's extraction gave an endpoint less slack than the flow's on the base of 8b1f000, timed
by OpenSTA under the functional constraints on both. The stage took 4.8 minutes on eight threads.

``make final`` in a fresh clone of 1d87550 built the base from synthesis to GDS, and its final DEF and
routed netlist were byte for byte those of the working tree. The sign-off figures below come from
``signoff run signoff/tcu.toml -j 8 --only slack,electrical`` and ``--only power``, on 8b1f000 before
and on 1d87550 after; the runs after also wrote the ``tcu`` rows of ``runs/signoff.csv`` (``--record``).

From ``5_4_leakage.rpt``::

    step       candidates    swapped     undone    tight
    SL to L         12337       6550       2776     3011
    L to R          12587       6043       6118      426
    Restored by the whole-design check: 269

      logic, L to R                    3500
      logic, SL to L                   3877
      logic, SL to R                   2307
      register, L to R                  157
      register, SL to L                  74
      register, SL to R                  44
      total                            9959

.. list-table:: The base before (8b1f000) and after (1d87550)
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Source
   * - Standard-cell power (clock + sequential + combinational)
     - 16.37 mW
     - 15.82 mW
     - sign-off power
   * - Clock, sequential, combinational power
     - 3.96, 8.43, 3.98 mW
     - 3.96, 8.39, 3.48 mW
     - sign-off power
   * - Standard-cell leakage: SLVT, LVT, RVT
     - 1.081, 0.120, 0.123 mW
     - 0.559, 0.128, 0.133 mW
     - sign-off ``power/instances.tsv`` by cell name
   * - Standard-cell leakage, total
     - 1.324 mW
     - 0.820 mW
     - sign-off ``power/instances.tsv``
   * - Power on the workload, macros included
     - 69.64 mW
     - 69.10 mW
     - sign-off power
   * - SLVT share of logic cells (limit 25%)
     - 14.1%
     - 6.9% (6,035 of 87,605)
     - ``make check-targets``
   * - Setup at SS, func and shift
     - +62.2, +395.3 ps
     - +18.1, +379.8 ps
     - sign-off slack
   * - Hold at FF, func and shift
     - +12.8, +12.8 ps
     - +12.8, +12.8 ps
     - sign-off slack
   * - Electrical rules
     - pass
     - pass
     - sign-off electrical
   * - ECO 1 reserve (95 ps), worst of 791 registers
     - +102.4 ps
     - +103.4 ps
     - ``make eco1-reserve`` on each run's parasitics
   * - Setup at SS, flow's extraction
     - +44.6 ps
     - +20.0 ps
     - ``6_timing.rpt``
   * - Routed netlist against the RTL
     - proved (run 009)
     - proved
     - ``make equiv``

The worst setup path at sign-off after the stage is SRAM write data, ``u_trace_buffer/write_data[40]``
to bank 6, slice 0, at +18.1 ps, 1.9 ps under the flow's figure for it: the kind of path for which the
margin was chosen. No clock tree cell was swapped, clock power is as it was, and the clock targets of
``make check-targets`` pass.

The stage alone does not reach the target: 15.82 mW is 1.32 mW over 14.5 mW, and all the standard-cell
leakage left is 0.82 mW. The 6,035 SLVT cells left lie on paths within 20 ps of their margin, and hold
0.56 mW of it.

What failed on the way, and what was not run:

- A first form of the stage timed the swaps under the flow's constraints as they are. Their bounds on
  the ECO taps end every path at a tap, so the paths through each counter's wrap tap to its wrap
  register went untimed, and the flow's final report then gave the ECO 1 registers +66.4 ps at worst,
  against +91.8 ps before. The stage now times those paths whole and holds the taps to their bounds
  apart. No sign-off run was made of that form.
- Checked only at the pins that each swap touched, one endpoint ended at +18.9 ps in the flow, under the
  margin: each swap moves slack by up to a few tenths of a ps elsewhere, and a register's clock pin
  moves its leaf. The whole-design check that now follows the swaps restored 269 cells for it.
- ECO 1 and ECO 2 were not built again on the new base, so the eco1 and eco2 rows of
  ``runs/signoff.csv`` and their sign-off are those of run 008. No whole sign-off run was made of the
  new base, only the slack, electrical and power checks, with ``make check-targets``, ``make
  eco1-reserve`` and ``make equiv``.
