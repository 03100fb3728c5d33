# ECO revisions, included from the top Makefile
#
# eco1 is the base with ECO 1, and eco2 is eco1 with ECO 2; wide_eco1 and wide_eco2 are the same on
# the derivative wide. Each revision's RTL, model and bench are its configuration's with the patches
# applied in order, in build/REVISION/src. Its changed logic is synthesized from that copy, and
# flow/eco1.tcl or flow/eco2.tcl grafts it onto the routed database of the revision before, read
# with the parasitics that sign-off extracted from that database.

ECO_REVISIONS = eco1 eco2 wide_eco1 wide_eco2
ECO_SOURCES = rtl model tb tests

eco1_PATCHES = eco/eco1.patch
eco1_START = base
eco1_MODULES = tcu_breakpoint_stop
eco1_GRAFTED = tcu_breakpoint_stop

eco2_PATCHES = eco/eco1.patch eco/eco2.patch
eco2_START = eco1
eco2_MODULES = tcu_breakpoint_stop tcu_count_hold tcu_read_hold
eco2_GRAFTED = tcu_count_hold tcu_read_hold

wide_eco1_PATCHES = $(eco1_PATCHES)
wide_eco1_START = wide
wide_eco1_MODULES = $(eco1_MODULES)
wide_eco1_GRAFTED = $(eco1_GRAFTED)

wide_eco2_PATCHES = $(eco2_PATCHES)
wide_eco2_START = wide_eco1
wide_eco2_MODULES = $(eco2_MODULES)
wide_eco2_GRAFTED = $(eco2_GRAFTED)

# Configuration, ECO script and sign-off configuration of each revision
eco1_CONFIG = base
eco2_CONFIG = base
wide_eco1_CONFIG = wide
wide_eco2_CONFIG = wide
eco1_SCRIPT = eco1
eco2_SCRIPT = eco2
wide_eco1_SCRIPT = eco1
wide_eco2_SCRIPT = eco2
$(foreach revision,$(ECO_REVISIONS),$(eval $(revision)_SIGNOFF_CONFIG = signoff/tcu_$(revision).toml))

# Each configuration's design file, settings, sign-off level, trace macro and RTL defines
base_DESIGN_JSON = design.json
base_FLOW_CONFIGS = flow/config.mk
base_LEVEL = tcu
base_DEFINES =
wide_DESIGN_JSON = design_wide.json
wide_FLOW_CONFIGS = flow/config.mk flow/config_wide.mk
wide_LEVEL = tcu_wide
wide_DEFINES = TCU_WIDE=1
$(foreach config,base wide,$(eval $(config)_SRAM = $(shell $(PYTHON) -c 'import json; print(json.load(open("$($(config)_DESIGN_JSON)"))["macros"][0])')))
$(foreach config,base wide,$(eval $(config)_RESERVE = $(shell sed -n 's/^export TCU_ECO1_RESERVE_PS *= *//p' $($(config)_FLOW_CONFIGS))))

# Routed results, netlist and sign-off output of each revision
base_RESULTS = build/tcu/results/asap7/tcu/base
base_NETLIST = $(base_RESULTS)/6_final.v
base_SIGNOFF = build/signoff/tcu
wide_RESULTS = build/tcu_wide/results/asap7/tcu/wide
wide_NETLIST = $(wide_RESULTS)/6_final.v
wide_SIGNOFF = build/signoff/tcu_wide
$(foreach revision,$(ECO_REVISIONS),$(eval $(revision)_RESULTS = build/$(revision)/results/asap7/tcu/$(revision)))
$(foreach revision,$(ECO_REVISIONS),$(eval $(revision)_NETLIST = build/$(revision)/final.v))
$(foreach revision,$(ECO_REVISIONS),$(eval $(revision)_SIGNOFF = build/signoff/tcu_$(revision)))

# The ECO scripts size and buffer on the routed design's parasitics for the first margin, then swap
# thresholds for the second, and repair hold to the third (ps), each on the paths through the cells
# that the ECO adds or moves.
ECO_SIZE_MARGIN = 25
ECO_SETUP_MARGIN = 20

# Hold is repaired to 5 ps beyond the constraints' 10 ps uncertainty. The last threshold swap comes
# after the hold round, and a swap to SLVT takes 2 to 5 ps from a common gate at FF (the kit's FF
# tables), so a short path through one swapped cell still meets hold. The rest covers the difference
# between the flow's extraction and sign-off's, 0.1 to 0.7 ps at the worst hold ends of eco1 and
# eco2 in run 010.
ECO_HOLD_MARGIN = 5

# The changed logic is built for the routed base, whose taps come later than synthesis's estimate of
# its own netlist has them: the registers behind it get this much more margin (ps).
ECO_SYNTH_MARGIN = 200

.PHONY: $(ECO_REVISIONS) $(addsuffix -source,$(ECO_REVISIONS)) $(addsuffix -bench,$(ECO_REVISIONS)) \
    $(addsuffix -checks,$(ECO_REVISIONS)) $(addsuffix -signoff-run,$(ECO_REVISIONS)) \
    $(addsuffix -endpoints,$(ECO_REVISIONS)) $(addsuffix -bench-before,$(ECO_REVISIONS)) eco-benches wide-eco-benches

define eco_revision

$(1)_DESIGN_JSON = $$($$($(1)_CONFIG)_DESIGN_JSON)
$(1)_FLOW_CONFIGS = $$($$($(1)_CONFIG)_FLOW_CONFIGS)
$(1)_FLOW_CONFIG = $$(lastword $$($(1)_FLOW_CONFIGS))
$(1)_DEFINES = $$($$($(1)_CONFIG)_DEFINES)
$(1)_SRAM = $$($$($(1)_CONFIG)_SRAM)
$(1)_LIBS = $$(call equiv_libs,$$($(1)_SRAM))
$(1)_EQUIV = $$(call equiv_command,$$($(1)_SRAM),$$($(1)_DEFINES))

# Sources: the configuration's, patched; the configuration's design file stands as design.json
build/$(1)/src/stamp: $$($(1)_PATCHES) $$(shell find $$(ECO_SOURCES) -type f) $$($(1)_DESIGN_JSON) eco/eco.mk
	rm -rf build/$(1)/src
	mkdir -p build/$(1)/src
	cp -r $$(ECO_SOURCES) build/$(1)/src/
	cp $$($(1)_DESIGN_JSON) build/$(1)/src/design.json
	for patch in $$($(1)_PATCHES); do patch -s -d build/$(1)/src -p1 < $$$$patch || exit 1; done
	$$(PYTHON) scripts/eco_design build/$(1)/src/design.json build/$(1)/src > build/$(1)/design.json
	touch $$@

$(1)-source: build/$(1)/src/stamp

$(1)_RTL = $$(shell $$(PYTHON) -c 'import json; print(" ".join(json.load(open("build/$(1)/design.json"))["files"]))' 2>/dev/null)

# Synthesis of the revision, with the changed logic in modules of its own
build/$(1)/stamps/eco_synth: build/$(1)/src/stamp FORCE
	$$(call stamp,$$($(1)_RTL) tools/synth.tcl tools/synth_libraries.tcl tools/tools.mk constraints/tcu_func.sdc \
	    constraints/tcu_interface.sdc constraints/tcu_reserve.tcl eco/eco.mk $$($(1)_FLOW_CONFIGS))

build/$(1)/synth/tcu.v: build/$(1)/stamps/eco_synth
	@mkdir -p build/$(1)/synth
	KEEP_MODULES="$$($(1)_MODULES)" ECO_SYNTH_MARGIN=$$(ECO_SYNTH_MARGIN) RTL_DEFINES="$$($(1)_DEFINES)" \
	    SRAM_LIB=$$(PLATFORM_DIR)/lib/NLDM/$$($(1)_SRAM).lib TCU_ECO1_RESERVE_PS=$$($$($(1)_CONFIG)_RESERVE) \
	    $$(call SYNTHESIZE_IN,build/$(1)/synth) $$@.tmp build/$(1)/synth $$($(1)_RTL) \
	    > build/$(1)/synth/synth.log 2>&1 || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	mv $$@.tmp $$@

build/$(1)/graft.tcl: build/$(1)/synth/tcu.v scripts/eco_cells
	$$(PYTHON) scripts/eco_cells $$< $$($(1)_GRAFTED) --prefix $(1) --out $$@

# The ECO script on the routed database of the revision before, then the flow's final report and GDS
ECO_INPUTS_$(1) = $$($$($(1)_START)_RESULTS)/6_final.odb $$($$($(1)_START)_RESULTS)/6_final.sdc \
    $$($$($(1)_START)_RESULTS)/scan_chains.txt build/$(1)/start_parasitics.txt build/$(1)/graft.tcl \
    flow/$$($(1)_SCRIPT).tcl flow/$$($(1)_SCRIPT)_nets.tcl flow/eco_graft.tcl flow/eco_swap.tcl \
    $$($(1)_FLOW_CONFIGS) flow/final_report.tcl flow/clock_report.tcl flow/rcx_parasitics.tcl flow/rcx_extract.tcl \
    constraints/tcu_reserve.tcl tools/tools.mk eco/eco.mk

# The start revision's parasitics by content: a sign-off run writes its date into each SPEF, which
# alone does not make the ECO again.
build/$(1)/start_parasitics.txt: FORCE
	@mkdir -p $$(dir $$@)
	@for corner in SS FF; do spef=$$($$($(1)_START)_SIGNOFF)/parasitics/$$$$corner.spef; \
	    test -f $$$$spef || { echo "$(1): no $$$$spef; run the sign-off command on $$($(1)_START) first"; exit 1; }; \
	    echo "$$$$spef $$$$(grep -v '^\*DATE ' $$$$spef | sha256sum)"; done > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/stamps/eco: build/$(1)/graft.tcl build/$(1)/start_parasitics.txt FORCE
	$$(call stamp,$$(ECO_INPUTS_$(1)))

build/$(1)/final.gds: build/$(1)/stamps/eco
	rm -rf $$($(1)_RESULTS) build/$(1)/reports build/$(1)/logs
	mkdir -p $$($(1)_RESULTS)
	cp $$($$($(1)_START)_RESULTS)/6_final.odb $$($(1)_RESULTS)/eco_start.odb
	cp $$($$($(1)_START)_RESULTS)/6_final.sdc $$($(1)_RESULTS)/eco_start.sdc
	$$(call FLOW_IN,build/$(1),$(1),build/$(1)/synth/tcu.v,$$($(1)_FLOW_CONFIG)) RUN_SCRIPT=$$(CURDIR)/flow/$$($(1)_SCRIPT).tcl \
	    RUN_LOG_NAME_STEM=$(1) ECO_GRAFT=$$(abspath build/$(1)/graft.tcl) \
	    ECO_SPEF_SLOW=$$(abspath $$($$($(1)_START)_SIGNOFF)/parasitics/SS.spef) \
	    ECO_SPEF_FAST=$$(abspath $$($$($(1)_START)_SIGNOFF)/parasitics/FF.spef) \
	    ECO_CHAINS_IN=$$(abspath $$($$($(1)_START)_RESULTS)/scan_chains.txt) \
	    ECO_SIZE_MARGIN=$$(ECO_SIZE_MARGIN) ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$$(ECO_HOLD_MARGIN) run > build/$(1)/eco.log 2>&1 \
	    || { tail -20 build/$(1)/eco.log; exit 1; }
	cp $$($(1)_RESULTS)/6_1_fill.sdc $$($(1)_RESULTS)/6_final.sdc
	$$(call FLOW_IN,build/$(1),$(1),build/$(1)/synth/tcu.v,$$($(1)_FLOW_CONFIG)) do-6_report > build/$(1)/report.log 2>&1 \
	    || { tail -20 build/$(1)/report.log; exit 1; }
	$$(call FLOW_IN,build/$(1),$(1),build/$(1)/synth/tcu.v,$$($(1)_FLOW_CONFIG)) RUN_SCRIPT=$$(CURDIR)/flow/eco_swap.tcl \
	    RUN_LOG_NAME_STEM=$(1)_swap ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN) run > build/$(1)/swap.log 2>&1 \
	    || { tail -20 build/$(1)/swap.log; exit 1; }
	$$(call FLOW_IN,build/$(1),$(1),build/$(1)/synth/tcu.v,$$($(1)_FLOW_CONFIG)) do-6_report do-gds > build/$(1)/final.log 2>&1 \
	    || { tail -20 build/$(1)/final.log; exit 1; }
	cp $$($(1)_RESULTS)/6_final.def build/$(1)/final.def
	cp $$($(1)_RESULTS)/6_final.odb build/$(1)/$(1).odb
	cp $$($(1)_RESULTS)/6_final.v build/$(1)/final.v
	cp $$($(1)_RESULTS)/6_final.gds $$@
	@cat build/$(1)/reports/asap7/tcu/$(1)/eco_cells.rpt | head -2
	@cat build/$(1)/reports/asap7/tcu/$(1)/6_timing.rpt

build/$(1)/final.def: build/$(1)/final.gds

$(1): build/$(1)/final.gds

# The revision's bench must fail on the RTL of its start revision: the patched bench and model, with
# the start's RTL in place of the patched one, by the sign-off command's bench check alone
$(1)_START_RTL = $$(if $$(filter base wide,$$($(1)_START)),rtl,build/$$($(1)_START)/src/rtl)

$(1)-bench-before: build/$(1)/src/stamp $$(if $$(filter base wide,$$($(1)_START)),,build/$$($(1)_START)/src/stamp)
	rm -rf build/$(1)/before
	mkdir -p build/$(1)/before
	cp -r build/$(1)/src build/$(1)/before/src
	cp $$($(1)_START_RTL)/*.sv build/$(1)/before/src/rtl/
	$$(PYTHON) scripts/eco_design build/$(1)/before/src/design.json build/$(1)/before/src > build/$(1)/before/design.json
	{ printf '%s\n' 'include = "signoff/$$($$($(1)_CONFIG)_LEVEL).limits.toml"' 'design = "build/$(1)/before/design.json"' ''; \
	    sed -n '/^\[\[macro\]\]/,/^$$$$/p' signoff/$$($$($(1)_CONFIG)_LEVEL).toml; } > build/$(1)/before/tcu_$(1)_before.toml
	@status=0; signoff run build/$(1)/before/tcu_$(1)_before.toml -j 4 --only bench --out build/signoff_$(1)_before \
	    > build/$(1)/before/bench.log 2>&1 || status=$$$$?; \
	grep -E '^(PASS|FAIL|ERROR) +bench|^ +fail ' build/$(1)/before/bench.log | cut -c1-160; \
	if [ $$$$status -eq 1 ] && grep -q '^FAIL  bench' build/$(1)/before/bench.log; then \
	    echo "$(1)-bench-before: the bench of $(1) fails on the RTL of $$($(1)_START), as it should"; \
	else echo "$(1)-bench-before: the bench of $(1) did not fail on the RTL of $$($(1)_START) (exit $$$$status)"; exit 1; fi

# Worst setup at SS and hold at FF at the registers that the ECO changes, before (on the start
# revision) and after, each on the parasitics of its own sign-off run
$(1)-endpoints:
	@for stage in before after; do \
	    if [ $$$$stage = before ]; then netlist=$$($$($(1)_START)_NETLIST); signoff=$$($$($(1)_START)_SIGNOFF); \
	    else netlist=$$($(1)_NETLIST); signoff=$$($(1)_SIGNOFF); fi; \
	    for corner in SS FF; do \
	        if [ $$$$corner = SS ]; then check=max; libs="$$($(1)_LIBS)"; else check=min; libs="$$(subst _SS_,_FF_,$$($(1)_LIBS))"; fi; \
	        test -f $$$$signoff/parasitics/$$$$corner.spef || { echo "$(1)-endpoints: no $$$$signoff/parasitics/$$$$corner.spef"; exit 1; }; \
	        LIBS="$$$$libs" NETLIST=$$$$netlist SPEF=$$$$signoff/parasitics/$$$$corner.spef CHECK=$$$$check REVISION=$(1) \
	            OUT=build/$(1)/endpoints_$$$${stage}_$$$$corner.rpt sta -no_init -no_splash -exit scripts/eco_endpoints.tcl \
	            > build/$(1)/endpoints_$$$${stage}_$$$$corner.log 2>&1 || { tail -5 build/$(1)/endpoints_$$$${stage}_$$$$corner.log; exit 1; }; \
	        echo "$$$$stage, $$$$corner: $$$$(grep '^eco-endpoints:' build/$(1)/endpoints_$$$${stage}_$$$$corner.log)"; \
	    done; \
	done

# The revision's bench on its RTL, by the sign-off command
$(1)-bench: build/$(1)/src/stamp
	signoff run $$($(1)_SIGNOFF_CONFIG) -j 4 --only lock,design,bench --out build/signoff_$(1)_bench

# Own checks of the revision: targets, scan, equivalence
$(1)-checks: build/$(1)/final.gds
	$$(PYTHON) scripts/check_targets --def build/$(1)/final.def --netlist build/$(1)/final.v \
	    --clock-report build/$(1)/reports/asap7/tcu/$(1)/6_clock_tree.rpt --parameters $$(addprefix build/$(1)/src/,rtl/tcu.sv rtl/tcu_pkg.sv) \
	    $$(foreach define,$$($(1)_DEFINES),--define $$(define))
	$$(PYTHON) scripts/check_floorplan --def build/$(1)/final.def --netlist build/$$($$($(1)_CONFIG)_LEVEL)/synth/tcu.v \
	    --settings $$($(1)_FLOW_CONFIG)
	$$(MAKE) --no-print-directory CONFIG=$$($(1)_CONFIG) scan-check SCAN_BUILD=build/$(1)/scan SCAN_CHAIN_LIST=$$($(1)_RESULTS)/scan_chains.txt \
	    SCAN_NETLIST=build/$(1)/final.v
	$$($(1)_EQUIV) build/$(1)/equiv build/$(1)/final.v build/$(1)/synth/stages $$($(1)_RTL)

# The sign-off command on the revision's layout
$(1)-signoff-run: build/$(1)/final.gds
	@status=0; $$(SIGNOFF_ONE_AT_A_TIME) signoff run $$($(1)_SIGNOFF_CONFIG) -j 8 $$(SIGNOFF_FLAGS) > build/signoff_$(1).log 2>&1 || status=$$$$?; \
	grep -E '^\S+ +\S+ +[0-9]+ of [0-9]+ items' build/signoff_$(1).log; \
	verdict=$$$$(grep '^SIGNOFF ' build/signoff_$(1).log | tail -1); \
	echo "$$$${verdict:-no verdict from the sign-off command, exit $$$$status}"; \
	case "$$$$verdict" in "SIGNOFF PASS"*) ;; *) exit 1 ;; esac

endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision,$(revision))))

eco-benches: eco1-bench eco2-bench eco1-bench-before eco2-bench-before
wide-eco-benches: wide_eco1-bench wide_eco2-bench wide_eco1-bench-before wide_eco2-bench-before
