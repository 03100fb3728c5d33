# eco1_metal: ECO 1 as a metal-only revision of the routed base, included from the top Makefile
#
# The change of revision eco1 is mapped alone onto the spare kinds against the times at its taps in
# the base, its cells take spares near the logic that they join, and the touched nets are routed again
# with every other wire held. No cell is added, moved or resized. The revision shares eco1's sources,
# synthesized netlist and bench.

ECO1_METAL = build/eco1_metal
eco1_metal_RESULTS = $(ECO1_METAL)/results/asap7/tcu/eco1_metal
eco1_metal_NETLIST = $(ECO1_METAL)/final.v
eco1_metal_SIGNOFF = build/signoff/tcu_eco1_metal
eco1_metal_SIGNOFF_CONFIG = signoff/tcu_eco1_metal.toml

# Kinds of the base's spares that the change may take (flow/spares.tcl holds them)
SPARE_KINDS = INVx1 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1 BUFx2 BUFx4f

# Layers that the change may touch: the nets that it rewires run on M2 to M7 in the base, and each is
# routed again whole there, with its V1 vias' pads on M1. V7 and the supply layers above stay. The
# router must be the flow's own, whose pin access matches the base's.
METAL_BOTTOM_LAYER = M2
METAL_TOP_LAYER = M7

.PHONY: eco1-metal eco1-metal-checks eco1-metal-signoff-run

ECO1_METAL_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/scan_chains.txt \
    $(ECO1_METAL)/start_parasitics.txt build/eco1/graft.tcl build/eco1/synth/tcu.v $(eco1_RTL) \
    flow/eco1_metal.tcl flow/eco1_nets.tcl flow/eco_graft.tcl flow/eco_spares.tcl flow/eco_budget.tcl \
    flow/metal_route.tcl flow/eco_metal_db.tcl scripts/eco_cells scripts/splice_def tools/synth_spares.tcl \
    tools/synth_libraries.tcl flow/config.mk flow/final_report.tcl flow/clock_report.tcl flow/rcx_parasitics.tcl \
    flow/rcx_extract.tcl constraints/tcu_reserve.tcl tools/tools.mk eco/eco1_metal.mk

$(ECO1_METAL)/start_parasitics.txt: FORCE
	@mkdir -p $(dir $@)
	@for corner in SS FF; do spef=$(base_SIGNOFF)/parasitics/$$corner.spef; \
	    test -f $$spef || { echo "eco1_metal: no $$spef; run the sign-off command on base first"; exit 1; }; \
	    echo "$$spef $$(grep -v '^\*DATE ' $$spef | sha256sum)"; done > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_METAL)/stamps/eco: build/eco1/graft.tcl $(ECO1_METAL)/start_parasitics.txt FORCE
	$(call stamp,$(ECO1_METAL_INPUTS))

ECO1_METAL_FLOW = $(call FLOW_IN,$(ECO1_METAL),eco1_metal,build/eco1/synth/tcu.v) \
    ECO_SPEF_SLOW=$(abspath $(base_SIGNOFF))/parasitics/SS.spef ECO_SPEF_FAST=$(abspath $(base_SIGNOFF))/parasitics/FF.spef

$(ECO1_METAL)/final.gds: $(ECO1_METAL)/stamps/eco
	rm -rf $(eco1_metal_RESULTS) $(ECO1_METAL)/reports $(ECO1_METAL)/logs $(ECO1_METAL)/synth
	mkdir -p $(eco1_metal_RESULTS) $(ECO1_METAL)/synth
	cp $(RESULTS)/6_final.odb $(eco1_metal_RESULTS)/eco_start.odb
	cp $(RESULTS)/6_final.sdc $(eco1_metal_RESULTS)/eco_start.sdc
	cp $(RESULTS)/scan_chains.txt $(eco1_metal_RESULTS)/scan_chains.txt
	@echo "eco1_metal: time budget of the stop logic's ports in the base"
	$(ECO1_METAL_FLOW) RUN_SCRIPT=$(CURDIR)/flow/eco1_metal.tcl RUN_LOG_NAME_STEM=eco1_metal_budget \
	    ECO_METAL_STEP=budget ECO_GRAFT=$(abspath build/eco1/graft.tcl) ECO_BUDGET=$(abspath $(ECO1_METAL)/budget.sdc) \
	    run > $(ECO1_METAL)/budget.log 2>&1 || { tail -20 $(ECO1_METAL)/budget.log; exit 1; }
	@echo "eco1_metal: the stop logic mapped onto the spare kinds"
	SPARE_KINDS="$(SPARE_KINDS)" $(call SYNTHESIZE_SPARES,$(ECO1_METAL)/synth) $(ECO1_METAL)/synth/stop.v \
	    $(ECO1_METAL)/synth tcu_breakpoint_stop $(ECO1_METAL)/budget.sdc \
	    $(filter %/tcu_pkg.sv %/tcu_breakpoint_stop.sv,$(eco1_RTL)) > $(ECO1_METAL)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO1_METAL)/synth/synth.log; exit 1; }
	$(PYTHON) scripts/eco_cells build/eco1/synth/tcu.v tcu_breakpoint_stop --definitions $(ECO1_METAL)/synth/stop.v \
	    --inverter INVx1_ASAP7_75t_SL --prefix eco1 --out $(ECO1_METAL)/graft.tcl
	@echo "eco1_metal: spares rewired"
	$(ECO1_METAL_FLOW) RUN_SCRIPT=$(CURDIR)/flow/eco1_metal.tcl RUN_LOG_NAME_STEM=eco1_metal_graft \
	    ECO_METAL_STEP=graft ECO_GRAFT=$(abspath $(ECO1_METAL)/graft.tcl) \
	    ECO_CHANGED_NETS=$(abspath $(ECO1_METAL)/changed_nets.txt) ECO_PATCHED_DEF=$(abspath $(ECO1_METAL)/patched.def) \
	    run > $(ECO1_METAL)/graft.log 2>&1 || { tail -20 $(ECO1_METAL)/graft.log; exit 1; }
	@echo "eco1_metal: the touched nets routed with every other wire held"
	$(ECO1_METAL_FLOW) RUN_SCRIPT=$(CURDIR)/flow/metal_route.tcl RUN_LOG_NAME_STEM=eco1_metal_route \
	    DEF_IN=$(abspath $(ECO1_METAL)/patched.def) DEF_OUT=$(abspath $(ECO1_METAL)/scratch.def) \
	    CHANGED_NETS=$(abspath $(ECO1_METAL)/changed_nets.txt) \
	    ROUTE_BOTTOM_LAYER=$(METAL_BOTTOM_LAYER) ROUTE_TOP_LAYER=$(METAL_TOP_LAYER) \
	    run > $(ECO1_METAL)/route.log 2>&1 || { tail -20 $(ECO1_METAL)/route.log; exit 1; }
	$(PYTHON) scripts/splice_def $(ECO1_METAL)/patched.def $(ECO1_METAL)/scratch.def $(ECO1_METAL)/changed_nets.txt \
	    $(ECO1_METAL)/spliced.def
	$(ECO1_METAL_FLOW) RUN_SCRIPT=$(CURDIR)/flow/eco_metal_db.tcl RUN_LOG_NAME_STEM=eco1_metal_db \
	    ECO_FINAL_DEF=$(abspath $(ECO1_METAL)/spliced.def) run > $(ECO1_METAL)/db.log 2>&1 \
	    || { tail -20 $(ECO1_METAL)/db.log; exit 1; }
	cp $(RESULTS)/6_final.sdc $(eco1_metal_RESULTS)/6_1_fill.sdc
	cp $(eco1_metal_RESULTS)/6_1_fill.sdc $(eco1_metal_RESULTS)/6_final.sdc
	$(ECO1_METAL_FLOW) do-6_report do-gds > $(ECO1_METAL)/final.log 2>&1 || { tail -20 $(ECO1_METAL)/final.log; exit 1; }
	cp $(eco1_metal_RESULTS)/6_final.def $(ECO1_METAL)/final.def
	cp $(eco1_metal_RESULTS)/6_final.v $(ECO1_METAL)/final.v
	cp $(eco1_metal_RESULTS)/6_final.odb $(ECO1_METAL)/eco1_metal.odb
	cp $(eco1_metal_RESULTS)/6_final.gds $@
	@head -3 $(ECO1_METAL)/reports/asap7/tcu/eco1_metal/spares_taken.rpt
	@cat $(ECO1_METAL)/reports/asap7/tcu/eco1_metal/6_timing.rpt

$(ECO1_METAL)/final.def: $(ECO1_METAL)/final.gds

eco1-metal: $(ECO1_METAL)/final.gds

# Own checks of the revision: targets, scan, equivalence to eco1's RTL
eco1-metal-checks: $(ECO1_METAL)/final.gds
	$(PYTHON) scripts/check_targets --def $(ECO1_METAL)/final.def --netlist $(ECO1_METAL)/final.v \
	    --clock-report $(ECO1_METAL)/reports/asap7/tcu/eco1_metal/6_clock_tree.rpt \
	    --parameters $(addprefix build/eco1/src/,rtl/tcu.sv rtl/tcu_pkg.sv)
	$(PYTHON) scripts/check_floorplan --def $(ECO1_METAL)/final.def --netlist $(NETLIST) --settings flow/config.mk
	$(MAKE) --no-print-directory scan-check SCAN_BUILD=$(ECO1_METAL)/scan SCAN_CHAIN_LIST=$(eco1_metal_RESULTS)/scan_chains.txt \
	    SCAN_NETLIST=$(ECO1_METAL)/final.v
	$(EQUIV) $(ECO1_METAL)/equiv $(ECO1_METAL)/final.v build/eco1/synth/stages $(eco1_RTL)

# The sign-off command on the revision's layout
eco1-metal-signoff-run: $(ECO1_METAL)/final.gds
	@status=0; $(SIGNOFF_ONE_AT_A_TIME) signoff run $(eco1_metal_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) > build/signoff_eco1_metal.log 2>&1 || status=$$?; \
	grep -E '^\S+ +\S+ +[0-9]+ of [0-9]+ items' build/signoff_eco1_metal.log; \
	verdict=$$(grep '^SIGNOFF ' build/signoff_eco1_metal.log | tail -1); \
	echo "$${verdict:-no verdict from the sign-off command, exit $$status}"; \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) exit 1 ;; esac
