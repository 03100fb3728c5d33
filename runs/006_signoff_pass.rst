006: whole sign-off of the base revision, SIGNOFF PASS
======================================================

The flow with the four-column grid (commit adf8851) was run to GDS on commit b1e92cf, and then the whole
sign-off, ``signoff run signoff/tcu.toml -j 8``, in 33 minutes. The verdict was::

    SIGNOFF PASS tcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's main figures with ``runs/signoff.csv`` of run 004, all 17 within 2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, sign-off
     - +25.1 ps (func); +328 ps in shift
   * - Hold at FF, sign-off
     - +12.5 ps
   * - Clock skew, latency, clock-pin slew
     - 29.4 ps, 411 ps, 39.9 ps
   * - Port registers from the mean clock arrival
     - 13.6 ps at most
   * - Static IR drop
     - 1.80% (11.3 mV)
   * - Power on the workload
     - 69.4 mW (leakage 5.0 mW)
   * - DRC markers on the judged rules
     - 0 (129 of 644 windows)
   * - Placed cells after routing, die
     - 86,634; 457.3 x 132.0 um, utilization 59.3%
   * - Flow, extracted: setup SS, hold FF, hold at the SRAM pins
     - +17.7 ps, +12.5 ps, +12.5 ps over 2,368 checks
   * - Hold buffers
     - 6,270
   * - ECO 1 endpoints at SS, routed
     - +37.2 ps worst, 302 of 786 under the 95 ps reserve

What was not checked: the DRC deck ran on 129 of the die's 644 windows. The ECO 1 reserve is the project's
own target and stays open in ``signoff/pending``. The bench changed after this run (commit a7f2b2f, only
comparator indices of two directed cases); its twelve runs pass on the same RTL.
