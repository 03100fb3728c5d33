# Rila-TCU

Rila-TCU is the microcode breakpoint and trace capture unit of a 64-core server processor, one per core,
between the core's reorder buffer and its L2 controller. Every core cycle it takes a six-slot retirement
group, tests each slot against masked comparators, walks an eight-state trigger sequencer over the slots,
counts events, raises breakpoint requests, and compresses captured micro-ops into 256-bit lines in a 64 KB
trace buffer of 32 SRAM macros. A 32-bit valid/ready debug link on its own clock sets every register and reads
back trace and status. It is built in ASAP7 at 1.05 GHz as one flat level, `tcu`.

![Layout](doc/layout.png)

*The final layout (458 x 132 um) of the base with spares (commit 84a7b28, run 016, the same layout as the base of release 1.2) with the routing hidden: the two rows of 16 SRAM macros along the south edge (mirrored macros brighter), the channels between the macro pairs, the logic strip above, the general spare clusters as short strokes where the logic leaves room, and the pin groups with their layers. Drawn by `make overview-picture` (flow/overview_picture.tcl).*

## Status

**Release 1.2 is commit af49a43** (run 017). `make signoff` from a clean checkout of that commit built
the base with spares, eco1, eco2 and eco1_metal with their hand-off views. The sign-off runs of base,
eco1 and eco2, with the release bars, ended in **SIGNOFF PASS** (30, 31 and 31 checks passed), and the
project's own checks passed after each. eco1_metal's run came last and ended in SIGNOFF FAIL, slack
alone failed (setup at SS -222.3 ps), since the release bars allow no listed miss: 24 of 25 steps
passed in 126 minutes. The figures in this README come from that run unless a row says otherwise.

Release 1.2 puts 1,145 spare cells (1.4% of the placed cells) into the base, inside the outline, pins,
pin order, macro places and grid feed points of release 1.1, makes ECO 1 and ECO 2 again on it by
their own scripts, and makes ECO 1 again in metal alone, on the spares (eco1_metal). Without the
spares, the base's standard-cell power on the workload is 9.39 mW (release 1.1: 9.78 mW), its hold
buffers 777 (2,123) and its standard-cell area 12,044 um2 (12,296); with them 9.41 mW and 12,161 um2.
eco1_metal misses setup at SS by 222.3 ps after three attempts (run 016): the walk's last open flags
reach the spares about 600 ps after their clock, and five levels of x1 spares do not fit in the time
that the state and condition registers leave. It stands in `signoff/pending`, and release 1.2 goes out
with base, eco1 and eco2 signed off. ECO 2 would not fit in metal alone (run 016).

**Release 1.1 is commit aff570f** (run 013) and **release 1.0 is commit 6563e90** (run 009). To build
any release, check its commit out and run `make signoff`, which clones it beside the working tree and
builds and signs off its revisions.

Sign-off figures of release 1.2 (`scripts/results_table` on the four runs' reports, run 017):

| Figure | base | eco1 | eco2 | eco1_metal |
|---|---|---|---|---|
| Sign-off verdict | PASS, 30 checks passed | PASS, 31 checks passed | PASS, 31 checks passed | FAIL, 30 checks passed |
| Setup at SS, func | +25.7 ps | +25.0 ps | +24.6 ps | -222.3 ps |
| Setup at SS, shift | +436.5 ps | +436.5 ps | +436.5 ps | +436.5 ps |
| Hold at FF, func | +3.8 ps | +3.8 ps | +3.8 ps | +3.8 ps |
| Hold at FF, shift | +3.8 ps | +3.8 ps | +3.8 ps | +3.8 ps |
| Static IR drop | 1.52% | 1.52% | 1.52% | 1.52% |
| Power on the workload | 62.7 mW | 62.7 mW | 62.7 mW | 62.7 mW |
| Equivalence, netlist to RTL | proved | proved | proved | proved |
| Cells added | n/a | 86 | 224 | 0 |
| Cells moved | n/a | 10 | 18 | 0 |
| Added and moved (limit 300) | n/a | 96 | 242 | 0 |
| Cells resized | n/a | 78 | 66 | 0 |
| Cells removed | n/a | 0 | 0 | 0 |

Release 1.1 against release 1.2, base (`scripts/release_table` wrote the 1.2 column from run 017; the
1.1 column is run 013's table, whose reports were not kept). The 1.2 figures count the spares:

| Figure | 1.1 | 1.2 |
|---|---|---|
| Power on the workload at SS | 63.05 mW | 62.69 mW |
| of which macros | 53.28 mW | 53.28 mW |
| Standard cells: clock + sequential + combinational | 9.78 mW | 9.41 mW |
| Clock | 2.59 mW | 2.29 mW |
| Sequential | 3.48 mW | 3.49 mW |
| Combinational | 3.71 mW | 3.64 mW |
| Standard-cell leakage (in the parts above) | 1.387 mW | 1.272 mW |
| Leakage of SLVT cells | 1.114 mW (11,549 cells) | 1.013 mW (11,055 cells) |
| Leakage of LVT cells | 0.146 mW (6,189 cells) | 0.132 mW (5,634 cells) |
| Leakage of RVT cells | 0.127 mW (66,902 cells) | 0.127 mW (66,409 cells) |
| Standard-cell area | 12,296 um2 | 12,161 um2 |
| Hold buffers in the routed base | 2,123 | 777 |
| Hold buffers, core_clk, scan links | 334 | 67 |
| Hold buffers, core_clk, functional paths | 1,735 | 709 |
| Hold buffers, dbg_clk, scan links | 47 | 0 |
| Hold buffers, dbg_clk, functional paths | 7 | 1 |
| core_clk insertion delay / skew at SS | 448.1 / 31.7 ps | 422.0 / 38.5 ps |
| core_clk insertion delay / skew at FF | 270.5 / 27.1 ps | 255.8 / 35.0 ps |
| dbg_clk insertion delay / skew at SS | 352.8 / 13.5 ps | 318.4 / 10.8 ps |
| dbg_clk insertion delay / skew at FF | 215.2 / 12.8 ps | 194.0 / 6.1 ps |

Power on the workload is 62.7 mW at SS, of which 48.0 mW is the 1.5 mW that the limits state for every
one of the 32 macros, taken on all 32, and 5.3 mW the macro Liberty's own. The standard cells' part is
the clock, sequential and combinational rows above; their leakage is counted within them.

Targets of the specification against the measured results (base, eco1 and eco2 of release 1.2 unless a
row says):

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 1.05 GHz, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | setup +25.7 / +25.0 / +24.6 ps, no failing endpoint | sign-off slack, run 017 |
| Hold 10 ps, at SS and FF | +3.8 ps at FF in each | sign-off slack, run 017 |
| Debug clock 350 MHz, 85 ps uncertainty; scan shift 100 MHz | met in both modes (shift setup +436.5 ps at SS) | sign-off slack, run 017 |
| Port budgets: `ret_*` 430 ps, `bp_*` 475 ps, `link_*` 1.14 ns | constrained as stated, met; port registers within 7.6 ps of the mean in functional mode | sign-off sdc, slack and clocks, run 017 |
| Breakpoint within six core cycles of its group | five cycles, checked every cycle | bench, `+test=sequencer` |
| One 256-bit line a cycle, no loss at 42 bits a record | 253.65 stored record bits a cycle, 0 lost | bench workload, sign-off goals, run 017 |
| About 80,000 placed instances, 8 to 28 comparators | 83,098 placed without taps at 8 comparators, 1,145 of them spares (base) | sign-off placement, run 017 |
| Outline at RTL freeze, die at most 61,000 um2 | 458.1 x 132.3 um, 60,611 um2, as released | sign-off goals, run 017 |
| Aspect about 3.5, 55% starting utilization | core aspect 3.50; 55.0% at RTL freeze, 54.5% for the gated netlist | `make check-floorplan` |
| Signals M1 to M7, power M8 and M9 | no signal wire above M7 | sign-off routing, run 017 |
| Static IR drop 2% per rail, 1.5 mW per macro | 1.52% (9.6 mV) | sign-off ir, run 017 |
| SLVT at most 25% of cells | 13.3% (base), 13.4% (eco1), 13.6% (eco2) | `make check-targets`, `make eco1-checks`, `make eco2-checks`, run 017 |
| Full scan, chains of at most 800 flops | 24 chains of 557 to 591 flops (eco2: 557 to 598), each flushed | `make check-floorplan`, `make scan-check`, run 017 |
| Clock gating on comparators and trace banks | every comparator and bank gated, 143 clock gates in all | `make check-targets`, run 017 |
| DRC, LVS | 0 markers on the judged rules (129 of 644 windows); LVS passes | sign-off drc and lvs, run 017 |
| Routed netlist equal to the RTL | proved in functional mode | sign-off equiv and rtl, run 017; `make equiv`, `make eco1-checks`, `make eco2-checks` |
| ECO 1 reserve: 95 ps on every endpoint it touches (base) | 791 registers, worst +147.4 ps | `make eco1-reserve` on sign-off's parasitics, run 017 |
| Each ECO adds or moves at most 300 cells | eco1 96, eco2 242, eco1_metal 0 | sign-off frozen and goals, run 017 |
| Power on the workload | 62.7 mW in each, of them 9.4 mW standard cells in the base | sign-off power, run 017 |

Timing through the SRAM macros at SS and FF, and the SS and FF timing models of the hand-off, rest on the
macro's typical view, derated by 10%, and are estimates.

Closed: the specification and interface, the reference model and bench (twelve runs, coverage and mutants
pass), the whole RTL at 8 comparators, constraints for both modes, the flow from synthesis to GDS, scan
insertion and its shift check, the clock tree, routing with no overflow or router violation, timing at
every corner in both modes, the grid with its drop, DRC and LVS, equivalence of the routed netlist to the
RTL, ECO 1 and ECO 2 as scripts on the routed database, the spare cells of the base, the hand-off views of
every revision (`handoff/`), releases 1.0, 1.1 and 1.2, the hold repair padded to its margin alone (run
015), and CI. Open at the sign-off command: eco1_metal's setup at SS (`signoff/pending`).

Open and known weaknesses: eco1_metal misses setup by 222.3 ps (see above); a metal-only ECO 1 would
need a base that keeps well over the 95 ps reserve at the walk's end. The all-layer eco1 closed on the
base with spares only after the ECO script read the base's constraints without the stand-in loads on
the taps (run 017); its ECO 1 endpoints keep +36.5 ps at SS, and its closure moved by 15 ps with an
unrelated port-buffer change in run 016, so it is not robust. Sign-off hold at FF is +3.8 ps at an SRAM's
write data in every revision of the base. The flow's report gave +8.5 ps there on the router's own
extraction; it now reads OpenRCX parasitics and gives +3.8 ps as sign-off does, and the derivative
repairs hold on them, but the base keeps its released layout and its 3.8 ps (run 019). Of the three
mutants of the sign-off command's draw that the bench of release 1.1 let through (run 013), run 014
closes `rtl/tcu_link.sv` line 202 (102), which the `debug_reset` run now catches in the draw.
`rtl/tcu_counter.sv` line 105 (15) is proved to change no port (`make counter-hit-proof`), and
`rtl/tcu_packer.sv` line 302 (103) is caught only by runs that preload the lost-record count near its
top (`make lost-preload`), which the sign-off command's runs cannot do, so the sign-off command still
lists both as survivors. eco2's new flops join the chains that pass the counters' leaves, so chain 2
holds 598 flops against 557 to 591 in the others (limit 800). The walk of commit 890aafc is not proved
equal to the one before it (run 007 says what was tried). The DRC deck judges a sample of windows, so
the rest of the die is unchecked by it. The GDS holds the time it was written, so two builds of the
same layout differ in their hash.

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
that left the ECO 1 endpoints under the reserve). The late changes come as patches in `eco/` applied to a
copy, so that the frozen database can always be rebuilt; both were rebased onto the gated RTL.

## Derivative `wide`

A second product builds the same block with one 256x256 SRAM (`fakeram7_256x256`) in each trace bank,
eight macros in one row of four facing pairs with 36 um pin channels, in the base's outline, pins, pin
order and grid feed points (`make CONFIG=wide`, settings `flow/config_wide.mk`, design file
`design_wide.json`, sign-off configuration `signoff/tcu_wide.toml`). Each channel registers its read
word in the cycle after the macro read and the four are merged one stage later, so a trace read returns
one cycle later inside the block; the link's responses are unchanged. Its revisions `wide_eco1` and `wide_eco2` are made by the same ECO scripts (`make
wide_eco1`, `make wide_eco2`). The spec's section "Derivative with the wide trace-buffer macro" gives
the organization and its sizes, run 018 the floorplan trial and run 019 the closing.

![Derivative layout](doc/layout_wide.png)

*The final layout of the derivative (run 019) with the routing hidden: the eight 256x256 macros along
the south edge (mirrored macros brighter), the four 36 um pin channels, the central gap under the link
pins and the logic strip above. The channel registers and the read merge fill the lower halves of the
inner channels and the gap. Drawn by `make overview-picture CONFIG=wide`.*

**Status.** `wide`, `wide_eco1` and `wide_eco2` each ended their whole sign-off run in SIGNOFF PASS
(29, 30 and 30 checks, run 019), in runs that recorded their figures, with the project's own checks
passing on each: setup at SS +14.4, +14.4 and +14.8 ps, hold at FF +8.3, +8.3 and +8.0 ps, ECO 1 with
113 cells added and moved and ECO 2 with 232, each routed netlist proved equal to its RTL. `wide` and
`wide_eco1` passed again with the release bars (30 and 31 checks, their records compared), in the
working tree; `wide_eco2` was not run with them. Release 1.3 (`make signoff` over every revision of both
designs from a clean checkout, over four hours at one sign-off run at a time) has not been made. The
figures below are those of `wide`'s run, on the layout built at commit 19c2d7c.

| Target (specification) | Measured, `wide` | Source |
|---|---|---|
| Setup at SS, 1.05 GHz, 5% OCV, 28 ps uncertainty | +14.4 ps (func), +301.5 ps (shift) | sign-off slack, run 019 |
| Hold at FF | +8.3 ps | sign-off slack, run 019 |
| Port budgets, port registers near the mean arrival | met, port skew 22.9 ps | sign-off sdc, slack, clocks, run 019 |
| One line a cycle, no loss | 253.58 stored record bits a cycle, 0 lost | bench and goals, run 019 |
| Die within 61,000 um2 at the base's outline | 458.1 x 132.3 um, 60,611 um2 | goals, run 019 |
| Signals M1 to M7 | no signal above M7 | sign-off routing, run 019 |
| Static IR drop 2%, 6.0 mW per macro | 1.40% (8.8 mV) | sign-off ir, run 019 |
| SLVT at most 25% | 14.7% | `make CONFIG=wide check-targets` |
| 24 chains of at most 800 flops, flushed | 568 to 651 flops, each flushed | `make CONFIG=wide scan-check` |
| Clock gates on every comparator and bank | met | `make CONFIG=wide check-targets` |
| DRC, LVS | 0 markers on the judged rules; LVS passes | sign-off drc, lvs, run 019 |
| Equivalence | proved | sign-off equiv, `make CONFIG=wide equiv` |
| ECO 1 reserve 140 ps at every endpoint ECO 1 touches | 791 registers, worst +185.0 ps | `make CONFIG=wide eco1-reserve`, run 019 |
| Abstract pins and pin order equal to the base's | equal in all three revisions | `make handoff CONFIG=wide REVISION=...` |

The base against the derivative (`make design-table`, run 019) is in `runs/019_design_table.rst`:
power on the workload 62.7 against 59.3 mW, standard cells 9.41 against 9.98 mW, 83,098 against 88,053
placed cells, hold buffers 777 against 684, wire 924,463 against 1,044,669 um, and the SRAM clock pins
within 22.9 ps (base) and 12.1 ps (derivative) of their launching registers at SS.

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
| `make signoff` | From a clean checkout: builds both designs to GDS side by side, then in two lists at once, the base's and the derivative's, makes each revision with its hand-off views and runs the sign-off command on it with the release bars (one sign-off run at a time) and the project's own checks; eco1_metal comes last in the base's list. It fails on any failure. As of release 1.2 it covered the base alone (commit af49a43: 24 of 25 steps passed in 126 minutes, the failed one eco1_metal's sign-off, its listed miss; run 017); with both designs it has not been run |
| `make eco1-reserve` | Setup at SS at every register that ECO 1 changes, on the parasitics of a sign-off run (`SIGNOFF_OUT`), against the 95 ps reserve (140 ps with `CONFIG=wide`) |
| `make macro-pins` | Setup at SS and hold at FF at the trace SRAMs' input pins, and setup at SS from their read data, on the parasitics of a sign-off run, into `build/LEVEL/macro_pins_SS.txt` and `_FF.txt` (`CONFIG=base` or `wide`) |
| `make design-table` | The base and the derivative side by side (cells, area, power, hold buffers, wire length, overflow, clock trees and SRAM pin slack) from both designs' whole sign-off runs and final reports, into `build/design_table/table.rst` |
| `make eco1` / `make eco2` | ECO 1 on the routed base, and ECO 2 on eco1, as scripts on the routed database, into `build/eco1` and `build/eco2`; `make wide_eco1` / `make wide_eco2` the same on the derivative |
| `make eco1-metal` | ECO 1 on the routed base's spares alone, with every other wire held, into `build/eco1_metal` (`make eco1-metal-checks`, `make eco1-metal-signoff-run`) |
| `make eco1-checks` / `make eco2-checks` | Targets, floorplan, scan and equivalence checks of a revision (`wide_eco1-checks`, `wide_eco2-checks` for the derivative's) |
| `make eco1-bench` / `make eco2-bench` | A revision's bench on its patched RTL; `-bench-before` shows it failing on the RTL before the change |
| `make eco1-endpoints` / `make eco2-endpoints` | Worst setup at SS and hold at FF at the registers that the ECO changes, before and after |
| `make handoff REVISION=...` | The hand-off views of a revision in `build/handoff/REVISION`; `make handoff-update` copies the committed views to `handoff/REVISION` |
| `make overview-picture` | The picture above, from the final DEF |

`.ci/run` calls `make check` on a clean clone with an empty HOME and a fresh build folder. A run of it on
commit 8e0316b took 40 minutes on this machine and passed 4 of 4 steps, each for the base and the
derivative side by side: unit benches (59 s), function checks (bench, mutants and coverage, 410 s), the
benches of the ECO revisions on their RTL and on the RTL before each change (111 s), and both flows
with their checks (1,814 s), where the ECO 1 reserve stood at +147.4 ps (base) and +185.0 ps (wide, the
same as the layout signed off in run 019) and each routed netlist was proved equal to its RTL. The
commits after 8e0316b change documents only. CI builds no ECO layout; `make signoff` does.