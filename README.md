# Rila-TCU

Rila-TCU is the microcode breakpoint and trace capture unit of a 64-core server processor, one per core,
between the core's reorder buffer and its L2 controller. Every core cycle it takes a six-slot retirement
group, tests each slot against masked comparators, walks an eight-state trigger sequencer over the slots,
counts events, raises breakpoint requests, and compresses captured micro-ops into 256-bit lines in a 64 KB
trace buffer of 32 SRAM macros. A 32-bit valid/ready debug link on its own clock sets every register and reads
back trace and status. It is built in ASAP7 at 1.05 GHz as one flat level, `tcu`.

![Layout](doc/layout.png)

*The routed block (457 x 132 um) of commit 207c31e: the two macro rows along the south edge and the logic strip above. Drawn by `make routed-picture` (flow/picture.tcl).*

## Status

The base revision passes the sign-off command at the targets: the whole run on commit 207c31e (run 007)
ended in **SIGNOFF PASS** (28 checks), and the project's own checks pass on the same layout, the ECO 1
reserve among them. The two late changes (ECO 1 and ECO 2) and their revisions are not made yet; ECO 1
has been synthesized, placed and routed on a trial basis. Figures come from run 007 unless the row names
another.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 1.05 GHz, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | setup +44.0 ps, no failing endpoint | sign-off slack, run 007 |
| Hold 10 ps, at SS and FF | +14.3 ps at FF | sign-off slack, run 007 |
| Debug clock 350 MHz, 85 ps uncertainty; scan shift 100 MHz | met in both modes (shift setup +356 ps at SS) | sign-off slack, run 007 |
| Port budgets: `ret_*` 430 ps, `bp_*` 475 ps, `link_*` 1.14 ns | constrained as stated, met; port registers within 8.3 ps of the mean | sign-off sdc, slack and clocks, run 007 |
| Breakpoint within six core cycles of its group | five cycles, checked every cycle | bench, `+test=sequencer` |
| One 256-bit line a cycle, no loss at 42 bits a record | 253.65 stored record bits a cycle, 0 lost | bench workload, sign-off goals, run 007 |
| About 80,000 placed instances, 8 to 28 comparators | 79,742 placed without taps at 8 comparators (83,903 at 9) | run 007 placement |
| Aspect about 3.5, 55% starting utilization | die 457.3 x 132.3 um, core aspect 3.50, 55.0% at the floorplan | `make check-floorplan` |
| Signals M1 to M7, power M8 and M9 | no signal wire above M7 | sign-off routing, run 007 |
| Static IR drop 2% per rail, 1.5 mW per macro | 1.79% (11.3 mV) | sign-off ir, run 007 |
| SLVT at most 25% of cells | 12.1% | `make check-targets` |
| Full scan, chains of at most 800 flops | 24 chains of 567 to 570 flops, each flushed | `make check-floorplan`, `make scan-check` |
| Clock gating on comparators and trace banks | every comparator and bank gated | `make check-targets` |
| DRC, LVS | 0 markers on the judged rules (129 of 644 windows); LVS passes | sign-off drc and lvs, run 007 |
| Routed netlist equal to the RTL | proved in functional mode | sign-off equiv and rtl, run 007; `make equiv` in CI on 93bfe3c |
| ECO 1 reserve: 95 ps on every endpoint it touches | 794 registers, worst +122.2 ps, none under 95 ps | `make eco1-reserve` on sign-off's parasitics, run 007 |
| Power on the workload | 69.7 mW (leakage 5.2 mW) | sign-off power, run 007 |

Closed: the specification and interface, the reference model and bench (twelve runs, coverage and mutants
pass), the whole RTL at 8 comparators, constraints for both modes, the flow from synthesis to GDS, scan
insertion and its shift check, the clock tree, routing with no overflow or router violation, timing at
every corner in both modes, the ECO 1 reserve, the grid with its drop, DRC and LVS, equivalence of the
routed netlist to the RTL, and CI. Open: the two late changes (ECO 1 and ECO 2) as scripts on the routed
database, with their revisions and hand-off views; the ECO 1 patch as written repeats its masks for each
state that starts a part of the walk, so it still has to be sized against the 300 cells that the plan
allows. The walk of commit 890aafc is not proved equal to the one before it (run 007 says what was tried).
The DRC deck judges a sample of windows, so the rest of the die is unchecked by it.

This is one flat level, so flat timing across a hierarchy does not apply.

**RTL freeze.** The RTL is frozen at commit 113d515, after the changes that the first placed and routed
runs, the whole sign-off run and the bench called for. Coverage of the RTL by the bench passes (90% of
lines and branches) and runs in CI. From here on, an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit. Since the freeze: the walk of commit 890aafc (reason: the
routed report of b1e92cf left the ECO 1 endpoints under the reserve), the comparator count of 3cbe162
(the placed counts of run 007), and the counter fix of 2cc0eb4 (a difference found by equivalence). The
late changes (ECO 1 and ECO 2) come as patches in `eco/` applied to a copy, so that the frozen database
can always be rebuilt.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Design specification: targets, clocks, resets, pipeline, units, floorplan, late changes |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, registers, trace format and resets, fully enough to verify from |
| [doc/integration.rst](doc/integration.rst) | Integration notes for the core tile |
| [doc/verification.rst](doc/verification.rst) | Reference model, testbench runs, unit benches |
| [doc/flow.rst](doc/flow.rst) | Floorplan, power grid, scan, clock tree and routing scripts |
| [doc/design_review.rst](doc/design_review.rst) | Review of the plan and the test or run that covers each finding |
| [runs/README.rst](runs/README.rst) | Table and records of the runs |
| [tools/README.rst](tools/README.rst) | Tools, versions and which tool runs each step |

## Building and testing

The machine provides the tools named in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts in
`$FLOW_HOME` and the ASAP7 kit. The project's sign-off command, `signoff`, is required. `build/` may be a link
to a folder elsewhere; every result is rebuilt from committed files.

| Command | What it does |
|---|---|
| `make check` | The test command: unit benches, the sign-off command's bench, mutants and coverage, the flow at full size as far as CI takes it, the early sign-off and the floorplan and scan checks. It ends with `N passed, N failed`. |
| `make place` / `make route` / `make final` | The flow to placement, routing, and GDS with a final DEF |
| `make signoff` | Rebuilds from a clean checkout to GDS and runs the whole sign-off and the project's own checks (on commit 9e5bf65: 11 of 11 steps passed, SIGNOFF PASS with 29 checks, 32 minutes; run 007) |
| `make eco1-reserve` | Setup at SS at every register that ECO 1 changes, on the parasitics of a sign-off run (`SIGNOFF_OUT`), against the 95 ps reserve |
| `make eco1-trial` | ECO 1 on a trial basis: `eco/eco1_trial.patch` on a copy of the RTL, synthesized, placed and routed in `build/tcu/eco1_trial` |

`.ci/run` calls `make check` on a clean clone with an empty HOME and a fresh build folder. A run of it on
commit 93bfe3c took 20 minutes on this machine (unit benches 9 s, function checks 5 minutes, flow and its
checks 15 minutes) and passed: the same layout as run 007, the ECO 1 reserve at +122.2 ps on the
parasitics of its layout and slack checks, and the routed netlist proved equal to the RTL.
