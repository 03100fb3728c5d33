014: bench tests for the three survivors of the mutant draw
===========================================================

The sign-off command's mutant draw on the RTL of release 1.1 left three survivors, while the bench was
locked for the release (run 013). This run opens the bench and answers each of them from the
specification. The RTL, the draw and its settings are unchanged, so the same 50 mutants were drawn before
and after.

Survivor 102, ``rtl/tcu_link.sv`` line 202, lets the debug side leave ``LINK_CLEAR`` without waiting for
``close_request``. After a debug reset of the minimum length the core side has always raised it by the
release, so no run could tell the two apart. A reset of one to about four debug cycles ends before that:
the mutant opens the link at once, closes it again when the request arrives, and sends a reset notice
that no core reset owes. *Rila-TCU interface* now says that a debug reset shorter than its minimum acts as
a whole one, and the ``debug_reset`` run and the link bench apply such resets. The first form of the case
in the top-level bench failed on the design: the host dropped ``link_out_ready`` between clock edges, which
Verilator did not carry into the link's combinational handshake, so a word moved unseen. The host now drops
it at a falling edge before the pulse. The first form in the link bench judged ``link_in_ready`` at the
fourth edge after the fall, which the late synchronizer model of ``link_late.f`` misses by one.

Survivor 103, ``rtl/tcu_packer.sv`` line 302, inverts the carry in the saturation test of
``LOST_RECORDS``, so the count holds early and then wraps to small values. It shows only within eight of
2\ :sup:`32`, which some 7 x 10\ :sup:`8` cycles of loss would take to reach. The interface now says what
the count and a read of it do at the top. The capture unit test ``lost_saturation`` and the top-level run
of the same name preload the count near the top by a deposit of the simulator and check it at the ports.
The top-level run needs a top of its own, ``tests/unit/tb_lost_preload.sv``: sign-off's bench may not reach
into ``dut``, allows twelve runs, which ``design.json`` has, and its mutants check simulates a flattened
netlist in which the register has no name. So the draw still counts 103 as a survivor.

Survivor 15, ``rtl/tcu_counter.sv`` line 105, resets counter 6's ``bus_hit`` to 1. No input sequence shows
it at the ports: the decoder reads the ORed hits only with its own return-valid flag, which the same reset
clears, and the decoder issues no access until the link has been closed and reopened. An SBY proof
(``make counter-hit-proof``) shows that counter 6 and the decoder give the same outputs in every cycle with
either reset value. The sign-off command's own analysis did not find it equivalent, so it stays on its
list as a survivor.

Reports
-------

Before, on the bench of commit 926e4e2, ``signoff run signoff/tcu.toml -j 4 --only bench,mutants``::

    PASS  bench        16 of 16 items passed, 24 s
    PASS  mutants      2 of 2 items passed, 278 s
            note: survivor 15 (all): rtl/tcu_counter.sv:105: bit 0 of a constant inverted in 'if (rst) begin', ...
            note: survivor 102 (control): rtl/tcu_link.sv:202: u_link.u_close_request_sync.stage_1 stuck at 1 ...
            note: survivor 103 (control): rtl/tcu_packer.sv:302: u_packer.lost_low_sum[3] inverted in ...

After, on the bench of commit cfbfc35, ``signoff run signoff/tcu.toml -j 4 --only function``::

    PASS  design       14 of 14 items passed, 24 s
    PASS  bench        16 of 16 items passed, 64 s
    PASS  coverage     3 of 3 items passed, 81 s
    PASS  gatesim      24 of 24 items passed, 417 s
    PASS  mutants      2 of 2 items passed, 572 s
            note: survivor 15 (all): rtl/tcu_counter.sv:105: bit 0 of a constant inverted in 'if (rst) begin', ...
            note: survivor 103 (control): rtl/tcu_packer.sv:302: u_packer.lost_low_sum[3] inverted in ...

and in its ``mutants/mutants.csv``::

    102,control,caught,"test=debug_reset,seed=10","rtl/tcu_link.sv:202: u_link.u_close_request_sync.stage_1 ...

``make unit`` on the survivors' copies of the RTL::

    prove: survivor 15 equals the design at every output, proved by k-induction
    link-survivor-selftest: the debug reset test fails on the survivor, as it should
    capture-survivor-selftest: the capture test lost_saturation fails on the survivor, as it should
    lost-preload-selftest: the run lost_saturation fails on the survivor, as it should

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Source
   * - Mutants caught over all modules
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - sign-off mutants
   * - Mutants caught in control logic
     - 18 of 20 (90%)
     - 19 of 20 (95%)
     - sign-off mutants
   * - Survivors of the draw
     - 15, 102, 103
     - 15, 103
     - sign-off mutants
   * - Survivor 15
     - no test
     - proved equivalent
     - ``make counter-hit-proof``
   * - Survivor 103
     - no test
     - caught by ``lost_saturation`` in the capture test and in the top-level run, outside the draw
     - ``make capture-survivor-selftest``, ``make lost-preload-selftest``
   * - Bench runs, time of all twelve in Verilator
     - 6.1 s
     - 6.1 s
     - the bench check's run logs
   * - Lines and branches covered
     - not run
     - 100% (1,076 of 1,076) and 99.0% (388 of 392)
     - sign-off coverage
   * - Gate simulation, synthesized and final netlists
     - not run
     - 24 of 24 runs pass from three random starts and all ones
     - sign-off gatesim

The ``debug_reset`` run grew from 0.70 s to 0.74 s. ``make unit`` with the five new targets took 36 s.

What failed or was not checked
------------------------------

- Survivors 15 and 103 stay on the sign-off command's list. The proof of 15 covers counter 6 and
  ``tcu_config`` with the rest of ``tcu`` as free inputs, from a start of zeros, and rests on the bench's
  model of the clock gate cell. The ``lost_saturation`` run of the top-level bench runs only under its own
  top, in ``make unit``, so the sign-off command's bench, gate simulation and coverage do not run it. The
  branch that holds ``LOST_RECORDS`` at its top stays among the four that the twelve runs do not reach.
- The short debug resets were run in the RTL and, by the function checks, on the synthesized and final
  netlists that the gate simulation takes. The final netlist was that of the current base, copied into
  the build folder; no layout was built in this run.
- A core reset that begins while the link recovers from a debug reset still may or may not send a notice
  of lost count 0, as the interface allows. The survivor did not need that case, and it is not narrowed.
- The before run took only the bench and mutants checks, so coverage and gate simulation have no before
  figures here.
