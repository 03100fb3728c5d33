# Rila-TCU

Rila-TCU is the microcode breakpoint and trace capture unit of a 64-core server processor, one per core,
between the core's reorder buffer and its L2 controller. Every core cycle it takes a six-slot retirement
group, tests each slot against masked comparators, walks an eight-state trigger sequencer over the slots,
counts events, raises breakpoint requests, and compresses captured micro-ops into 256-bit lines in a 64 KB
trace buffer of 32 SRAM macros. A 32-bit valid/ready debug link on its own clock sets every register and reads
back trace and status. It is built in ASAP7 at 1.05 GHz as one flat level, `tcu`.

![Layout](doc/layout.png)

*The final layout (458 x 132 um) of the base with spares (commit 84a7b28, run 016) with the routing hidden: the two rows of 16 SRAM macros along the south edge (mirrored macros brighter), the channels between the macro pairs, the logic strip above, the general spare clusters as short strokes where the logic leaves room, and the pin groups with their layers. Drawn by `make overview-picture` (flow/overview_picture.tcl).*

## Status

**Release 1.1 is commit aff570f** (run 013). `make signoff` from a clean checkout of that commit built all three revisions with their hand-off views and ended each sign-off run, with the release bars, in **SIGNOFF PASS** (30, 31 and 31 checks passed), with the project's own checks passing after each: 21 of 21 steps in 104 minutes. Release 1.1 takes back the power
and area that the base of release 1.0 spent on its standard cells, inside the same outline, pins, pin
order, macro places and grid feed points, and makes ECO 1 and ECO 2 again on the new base by their
own scripts. Standard-cell power on the workload fell from 16.37 to 9.78 mW, the routed base's hold
buffers from 5,591 to 2,123 and the standard-cell area from 12,433 to 12,296 um2.

**Release 1.0 is commit 6563e90** (run 009). To build either release, check its commit out and run
`make signoff`, which clones it beside the working tree and builds and signs off its revisions.

**Release 1.2 is not made yet.** It puts spare cells into the base and makes ECO 1 again as a
metal-only revision, eco1_metal (run 016). The base of commit 84a7b28, with its 1,145 spares (1.4% of
the cells), passed every check of the sign-off command but the record, whose wire length figure
(4.3% under the recorded one) a routing run with `--record` renewed: setup +25.7 ps at SS, hold +3.8 ps
at FF, standard-cell power 9.39 mW without the spares (9.41 with them), 777 hold buffers, 12,044 um2
of standard cells without the spares. The all-layer eco1 misses setup at SS on that base by 25.9 ps in
the flow's report (10.5 ps on an earlier build), from the open flag of slot 5 through ECO 1's mask into
the arcs' condition registers, so eco2, which starts from eco1's sign-off, was not made again, and no
`make signoff` was run. eco1_metal misses setup at SS by 222 ps at sign-off after three attempts and
stands in `signoff/pending` with its cause: five levels of x1 spares after the walk's last flags do not
fit in the time that the registers leave. A whole sign-off run of its layout ends in SIGNOFF OPEN: 29
checks passed, frozen among them (the same cells in the same places, no change on V7 to M9), and slack
open under that row.

The figures below are release 1.1's, from the sign-off runs of its `make signoff` (run 013);
`scripts/results_table` writes the first table from their reports.

| Figure | base | eco1 | eco2 |
|---|---|---|---|
| Sign-off verdict | PASS, 30 checks passed | PASS, 31 checks passed | PASS, 31 checks passed |
| Setup at SS, func | +23.7 ps | +22.4 ps | +17.6 ps |
| Setup at SS, shift | +272.9 ps | +272.9 ps | +272.9 ps |
| Hold at FF, func | +10.3 ps | +7.2 ps | +7.2 ps |
| Hold at FF, shift | +10.3 ps | +7.2 ps | +7.2 ps |
| Static IR drop | 1.53% | 1.53% | 1.53% |
| Power on the workload | 63.1 mW | 63.2 mW | 63.2 mW |
| Equivalence, netlist to RTL | proved | proved | proved |
| Cells added | n/a | 79 | 224 |
| Cells moved | n/a | 30 | 9 |
| Added and moved (limit 300) | n/a | 109 | 233 |
| Cells resized | n/a | 778 | 86 |
| Cells removed | n/a | 0 | 0 |

Release 1.0 against release 1.1 (`scripts/release_table`; run 013 names the runs behind each column):

| Figure | 1.0 | 1.1 |
|---|---|---|
| Power on the workload at SS | 69.64 mW | 63.05 mW |
| of which macros | 53.28 mW | 53.28 mW |
| Standard cells: clock + sequential + combinational | 16.37 mW | 9.78 mW |
| Clock | 3.96 mW | 2.59 mW |
| Sequential | 8.43 mW | 3.48 mW |
| Combinational | 3.98 mW | 3.71 mW |
| Standard-cell leakage (in the parts above) | 1.324 mW | 1.387 mW |
| Leakage of SLVT cells | 1.081 mW (12,337 cells) | 1.114 mW (11,549 cells) |
| Leakage of LVT cells | 0.120 mW (6,982 cells) | 0.146 mW (6,189 cells) |
| Leakage of RVT cells | 0.123 mW (68,286 cells) | 0.127 mW (66,902 cells) |
| Standard-cell area | 12,433 um2 | 12,296 um2 |
| Hold buffers in the routed base | 5,591 | 2,123 |
| Hold buffers, core_clk, scan links | 3,678 | 334 |
| Hold buffers, core_clk, functional paths | 1,867 | 1,735 |
| Hold buffers, dbg_clk, scan links | 42 | 47 |
| Hold buffers, dbg_clk, functional paths | 4 | 7 |
| core_clk insertion delay / skew at SS | 411.2 / 19.5 ps | 448.1 / 31.7 ps |
| core_clk insertion delay / skew at FF | 251.1 / 23.7 ps | 270.5 / 27.1 ps |
| dbg_clk insertion delay / skew at SS | 241.6 / 6.0 ps | 352.8 / 13.5 ps |
| dbg_clk insertion delay / skew at FF | 147.4 / 7.4 ps | 215.2 / 12.8 ps |

Power on the workload is 63.1 mW at SS, of which 48.0 mW is the 1.5 mW that the limits state for every
one of the 32 macros, taken on all 32, and 5.3 mW the macro Liberty's own. The standard cells' part,
which this release changes, is the clock, sequential and combinational rows above; their leakage is
counted within them.

Targets of the specification against the measured results (all three revisions unless a row says):

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 1.05 GHz, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | setup +23.7 / +22.4 / +17.6 ps, no failing endpoint | sign-off slack, run 013 |
| Hold 10 ps, at SS and FF | +10.3 / +7.2 / +7.2 ps at FF | sign-off slack, run 013 |
| Debug clock 350 MHz, 85 ps uncertainty; scan shift 100 MHz | met in both modes (shift setup +272.9 ps at SS, base) | sign-off slack, run 013 |
| Port budgets: `ret_*` 430 ps, `bp_*` 475 ps, `link_*` 1.14 ns | constrained as stated, met; port registers within 14.1 ps of the mean | sign-off sdc, slack and clocks, run 013 |
| Breakpoint within six core cycles of its group | five cycles, checked every cycle | bench, `+test=sequencer` |
| One 256-bit line a cycle, no loss at 42 bits a record | 253.65 stored record bits a cycle, 0 lost | bench workload, sign-off goals, run 013 |
| About 80,000 placed instances, 8 to 28 comparators | 77,788 placed without taps at 8 comparators (base) | run 013 placement |
| Outline at RTL freeze, die at most 61,000 um2 | 458.1 x 132.3 um, 60,611 um2, as released | sign-off goals, run 013 |
| Aspect about 3.5, 55% starting utilization | core aspect 3.50; 55.0% at RTL freeze, 54.5% for the gated netlist | `make check-floorplan` |
| Signals M1 to M7, power M8 and M9 | no signal wire above M7 | sign-off routing, run 013 |
| Static IR drop 2% per rail, 1.5 mW per macro | 1.53% (9.6 mV) | sign-off ir, run 013 |
| SLVT at most 25% of cells | 13.6% (base) | `make check-targets`, `make eco1-checks`, `make eco2-checks` |
| Full scan, chains of at most 800 flops | 24 chains of 559 to 579 flops (eco2: 559 to 603), each flushed | `make check-floorplan`, `make scan-check` |
| Clock gating on comparators and trace banks | every comparator and bank gated, 143 clock gates in all | `make check-targets` |
| DRC, LVS | 0 markers on the judged rules (129 of 644 windows); LVS passes | sign-off drc and lvs, run 013 |
| Routed netlist equal to the RTL | proved in functional mode | sign-off equiv and rtl, run 013; `make equiv`, `make eco1-checks`, `make eco2-checks` |
| ECO 1 reserve: 95 ps on every endpoint it touches (base) | 791 registers, worst +148.0 ps | `make eco1-reserve` on sign-off's parasitics, run 013 |
| Each ECO adds or moves at most 300 cells | eco1 109, eco2 233 | sign-off frozen and goals, run 013 |
| Power on the workload | 63.1 / 63.2 / 63.2 mW, of them 9.8 mW standard cells in the base | sign-off power, run 013 |

Timing through the SRAM macros at SS and FF, and the SS and FF timing models of the hand-off, rest on the
macro's typical view, derated by 10%, and are estimates.

Closed: the specification and interface, the reference model and bench (twelve runs, coverage and mutants
pass), the whole RTL at 8 comparators, constraints for both modes, the flow from synthesis to GDS, scan
insertion and its shift check, the clock tree, routing with no overflow or router violation, timing at
every corner in both modes, the grid with its drop, DRC and LVS, equivalence of the routed netlist to the
RTL, ECO 1 and ECO 2 as scripts on the routed database with their revisions signed off in release 1.1, the
hand-off views of every revision (`handoff/`), releases 1.0 and 1.1, the spare cells of the base with the base
passing the sign-off command (run 016), the hold repair padded to its margin alone (run 015), and CI. Open at
the sign-off command: eco1_metal's setup at SS (`signoff/pending`); eco1 and eco2 are not yet judged on
the base with spares.

Open and known weaknesses: release 1.2 is open (see Status): the all-layer eco1 misses setup on the base with spares, eco2 was not made again on it, and eco1_metal misses setup by 222 ps. Of the three mutants of the sign-off command's draw that the bench of release 1.1
let through (run 013), run 014 closes `rtl/tcu_link.sv` line 202 (102), which the `debug_reset` run now
catches in the draw. `rtl/tcu_counter.sv` line 105 (15) is proved to change no port (`make
counter-hit-proof`), and `rtl/tcu_packer.sv` line 302 (103) is caught only by runs that preload the
lost-record count near its top (`make lost-preload`), which the sign-off command's runs cannot do, so the
sign-off command still lists both as survivors. In release 1.1 eco2's 32 new flops joined the two chains that pass the
counters' leaves, so chain 2 held 603 flops against 559 to 579 in the others (limit 800). In release 1.1 the
routed repair padded many `ret_*` input paths beyond what the final report needed. Run 015 gives the
cause, and the routed repair now pads hold to its margin alone; sign-off hold at FF fell to +3.8 ps
at an SRAM's write data, where the flow's extraction gives +8.5 ps. The walk of commit
890aafc is not proved equal to the one before it (run 007 says what was tried). The DRC deck judges a sample
of windows, so the rest of the die is unchecked by it. The GDS holds the time it was written, so two builds
of the same layout differ in their hash.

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
| `make signoff` | From a clean checkout: builds base, eco1 and eco2 to GDS with their hand-off views, runs the sign-off command on each with the release bars and the project's own checks, and then does the same for eco1_metal, and fails on any failure (commit aff570f, without eco1_metal: 21 of 21 steps passed, 104 minutes; run 013; not run on later commits) |
| `make eco1-reserve` | Setup at SS at every register that ECO 1 changes, on the parasitics of a sign-off run (`SIGNOFF_OUT`), against the 95 ps reserve |
| `make eco1` / `make eco2` | ECO 1 on the routed base, and ECO 2 on eco1, as scripts on the routed database, into `build/eco1` and `build/eco2` |
| `make eco1-metal` | ECO 1 on the routed base's spares alone, with every other wire held, into `build/eco1_metal` (`make eco1-metal-checks`, `make eco1-metal-signoff-run`) |
| `make eco1-checks` / `make eco2-checks` | Targets, floorplan, scan and equivalence checks of a revision |
| `make eco1-bench` / `make eco2-bench` | A revision's bench on its patched RTL; `-bench-before` shows it failing on the RTL before the change |
| `make eco1-endpoints` / `make eco2-endpoints` | Worst setup at SS and hold at FF at the registers that the ECO changes, before and after |
| `make handoff REVISION=...` | The hand-off views of a revision in `build/handoff/REVISION`; `make handoff-update` copies the committed views to `handoff/REVISION` |
| `make overview-picture` | The picture above, from the final DEF |

`.ci/run` calls `make check` on a clean clone with an empty HOME and a fresh build folder. A run of it on
commit 2b396d2, which builds the base with spares, took 21 minutes on this machine and passed 4 of 4
steps: unit benches, function checks (bench, mutants and coverage), the benches of eco1 and eco2 on their
RTL and on the RTL before each change, and the flow and its checks, where the ECO 1 reserve stood at
+147.4 ps and the routed netlist was proved equal to the RTL. Later commits change documents, records and
hand-off views only.