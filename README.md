# Rila-TCU

Rila-TCU is the microcode breakpoint and trace capture unit of a 64-core server processor, one per core,
between the core's reorder buffer and its L2 controller. Every core cycle it takes a six-slot retirement
group, tests each slot against masked comparators, walks an eight-state trigger sequencer over the slots,
counts events, raises breakpoint requests, and compresses captured micro-ops into 256-bit lines in a 64 KB
trace buffer of 32 SRAM macros. A 32-bit valid/ready debug link on its own clock sets every register and reads
back trace and status. It is built in ASAP7 at 1.05 GHz as one flat level, `tcu`.

![Layout](doc/layout.png)

*The final layout (458 x 132 um) of the base with spares (run 020, built at commit 9f03da6) with the routing hidden: the two rows of 16 SRAM macros along the south edge (mirrored macros brighter), the channels between the macro pairs, the logic strip above, the general spare clusters as short strokes where the logic leaves room, and the pin groups with their layers. Drawn by `make overview-picture` (flow/overview_picture.tcl).*

## Status

**Run 020 repaired two faults of the RTL** (commit 9f03da6): a sync point now fits the spare bits of its
lines at 252 bits a group (the sync interval is 32 lines), and every group acts on a whole arc or
`CTR_CONTROL` word. The base, the derivative `wide` and their ECO revisions were laid out again from it,
the derivative with a read gate in each channel (commit 7cacaef), and each of the six revisions ended a
whole sign-off run in **SIGNOFF PASS**, in runs that recorded their figures (`--record`, in the working
tree), with the project's own checks passing on each. No release has been made from these layouts:
`make signoff` was not run on them and no run used the release bars, so release 1.2 (commit af49a43,
run 017, base, eco1 and eco2 of the layout before the repair) is the latest release. The figures in this
README come from run 020 unless a row says otherwise.

The metal-only ECO 1 on the base's spares (eco1_metal) is no longer built: it was made for release 1.2's
base, where it missed setup at SS by 222.3 ps (run 016), and its scripts run at commit f2f1537. The base
still carries its spare cells.

Sign-off figures of run 020 (`scripts/results_table` on the six runs' reports):

| Figure | base | eco1 | eco2 | wide | wide_eco1 | wide_eco2 |
|---|---|---|---|---|---|---|
| Sign-off verdict | PASS, 29 checks passed | PASS, 30 checks passed | PASS, 30 checks passed | PASS, 29 checks passed | PASS, 30 checks passed | PASS, 30 checks passed |
| Setup at SS, func | +12.3 ps | +12.0 ps | +8.0 ps | +5.0 ps | +5.0 ps | +5.0 ps |
| Setup at SS, shift | +324.2 ps | +324.2 ps | +322.3 ps | +199.5 ps | +198.6 ps | +197.9 ps |
| Hold at FF, func | +4.5 ps | +4.6 ps | +4.6 ps | +8.8 ps | +8.8 ps | +8.3 ps |
| Hold at FF, shift | +4.5 ps | +4.6 ps | +4.6 ps | +8.8 ps | +8.8 ps | +8.3 ps |
| Static IR drop | 1.55% | 1.55% | 1.55% | 1.50% | 1.50% | 1.50% |
| Power on the workload | 63.3 mW | 63.3 mW | 63.4 mW | 59.4 mW | 59.4 mW | 59.5 mW |
| Equivalence, netlist to RTL | proved | proved | proved | proved | proved | proved |
| Cells added | n/a | 105 | 224 | n/a | 105 | 232 |
| Cells moved | n/a | 34 | 1 | n/a | 22 | 0 |
| Added and moved (limit 300) | n/a | 139 | 225 | n/a | 127 | 232 |
| Cells resized | n/a | 151 | 43 | n/a | 107 | 9 |
| Cells removed | n/a | 0 | 0 | n/a | 0 | 0 |

Targets of the specification against the measured results (base, eco1 and eco2 unless a row says):

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 1.05 GHz, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | setup +12.3 / +12.0 / +8.0 ps, no failing endpoint | sign-off slack, run 020 |
| Hold 10 ps, at SS and FF | +4.5 / +4.6 / +4.6 ps at FF | sign-off slack, run 020 |
| Debug clock 350 MHz, 85 ps uncertainty; scan shift 100 MHz | met in both modes (shift setup +324.2 ps at SS) | sign-off slack, run 020 |
| Port budgets: `ret_*` 430 ps, `bp_*` 475 ps, `link_*` 1.14 ns | constrained as stated, met; port registers within 13.8 ps of the mean in functional mode | sign-off sdc, slack and clocks, run 020 |
| Breakpoint within six core cycles of its group | five cycles, checked every cycle | bench, `+test=sequencer` |
| One 256-bit line a cycle, no loss at 42 bits a record | **missed** at records of random lengths: 0.0078% of the records lost at a 42-bit mean (the packer's model, lengths 9 to 13 nibbles) and 6 of 36,000 in the capture test `sustained_random`; met per group of at most 252 bits: none of 11,700 records lost when every sync point costs its most (`sync_budget`), 252.82 stored record bits a cycle and none lost on the workload | `signoff/pending`, `scripts/packer_loss`, bench and goals, run 020 |
| About 80,000 placed instances, 8 to 28 comparators | 83,924 placed without taps at 8 comparators, 1,131 spares among them (base) | sign-off placement, run 020 |
| Outline at RTL freeze, die at most 61,000 um2 | 458.1 x 132.3 um, 60,611 um2 | sign-off goals, run 020 |
| Aspect about 3.5, 55% starting utilization | core aspect 3.50; 55.0% at RTL freeze | `make check-floorplan` |
| Signals M1 to M7, power M8 and M9 | no signal wire above M7 | sign-off routing, run 020 |
| Static IR drop 2% per rail, 1.5 mW per macro | 1.55% (9.8 mV) | sign-off ir, run 020 |
| SLVT at most 25% of cells | 13.8% (base), 14.0% (eco1), 14.2% (eco2) | `make check-targets`, `make eco1-checks`, `make eco2-checks`, run 020 |
| Full scan, chains of at most 800 flops | 24 chains of 559 to 586 flops (eco2: 559 to 588), each flushed | `make scan-check`, run 020 |
| Clock gating on comparators and trace banks | every comparator and bank gated, 143 clock gates in all | `make check-targets`, run 020 |
| DRC, LVS | 0 markers on the judged rules (129 of 644 windows); LVS passes | sign-off drc and lvs, run 020 |
| Routed netlist equal to the RTL | proved in functional mode | sign-off equiv and rtl, run 020; `make equiv`, `make eco1-checks`, `make eco2-checks` |
| ECO 1 reserve: 95 ps on every endpoint it touches (base) | 791 registers, worst +146.0 ps | `make eco1-reserve` on sign-off's parasitics, run 020 |
| Each ECO adds or moves at most 300 cells | eco1 139, eco2 225; wide_eco1 127, wide_eco2 232 | sign-off frozen and goals, run 020 |
| Power on the workload | 63.3 / 63.3 / 63.4 mW, of them 10.0 mW standard cells in the base | sign-off power, run 020 |

Timing through the SRAM macros at SS and FF, and the SS and FF timing models of the hand-off, rest on the
macro's typical view, derated by 10%, and are estimates.

Closed: the specification and interface, the reference model and bench (twelve runs, coverage and mutants
pass), the whole RTL at 8 comparators, constraints for both modes, the flow from synthesis to GDS, scan
insertion and its shift check, the clock tree, routing with no overflow or router violation, timing at
every corner in both modes, the grid with its drop, DRC and LVS, equivalence of the routed netlist to the
RTL, ECO 1 and ECO 2 as scripts on the routed database, the spare cells of the base, the hand-off views of
every revision (`handoff/`, from the layouts of run 020), releases 1.0, 1.1 and 1.2, and CI.

Open: the throughput requirement at records of random lengths (above, and `signoff/pending`), and a
release of the repaired layouts (`make signoff`).

Known weaknesses: a deeper backlog lowers the loss at a random 42-bit mean but does not remove it (four
lines: 0 and 6 of 6,000,000 records in two runs of the model; five lines: none, but 0.34% at a wider mix
of lengths of the same mean; run 020), and the design has three lines. The bench joins tests with '+' in
one simulation without a reset between them, and a test that checks the trace from line 0 must come
first; with a reset between them the second test's trace check fails against the model. Sign-off hold at
FF is +4.5 to +4.6 ps in the revisions of the base, where the derivative repairs hold on OpenRCX
parasitics (`RCX_HOLD_REPAIR`) and keeps +8.3 to +8.8 ps. The derivative's setup at SS is +5.0 ps after its
read gates were split. Of the mutants of the sign-off command's draws, `rtl/tcu_counter.sv` line 111 (15) is
proved to change no port (`make counter-hit-proof`), and `rtl/tcu_packer.sv` line 303 (103) is caught
only by runs that preload the lost-record count near its top (`make lost-preload`), which the sign-off
command's runs cannot do, so the sign-off command lists both as survivors. The derivative's draw also left `rtl/tcu_sequencer.sv` line 300 (1) alive; the counters run now catches it
(commits 8953e0c and 4bbe48b), which a run of the sign-off command's bench and mutants on the derivative
shows (29 of 30 mutants caught, run 020). The whole runs of base, wide and wide_eco1 used the bench before
that case, and those of eco1, eco2 and wide_eco2 the bench with it. The walk of commit 890aafc is not proved equal to the one
before it (run 007 says what was tried). The DRC deck judges a sample of windows, so the rest of the die
is unchecked by it. The GDS holds the time it was written, so two builds of the same layout differ in
their hash.

This is one flat level, so flat timing across a hierarchy does not apply.

**RTL freeze.** The RTL is frozen at commit 113d515, after the changes that the first placed and routed
runs, the whole sign-off run and the bench called for. From there on, an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit. Since the freeze: the walk of commit
890aafc (reason: the routed report of b1e92cf left the ECO 1 endpoints under the reserve), the comparator
count of 3cbe162 (the placed counts of run 007), the counter fix of 2cc0eb4 (a difference found by
equivalence) and the taps of e249bc8 (the graft of ECO 1 onto the routed base, run 008). For release
1.1, the clock gates of 6537fa7 and 12acceb (reason: release 1.0's sign-off power report, where free-running
registers that hold configuration, wait on rare events or sit in the idle capture datapath took most of
the standard cells' power) and the counters' upper parts free-running again in c86c075 (the routed report
that left the ECO 1 endpoints under the reserve). In run 020, the repair of 9f03da6 (the failing tests
`sync_budget` and `rewrite`) and the derivative's read gates of 7cacaef (its clock tree's targets, missed
after the repair). The late changes come as patches in `eco/` applied to a copy, so that the frozen
database can always be rebuilt; they were rebased onto each of these.

## Derivative `wide`

A second product builds the same block with one 256x256 SRAM (`fakeram7_256x256`) in each trace bank,
eight macros in one row of four facing pairs with 36 um pin channels, in the base's outline, pins, pin
order and grid feed points (`make CONFIG=wide`, settings `flow/config_wide.mk`, design file
`design_wide.json`, sign-off configuration `signoff/tcu_wide.toml`). Each channel registers its read
word, behind a clock gate of its own, in the cycle after the macro read, and the four are merged one
stage later, so a trace read returns one cycle later inside the block; the link's responses are
unchanged. Its revisions `wide_eco1` and `wide_eco2` are made by the same ECO scripts (`make
wide_eco1`, `make wide_eco2`). The spec's section "Derivative with the wide trace-buffer macro" gives
the organization and its sizes, run 018 the floorplan trial, run 019 the first closing and run 020 the
layout after the RTL repair.

![Derivative layout](doc/layout_wide.png)

*The final layout of the derivative (run 020, built at commit 7cacaef) with the routing hidden: the
eight 256x256 macros along the south edge (mirrored macros brighter), the four 36 um pin channels, the
central gap under the link pins and the logic strip above. The channel registers and the read merge
fill the lower halves of the inner channels and the gap. Drawn by `make overview-picture CONFIG=wide`.*

**Status.** `wide`, `wide_eco1` and `wide_eco2` each ended their whole sign-off run of run 020 in
SIGNOFF PASS (the table above), with the project's own checks passing on each. No release has been made
of the derivative. The figures below are those of `wide`'s run.

| Target (specification) | Measured, `wide` | Source |
|---|---|---|
| Setup at SS, 1.05 GHz, 5% OCV, 28 ps uncertainty | +5.0 ps (func), +199.5 ps (shift) | sign-off slack, run 020 |
| Hold at FF | +8.8 ps | sign-off slack, run 020 |
| Port budgets, port registers near the mean arrival | met, port registers within 13.2 ps of the mean | sign-off sdc, slack, clocks, run 020 |
| One line a cycle, no loss | as the base: missed at records of random lengths; 252.79 stored record bits a cycle and none lost on the workload | bench and goals, run 020 |
| Die within 61,000 um2 at the base's outline | 458.1 x 132.3 um, 60,611 um2 | goals, run 020 |
| Signals M1 to M7 | no signal above M7 | sign-off routing, run 020 |
| Static IR drop 2%, 6.0 mW per macro | 1.50% (9.5 mV) | sign-off ir, run 020 |
| SLVT at most 25% | 18.5% | `make CONFIG=wide check-targets` |
| 24 chains of at most 800 flops, flushed | 567 to 647 flops, each flushed | `make CONFIG=wide scan-check` |
| Clock gates on every comparator and bank | met, 147 clock gates | `make CONFIG=wide check-targets` |
| Clock tree: skew at most 40 ps, pins within 30 ps of the mean | 31.3 ps at SS, pins from 10.6 ps before to 20.6 ps after the mean | `make CONFIG=wide check-targets` |
| DRC, LVS | 0 markers on the judged rules; LVS passes | sign-off drc, lvs, run 020 |
| Equivalence | proved | sign-off equiv, `make CONFIG=wide equiv` |
| ECO 1 reserve 140 ps at every endpoint ECO 1 touches | 791 registers, worst +163.1 ps | `make CONFIG=wide eco1-reserve`, run 020 |
| Abstract pins and pin order equal to the base's | equal in all three revisions | `make handoff CONFIG=wide REVISION=...` |

The base against the derivative (`make design-table`, run 020) is in `runs/020_design_table.rst`:
power on the workload 63.3 against 59.4 mW, standard cells 10.02 against 10.10 mW, 83,924 against 90,670
placed cells, hold buffers 676 against 808, wire 954,337 against 1,068,469 um, and the SRAM clock pins
within 24.1 ps (base) and 14.2 ps (derivative) of their launching registers at SS.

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
| `make check` | The test command, for the base and the derivative side by side: unit benches, the sign-off command's bench, mutants and coverage, the ECO benches, the flow at full size through routing, the early sign-off, the floorplan, target and scan checks, the layout and slack checks, the ECO 1 reserve and equivalence. It ends with `N passed, N failed`. |
| `make place` / `make route` / `make final` | The flow to placement, routing, and GDS with a final DEF; `CONFIG=wide` builds the derivative into `build/tcu_wide` |
| `make signoff` | From a clean checkout: builds both designs to GDS side by side, then in two lists at once, the base's and the derivative's, makes each revision with its hand-off views and runs the sign-off command on it with the release bars (one sign-off run at a time) and the project's own checks. It fails on any failure. It made release 1.2 (commit af49a43, run 017, with eco1_metal, which the build no longer has); it has not been run on the layouts of run 020 |
| `make eco1-reserve` | Setup at SS at every register that ECO 1 changes, on the parasitics of a sign-off run (`SIGNOFF_OUT`), against the 95 ps reserve (140 ps with `CONFIG=wide`) |
| `make macro-pins` | Setup at SS and hold at FF at the trace SRAMs' input pins, and setup at SS from their read data, on the parasitics of a sign-off run, into `build/LEVEL/macro_pins_SS.txt` and `_FF.txt` (`CONFIG=base` or `wide`) |
| `make design-table` | The base and the derivative side by side (cells, area, power, hold buffers, wire length, overflow, clock trees and SRAM pin slack) from both designs' whole sign-off runs and final reports, into `build/design_table/table.rst` |
| `make eco1` / `make eco2` | ECO 1 on the routed base, and ECO 2 on eco1, as scripts on the routed database, into `build/eco1` and `build/eco2`; `make wide_eco1` / `make wide_eco2` the same on the derivative |
| `make eco1-checks` / `make eco2-checks` | Targets, floorplan, scan and equivalence checks of a revision (`wide_eco1-checks`, `wide_eco2-checks` for the derivative's) |
| `make eco1-bench` / `make eco2-bench` | A revision's bench on its patched RTL; `-bench-before` shows it failing on the RTL before the change |
| `make eco1-endpoints` / `make eco2-endpoints` | Worst setup at SS and hold at FF at the registers that the ECO changes, before and after |
| `make handoff REVISION=...` | The hand-off views of a revision in `build/handoff/REVISION`; `make handoff-update` copies the committed views to `handoff/REVISION` |
| `make overview-picture` | The picture above, from the final DEF |

`.ci/run` calls `make check` on a clean clone with an empty HOME and a fresh build folder. A run of it on
commit dd07a59 took 48 minutes on this machine, beside the sign-off runs of run 020, and passed 4 of 4
steps, each for the base and the derivative side by side: unit benches (59 s), function checks (bench,
mutants and coverage, 574 s), the benches of the ECO revisions on their RTL and on the RTL before each
change (135 s), and both flows with their checks (2,124 s), where the ECO 1 reserve stood at +146.0 ps
(base) and +163.1 ps (wide), as in the layouts signed off, and each routed netlist was proved equal to its
RTL. The commits after dd07a59 add the bench's case of every arc's count action (the unit benches, both
designs' function checks and the ECO benches of both designs passed again on it), move the ECO patches'
line offsets, and change records and documents. CI builds no ECO layout; `make signoff` does.