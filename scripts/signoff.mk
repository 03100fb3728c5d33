# Sign-off of the committed design and the targets that the sign-off command does not measure

.PHONY: check-targets check-targets-selftest signoff signoff-run eco1-reserve eco1-reserve-selftest \
    macro-pins macro-pins-selftest hold-buffers design-table-folder design-table design-table-selftest \
    handoff-parasitics handoff-base handoff-eco1 handoff-eco2 handoff-wide \
    handoff-wide_eco1 handoff-wide_eco2 handoff-selftest

# Threshold, clock gating and clock tree targets
check-targets: $(BUILD)/final.def
	$(PYTHON) scripts/check_targets --def $(BUILD)/final.def --netlist $(RESULTS)/6_final.v \
	    --clock-report $(REPORTS)/6_clock_tree.rpt --parameters rtl/tcu.sv rtl/tcu_pkg.sv \
	    $(foreach define,$(RTL_DEFINES),--define $(define))

check-targets-selftest:
	$(PYTHON) scripts/check_targets --selftest tests/cases/targets_bad

# ECO 1 reserve: setup slack at SS at every register that ECO 1 changes, on the parasitics that the
# sign-off command extracted from the routed layout (its run of this tree, signoff-run), against the
# configuration's reserve (95 ps, the derivative's 140 ps)
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
ECO1_RESERVE = LIBS="$(EQUIV_LIBS)" NETLIST=$(RESULTS)/6_final.v SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
    sta -no_init -no_splash -exit scripts/eco1_reserve.tcl

eco1-reserve: $(BUILD)/final.def
	@test -f $(SIGNOFF_OUT)/parasitics/SS.spef || { echo "eco1-reserve: no parasitics in $(SIGNOFF_OUT); run the sign-off command first"; exit 1; }
	OUT=$(BUILD)/eco1_reserve.txt $(ECO1_RESERVE)

# The same check must fail where the registers keep less than asked: here a reserve of 400 ps.
eco1-reserve-selftest: $(BUILD)/final.def
	@test -f $(SIGNOFF_OUT)/parasitics/SS.spef || { echo "eco1-reserve-selftest: no parasitics in $(SIGNOFF_OUT)"; exit 1; }
	@status=0; OUT=$(BUILD)/eco1_reserve_selftest.txt ECO1_RESERVE_PS=400 $(ECO1_RESERVE) > $(BUILD)/eco1_reserve_selftest.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "eco1-reserve: FAIL" $(BUILD)/eco1_reserve_selftest.log && grep -q "under 400 ps" $(BUILD)/eco1_reserve_selftest.log; then \
	    echo "eco1-reserve-selftest: the check fails at a reserve of 400 ps, as it should"; \
	else tail -5 $(BUILD)/eco1_reserve_selftest.log; echo "eco1-reserve-selftest: the check did not fail (exit $$status)"; exit 1; fi

# Trace SRAM pins: setup at SS and hold at FF at the macros' inputs, and setup at SS from their read
# data, on the sign-off command's parasitics of the routed layout (its run of this tree, signoff-run)
MACRO_PINS = NETLIST=$(RESULTS)/6_final.v sta -no_init -no_splash -exit scripts/macro_pins.tcl

macro-pins: $(BUILD)/macro_pins_SS.txt $(BUILD)/macro_pins_FF.txt

# The sign-off report must name the final DEF as it is, so that the parasitics are those of this layout.
$(BUILD)/macro_pins_%.txt: $(BUILD)/final.def $(SIGNOFF_OUT)/parasitics/%.spef $(SIGNOFF_OUT)/report.json \
    scripts/macro_pins.tcl scripts/sta_routed.tcl constraints/tcu_func.sdc constraints/tcu_interface.sdc
	@$(PYTHON) scripts/check_handoff inputs --report $(SIGNOFF_OUT)/report.json $(BUILD)/final.def > $(BUILD)/macro_pins_$*.log 2>&1 \
	    || { cat $(BUILD)/macro_pins_$*.log; echo "macro-pins: the parasitics in $(SIGNOFF_OUT) are not of $(BUILD)/final.def"; exit 1; }
	@rm -f $@
	@LIBS="$(if $(filter FF,$*),$(subst _SS_,_FF_,$(EQUIV_LIBS)),$(EQUIV_LIBS))" SPEF=$(SIGNOFF_OUT)/parasitics/$*.spef \
	    CHECK=$(if $(filter FF,$*),min,max) OUT=$@ $(MACRO_PINS) >> $(BUILD)/macro_pins_$*.log 2>&1 \
	    || { tail -5 $(BUILD)/macro_pins_$*.log; exit 1; }
	@test -f $@ || { tail -5 $(BUILD)/macro_pins_$*.log; echo "macro-pins: no $@"; exit 1; }
	@echo "$*: $$(grep '^macro-pins:' $(BUILD)/macro_pins_$*.log)"

$(SIGNOFF_OUT)/parasitics/%.spef:
	@echo "no $@; run the sign-off command first"; exit 1

$(SIGNOFF_OUT)/report.json:
	@echo "no $@; run the sign-off command first"; exit 1

# The report's check must fail on a layout whose macros it cannot time: here the SRAM's library is
# left out, so that the macros have no library cell.
macro-pins-selftest: $(BUILD)/final.def
	@test -f $(SIGNOFF_OUT)/parasitics/SS.spef || { echo "macro-pins-selftest: no parasitics in $(SIGNOFF_OUT)"; exit 1; }
	@rm -f $(BUILD)/macro_pins_selftest.txt
	@status=0; LIBS="$(filter-out %/$(SRAM_MACRO).lib,$(EQUIV_LIBS))" SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef CHECK=max \
	    OUT=$(BUILD)/macro_pins_selftest.txt $(MACRO_PINS) > $(BUILD)/macro_pins_selftest.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^macro-pins: FAIL, .*has no library cell" $(BUILD)/macro_pins_selftest.log \
	    && ! test -f $(BUILD)/macro_pins_selftest.txt; then \
	    echo "macro-pins-selftest: the report fails without the SRAM's library, as it should"; \
	else tail -5 $(BUILD)/macro_pins_selftest.log; echo "macro-pins-selftest: the report did not fail (exit $$status)"; exit 1; fi

# Hold buffers of the routed layout by clock, kind of path and unit
$(BUILD)/hold_buffers.log: $(BUILD)/final.def scripts/hold_buffers.tcl
	DB=$(RESULTS)/6_final.odb $(LAYOUT) scripts/hold_buffers.tcl > $@.tmp 2>&1 || { tail -5 $@.tmp; exit 1; }
	mv $@.tmp $@

hold-buffers: $(BUILD)/hold_buffers.log
	@grep '^hold-buffers:' $<

# Base and derivative side by side. Each design's sign-off report, final reports, global route log,
# hold buffers and SRAM pin slack are copied into a folder of its own, so that the table's inputs
# stay together.
DESIGN_TABLE = build/design_table

design-table-folder: $(BUILD)/macro_pins_SS.txt $(BUILD)/macro_pins_FF.txt $(BUILD)/hold_buffers.log
	rm -rf $(DESIGN_TABLE)/$(VARIANT)
	mkdir -p $(DESIGN_TABLE)/$(VARIANT)
	cp $(SIGNOFF_OUT)/report.json $(REPORTS)/6_timing.rpt $(REPORTS)/6_clock_tree.rpt $(LOGS)/5_1_grt.log $^ \
	    $(DESIGN_TABLE)/$(VARIANT)/

design-table:
	$(MAKE) --no-print-directory CONFIG=base design-table-folder
	$(MAKE) --no-print-directory CONFIG=wide design-table-folder
	$(PYTHON) scripts/design_table base=$(DESIGN_TABLE)/base wide=$(DESIGN_TABLE)/wide > $(DESIGN_TABLE)/table.rst.tmp
	mv $(DESIGN_TABLE)/table.rst.tmp $(DESIGN_TABLE)/table.rst
	@cat $(DESIGN_TABLE)/table.rst

# The table must stop on the base's folder with each of its files left out, a line garbled in each
# table that it reads and a figure dropped from the report.
design-table-selftest:
	@test -f $(DESIGN_TABLE)/base/report.json || { echo "design-table-selftest: make CONFIG=base design-table-folder first"; exit 1; }
	$(PYTHON) scripts/design_table --selftest $(DESIGN_TABLE)/base

# The sign-off command on the layout of this tree. SIGNOFF_FLAGS = --release applies the release
# bars, as make signoff does. SIGNOFF OPEN passes here, since every miss that it leaves stands in
# signoff/pending; a release run allows none.
SIGNOFF_FLAGS ?=

# A whole run of the sign-off command takes most of the machine's memory, so runs of both designs
# wait for each other.
SIGNOFF_ONE_AT_A_TIME = flock build/signoff.lock

signoff-run: $(BUILD)/final.def $(BUILD)/final.gds
	@status=0; $(SIGNOFF_ONE_AT_A_TIME) signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) > build/signoff_run_$(VARIANT).log 2>&1 || status=$$?; \
	grep -E '^\S+ +\S+ +[0-9]+ of [0-9]+ items' build/signoff_run_$(VARIANT).log; \
	verdict=$$(grep '^SIGNOFF ' build/signoff_run_$(VARIANT).log | tail -1); \
	echo "$${verdict:-no verdict from the sign-off command, exit $$status}"; \
	case "$$verdict" in \
	    "SIGNOFF PASS"*) ;; \
	    "SIGNOFF OPEN"*) echo "open: the misses above stand in signoff/pending" ;; \
	    *) exit 1 ;; \
	esac; \
	exit $$status

# Parasitics of a revision for its hand-off views: the sign-off command's extraction alone, in a
# folder of its own, so that the views are built before the whole run that compares them with the
# committed ones. The extraction is skipped while its report still names the final DEF as it is.
HANDOFF_CONFIG_base = signoff/tcu.toml
HANDOFF_CONFIG_eco1 = signoff/tcu_eco1.toml
HANDOFF_CONFIG_eco2 = signoff/tcu_eco2.toml
HANDOFF_CONFIG_wide = signoff/tcu_wide.toml
HANDOFF_CONFIG_wide_eco1 = signoff/tcu_wide_eco1.toml
HANDOFF_CONFIG_wide_eco2 = signoff/tcu_wide_eco2.toml
HANDOFF_PARASITICS = build/signoff_views/$(REVISION)

handoff-parasitics:
	@test -n "$(HANDOFF_CONFIG_$(REVISION))" || { echo "handoff-parasitics: no revision $(REVISION)"; exit 1; }
	@if $(PYTHON) scripts/check_handoff inputs --report $(HANDOFF_PARASITICS)/report.json $(HANDOFF_DEF) > /dev/null 2>&1 \
	    && test -f $(HANDOFF_PARASITICS)/parasitics/SS.spef && test -f $(HANDOFF_PARASITICS)/parasitics/FF.spef; then \
	    echo "handoff-parasitics: $(HANDOFF_PARASITICS) belongs to $(HANDOFF_DEF)"; \
	else \
	    $(SIGNOFF_ONE_AT_A_TIME) signoff run $(HANDOFF_CONFIG_$(REVISION)) -j 8 --only parasitics --out $(HANDOFF_PARASITICS) \
	        > build/signoff_views_$(REVISION).log 2>&1 || { tail -5 build/signoff_views_$(REVISION).log; exit 1; }; \
	    grep -E '^(PASS|FAIL) ' build/signoff_views_$(REVISION).log; \
	fi

handoff-base handoff-eco1 handoff-eco2 handoff-wide handoff-wide_eco1 handoff-wide_eco2:
	$(MAKE) --no-print-directory handoff REVISION=$(patsubst handoff-%,%,$@)

# The views' check must fail on an abstract whose pin bp_req has another name, and on a sign-off
# report that names another final DEF.
HANDOFF_SELFTEST = build/handoff_selftest

handoff-selftest:
	@test -f build/handoff/base/check.txt || { echo "handoff-selftest: make handoff-base first"; exit 1; }
	@mkdir -p $(HANDOFF_SELFTEST)
	@sed 's/^\(  PIN \|  END \)bp_req$$/\1bp_request/' build/handoff/base/tcu.lef > $(HANDOFF_SELFTEST)/tcu.lef
	@status=0; $(PYTHON) scripts/check_handoff views --def $(BUILD)/final.def --lef $(HANDOFF_SELFTEST)/tcu.lef \
	    --model build/handoff/base/tcu_SS_func.lib build/handoff/base/work/ports_SS_func.txt \
	    --netlist build/handoff/base/netlist/tcu.v --physical-netlist build/handoff/base/netlist/tcu_physical.v \
	    --routed-netlist $(RESULTS)/6_final.v > $(HANDOFF_SELFTEST)/views.txt 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL .*missing \['bp_req'\]" $(HANDOFF_SELFTEST)/views.txt \
	    && grep -q "^FAIL .*extra \['bp_request'\]" $(HANDOFF_SELFTEST)/views.txt; then \
	    echo "handoff-selftest: the views' check fails on a renamed pin, as it should"; \
	else cat $(HANDOFF_SELFTEST)/views.txt; echo "handoff-selftest: the views' check did not fail (exit $$status)"; exit 1; fi
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["inputs"] = {path: "0" * 64 for path in report["inputs"]}; json.dump(report, open(sys.argv[2], "w"))' \
	    build/signoff_views/base/report.json $(HANDOFF_SELFTEST)/report.json
	@status=0; $(PYTHON) scripts/check_handoff inputs --report $(HANDOFF_SELFTEST)/report.json $(BUILD)/final.def \
	    > $(HANDOFF_SELFTEST)/inputs.txt 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL .*final.def: the file that sign-off judged" $(HANDOFF_SELFTEST)/inputs.txt; then \
	    echo "handoff-selftest: the inputs' check fails on another DEF's report, as it should"; \
	else cat $(HANDOFF_SELFTEST)/inputs.txt; echo "handoff-selftest: the inputs' check did not fail (exit $$status)"; exit 1; fi

# Whole sign-off
# A fresh checkout of the committed design builds both designs to GDS side by side. In it, the base's
# steps and the derivative's run as two lists at once, each logged under build/signoff_steps/DESIGN of
# the checkout: the hand-off views, the sign-off command with the release bars, our own checks and their
# self-tests, then ECO 1 and ECO 2 on the routed databases, each with its views, sign-off run and own
# checks. The sign-off runs themselves take turns.
# The sign-off command compares the project with files at a path relative to its parent folder,
# so the checkout stands beside this one.
SIGNOFF_CHECKOUT ?= $(abspath ../$(notdir $(CURDIR))-signoff)
SIGNOFF_CHECKS = signoff-run eco1-reserve eco1-reserve-selftest check-floorplan check-floorplan-selftest \
    check-targets check-targets-selftest equiv equiv-selftest scan-check scan-check-selftest
SIGNOFF_STEPS_base = handoff-base handoff-selftest $(SIGNOFF_CHECKS) \
    eco1 handoff-eco1 eco1-signoff-run eco1-checks eco2 handoff-eco2 eco2-signoff-run eco2-checks
SIGNOFF_STEPS_wide = handoff-wide $(SIGNOFF_CHECKS) \
    wide_eco1 handoff-wide_eco1 wide_eco1-signoff-run wide_eco1-checks \
    wide_eco2 handoff-wide_eco2 wide_eco2-signoff-run wide_eco2-checks

signoff_steps = scripts/run_checks build/signoff_steps/$(1) \
    $(foreach step,$(SIGNOFF_STEPS_$(1)),$(step):"$(MAKE) --no-print-directory CONFIG=$(1) SIGNOFF_FLAGS=--release $(step)")

signoff-build-base signoff-build-wide:
	$(MAKE) --no-print-directory -j 1 CONFIG=$(patsubst signoff-build-%,%,$@) final placed-def

signoff:
	@if [ "$(SIGNOFF_CHECKOUT)" = "$(CURDIR)" ]; then echo "signoff: SIGNOFF_CHECKOUT is this tree"; exit 1; fi
	rm -rf $(SIGNOFF_CHECKOUT)
	git clone --quiet . $(SIGNOFF_CHECKOUT)
	@echo "signoff: commit $$(git -C $(SIGNOFF_CHECKOUT) log -1 --format='%h %s')"
	@if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then \
	    echo "signoff: the changes not committed in $(CURDIR) are left out"; fi
	$(MAKE) --no-print-directory -C $(SIGNOFF_CHECKOUT) -j 2 signoff-build-base signoff-build-wide
	cd $(SIGNOFF_CHECKOUT) && mkdir -p build/signoff_steps && \
	    { $(call signoff_steps,base) > build/signoff_steps/base.log 2>&1 & base=$$!; \
	      $(call signoff_steps,wide) > build/signoff_steps/wide.log 2>&1 & wide=$$!; \
	      wait $$base; base_status=$$?; wait $$wide; wide_status=$$?; \
	      cat build/signoff_steps/base.log build/signoff_steps/wide.log; \
	      [ $$base_status -eq 0 ] && [ $$wide_status -eq 0 ]; }
