# Rila-TCU

Rila-TCU is the microcode breakpoint and trace capture unit of a 64-core server processor, one per core,
between the core's reorder buffer and its L2 controller. Every core cycle it takes a six-slot retirement
group, tests each slot against masked comparators, walks an eight-state trigger sequencer over the slots,
counts events, raises breakpoint requests, and compresses captured micro-ops into 256-bit lines in a 64 KB
trace buffer of 32 SRAM macros. A 32-bit valid/ready debug link on its own clock sets every register and reads
back trace and status. It is built in ASAP7 at 1.05 GHz as one flat level, `tcu`.

![Layout](doc/layout.png)

*The final layout (458 x 132 um) of commit 9c642bc with the routing hidden: the two rows of 16 SRAM macros along the south edge (mirrored macros brighter), the channels between the macro pairs, the logic strip above, and the pin groups with their layers. Drawn by `make overview-picture` (flow/overview_picture.tcl).*

## Status

**Release 1.0 is commit 6563e90** (run 009): `make signoff` from a clean checkout of that commit built
all three revisions with their hand-off views and ended each sign-off run, with the release bars, in
SIGNOFF PASS. All three revisions of the block pass the sign-off command at the targets. The base revision, and the
two late changes made as scripts on its routed database, ECO 1 (revision eco1) and ECO 1 with ECO 2
(revision eco2), each ended a whole sign-off run in **SIGNOFF PASS** (run 008), each ECO within its
300 added and moved cells and each routed netlist proved equal to its RTL. The figures below come from
the runs of run 008 on the layouts of commit 9c642bc, which the scripts of commit 8cd217c rebuild byte
for byte; `scripts/results_table` writes the first table from those runs' reports. The release runs of run 009
gave the same figures, with the rebuilt and record checks passing on top (30, 31 and 31 checks).

| Figure | base | eco1 | eco2 |
|---|---|---|---|
| Sign-off verdict | PASS, 28 checks passed | PASS, 29 checks passed | PASS, 30 checks passed |
| Setup at SS, func | +62.2 ps | +22.8 ps | +33.3 ps |
| Setup at SS, shift | +395.3 ps | +395.3 ps | +395.3 ps |
| Hold at FF, func | +12.8 ps | +8.4 ps | +1.5 ps |
| Hold at FF, shift | +12.8 ps | +8.4 ps | +1.5 ps |
| Static IR drop | 1.73% | 1.73% | 1.73% |
| Power on the workload | 69.6 mW | 69.7 mW | 69.7 mW |
| Equivalence, netlist to RTL | proved | proved | proved |
| Cells added | n/a | 87 | 246 |
| Cells moved | n/a | 30 | 46 |
| Added and moved (limit 300) | n/a | 117 | 292 |
| Cells resized | n/a | 359 | 320 |
| Cells removed | n/a | 0 | 0 |

Targets of the specification against the measured results (all three revisions unless a row says):

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 1.05 GHz, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | setup +62.2 / +22.8 / +33.3 ps, no failing endpoint | sign-off slack, run 008 |
| Hold 10 ps, at SS and FF | +12.8 / +8.4 / +1.5 ps at FF | sign-off slack, run 008 |
| Debug clock 350 MHz, 85 ps uncertainty; scan shift 100 MHz | met in both modes (shift setup +395 ps at SS) | sign-off slack, run 008 |
| Port budgets: `ret_*` 430 ps, `bp_*` 475 ps, `link_*` 1.14 ns | constrained as stated, met; port registers within 8.1 ps of the mean | sign-off sdc, slack and clocks, run 008 |
| Breakpoint within six core cycles of its group | five cycles, checked every cycle | bench, `+test=sequencer` |
| One 256-bit line a cycle, no loss at 42 bits a record | 253.65 stored record bits a cycle, 0 lost | bench workload, sign-off goals, run 008 |
| About 80,000 placed instances, 8 to 28 comparators | 80,342 placed without taps at 8 comparators (base) | run 008 placement |
| Outline at RTL freeze, die at most 61,000 um2 | 458.1 x 132.3 um, 60,611 um2 | sign-off goals, run 008 |
| Aspect about 3.5, 55% starting utilization | core aspect 3.50, 55.0% at the floorplan | `make check-floorplan` |
| Signals M1 to M7, power M8 and M9 | no signal wire above M7 | sign-off routing, run 008 |
| Static IR drop 2% per rail, 1.5 mW per macro | 1.73% (10.9 mV) | sign-off ir, run 008 |
| SLVT at most 25% of cells | 14.1% / 14.4% / 14.5% | `make check-targets`, `make eco1-checks`, `make eco2-checks` |
| Full scan, chains of at most 800 flops | 24 chains of 566 to 574 flops (eco2: 566 to 600), each flushed | `make check-floorplan`, `make scan-check` |
| Clock gating on comparators and trace banks | every comparator and bank gated | `make check-targets` |
| DRC, LVS | 0 markers on the judged rules (129 of 644 windows); LVS passes | sign-off drc and lvs, run 008 |
| Routed netlist equal to the RTL | proved in functional mode | sign-off equiv and rtl, run 008; `make equiv`, `make eco1-checks`, `make eco2-checks` |
| ECO 1 reserve: 95 ps on every endpoint it touches (base) | 791 registers, worst +102.4 ps | `make eco1-reserve` on sign-off's parasitics, run 008 |
| Each ECO adds or moves at most 300 cells | eco1 117, eco2 292 | sign-off frozen and goals, run 008 |
| Power on the workload | 69.6 / 69.7 / 69.7 mW | sign-off power, run 008 |

Timing through the SRAM macros at SS and FF, and the SS and FF timing models of the hand-off, rest on the
macro's typical view, derated by 10%, and are estimates.

Closed: the specification and interface, the reference model and bench (twelve runs, coverage and mutants
pass), the whole RTL at 8 comparators, constraints for both modes, the flow from synthesis to GDS, scan
insertion and its shift check, the clock tree, routing with no overflow or router violation, timing at
every corner in both modes, the grid with its drop, DRC and LVS, equivalence of the routed netlist to the
RTL, ECO 1 and ECO 2 as scripts on the routed database with their revisions signed off, the hand-off views
of all three revisions (`handoff/`), release 1.0, and CI. Nothing is open at the sign-off command. The walk of commit 890aafc is not proved equal to the one before it
(run 007 says what was tried). The DRC deck judges a sample of windows, so the rest of the die is unchecked
by it. The GDS holds the time it was written, so two builds of the same layout differ in their hash. eco2 keeps
the thinnest margins: hold at FF +1.5 ps beyond the 10 ps uncertainty, and 292 of its 300 cells, so a
further change on it has little room.

This is one flat level, so flat timing across a hierarchy does not apply.

**RTL freeze.** The RTL is frozen at commit 113d515, after the changes that the first placed and routed
runs, the whole sign-off run and the bench called for. From there on, an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit. Since the freeze: the walk of commit
890aafc (reason: the routed report of b1e92cf left the ECO 1 endpoints under the reserve), the comparator
count of 3cbe162 (the placed counts of run 007), the counter fix of 2cc0eb4 (a difference found by
equivalence) and the taps of e249bc8 (the graft of ECO 1 onto the routed base, run 008). The late changes
come as patches in `eco/` applied to a copy, so that the frozen database can always be rebuilt.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Design specification: targets, clocks, resets, pipeline, units, floorplan, late changes |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, registers, trace format and resets, fully enough to verify from |
| [doc/integration.rst](doc/integration.rst) | Integration notes for the core tile |
| [doc/verification.rst](doc/verification.rst) | Reference model, testbench runs, unit benches |
| [doc/flow.rst](doc/flow.rst) | Floorplan, power grid, scan, clock tree and routing scripts |
| [doc/design_review.rst](doc/design_review.rst) | Review of the plan and the test or run that covers each finding |
| [handoff/README.rst](handoff/README.rst) | Hand-off views of each revision: abstract, timing models and pin order |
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
| `make signoff` | From a clean checkout: builds base, eco1 and eco2 to GDS with their hand-off views, runs the sign-off command on each with the release bars and the project's own checks, and fails on any failure (commit 6563e90: 21 of 21 steps passed, 100 minutes; run 009) |
| `make eco1-reserve` | Setup at SS at every register that ECO 1 changes, on the parasitics of a sign-off run (`SIGNOFF_OUT`), against the 95 ps reserve |
| `make eco1` / `make eco2` | ECO 1 on the routed base, and ECO 2 on eco1, as scripts on the routed database, into `build/eco1` and `build/eco2` |
| `make eco1-checks` / `make eco2-checks` | Targets, floorplan, scan and equivalence checks of a revision |
| `make eco1-bench` / `make eco2-bench` | A revision's bench on its patched RTL; `-bench-before` shows it failing on the RTL before the change |
| `make eco1-endpoints` / `make eco2-endpoints` | Worst setup at SS and hold at FF at the registers that the ECO changes, before and after |
| `make handoff REVISION=...` | The hand-off views of a revision in `build/handoff/REVISION`; `make handoff-update` copies the committed views to `handoff/REVISION` |
| `make overview-picture` | The picture above, from the final DEF |

`.ci/run` calls `make check` on a clean clone with an empty HOME and a fresh build folder. A run of it on
commit 6563e90 took 21 minutes on this machine and passed 4 of 4 steps: unit benches (10 s), function
checks (4.5 minutes), the benches of eco1 and eco2 on their RTL and on the RTL before each change (1.5
minutes), and the flow and its checks (15 minutes), where the ECO 1 reserve stood at +102.4 ps and the
routed netlist was proved equal to the RTL.
