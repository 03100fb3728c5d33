# Rila-TCU build

# Configuration: the base, or the derivative with the wide trace-buffer macro (make CONFIG=wide)
CONFIG ?= base
ifeq ($(CONFIG),wide)
LEVEL := tcu_wide
VARIANT := wide
DESIGN_JSON := design_wide.json
FLOW_CONFIGS := flow/config.mk flow/config_wide.mk
else ifeq ($(CONFIG),base)
LEVEL := tcu
VARIANT := base
DESIGN_JSON := design.json
FLOW_CONFIGS := flow/config.mk
else
$(error CONFIG is base or wide, not $(CONFIG))
endif
FLOW_CONFIG := $(lastword $(FLOW_CONFIGS))
export TCU_ECO1_RESERVE_PS := $(shell sed -n 's/^export TCU_ECO1_RESERVE_PS *= *//p' $(FLOW_CONFIGS))
SIGNOFF_CONFIG := signoff/$(LEVEL).toml

BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/stamps
RESULTS := $(BUILD)/results/asap7/tcu/$(VARIANT)
REPORTS := $(BUILD)/reports/asap7/tcu/$(VARIANT)
LOGS := $(BUILD)/logs/asap7/tcu/$(VARIANT)
NETLIST := $(BUILD)/synth/tcu.v
PYTHON ?= python3

# The trace macro and the RTL's defines, from the configuration's design file
SRAM_MACRO := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["macros"][0])')
RTL_DEFINES := $(shell $(PYTHON) -c 'import json; print(" ".join(f"{k}={v}" for k, v in json.load(open("$(DESIGN_JSON)")).get("defines", {}).items()))')
export RTL_DEFINES

include tools/tools.mk
include tools/messages.mk

export SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MACRO).lib
export SRAM_LEF := $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef

# RTL files in the order that the design file gives, else packages first and then every file in rtl/
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# Stages are redone when the content of their inputs changes. Each stamp holds a hash of its
# inputs and is rewritten only when that hash changes, so dates alone never start a stage.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(1)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: all synth floorplan place grt placed-def picture congestion-picture power-sources early check-floorplan check-floorplan-selftest \
    placed-timing cts route leakage final routed-picture overview-picture pin-order slack versions FORCE
all: final

# Synthesis
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/synth_libraries.tcl tools/tools.mk \
    constraints/tcu_func.sdc constraints/tcu_interface.sdc constraints/tcu_reserve.tcl
# The derivative's settings hold its ECO 1 reserve, which synthesis reads.
SYNTH_INPUTS += $(filter-out flow/config.mk,$(FLOW_CONFIGS))

$(STAMPS)/synth: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $@.tmp $(BUILD)/synth $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	mv $@.tmp $@
	@grep -h "FLOW-040" $(BUILD)/synth/synth.log || true

synth: $(NETLIST)

# Floorplan: die, pins, scan swap, macros, taps and power grid
FLOORPLAN_INPUTS = $(NETLIST) $(FLOW_CONFIGS) flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl \
    flow/macros.tcl flow/trace_region.tcl flow/tapcell.tcl flow/pdn.tcl constraints/tcu_flow.sdc constraints/tcu_interface.sdc \
    constraints/tcu_reserve.tcl tools/tools.mk

$(STAMPS)/floorplan: FORCE | $(NETLIST)
	$(call stamp,$(FLOORPLAN_INPUTS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/tcu_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan

floorplan: $(RESULTS)/2_floorplan.odb

# Placement: first placement and scan stitch, timing-driven placement, repair, detailed placement
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(FLOW_CONFIGS) flow/scan_stitch.tcl flow/place_repair.tcl flow/spares.tcl

$(STAMPS)/place: FORCE | $(RESULTS)/2_floorplan.odb
	$(call stamp,$(PLACE_INPUTS))

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(FLOW) do-place

place: $(RESULTS)/3_place.odb

# Clock tree: trunks, tree, constraints read again with the tree built, repair, detailed placement
CTS_INPUTS = $(RESULTS)/3_place.odb $(FLOW_CONFIGS) flow/parasitics.tcl flow/clock_tree.tcl flow/post_cts.tcl \
    flow/scan_restitch.tcl flow/clock_report.tcl constraints/tcu_flow.sdc constraints/tcu_interface.sdc \
    constraints/tcu_reserve.tcl tools/tools.mk

$(STAMPS)/cts: FORCE | $(RESULTS)/3_place.odb
	$(call stamp,$(CTS_INPUTS))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(FLOW) do-cts
	@cat $(REPORTS)/4_clock_tree.rpt | sed -n '1,/^$$/p'

cts: $(RESULTS)/4_cts.odb

# Routing: global route, detailed route with antenna repair and repair on extracted parasitics, fillers
ROUTE_INPUTS = $(RESULTS)/4_cts.odb $(FLOW_CONFIGS) flow/parasitics.tcl flow/global_route.tcl tools/tools.mk \
    tools/routed_repair.tcl flow/rcx_parasitics.tcl flow/rcx_extract.tcl

$(STAMPS)/route: FORCE | $(RESULTS)/4_cts.odb
	$(call stamp,$(ROUTE_INPUTS))

$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(FLOW) do-route
	@{ awk '/^global_route / && !/-start_incremental/ {last = "no overflow"} /$(GRT_OVERFLOW_MESSAGE)/ {last = $$0} \
	    END {print "global route: " last}' $(LOGS)/5_1_grt.log; \
	  grep "DRT-0199" $(LOGS)/5_2_route.log | tail -1 | sed 's/.*Number of/detailed route: number of/'; \
	  grep "ANT-0002" $(LOGS)/5_2_route.log | tail -1 | sed 's/.*Found/antennas after detailed route:/'; } \
	    | tee $(REPORTS)/5_route_summary.rpt

route: $(RESULTS)/5_route.odb

# Leakage recovery: cells with setup slack to spare move to a slower threshold, on the routed wires
LEAKAGE_INPUTS = $(RESULTS)/5_route.odb $(FLOW_CONFIGS) flow/parasitics.tcl flow/leakage_recovery.tcl tools/tools.mk

$(STAMPS)/leakage: FORCE | $(RESULTS)/5_route.odb
	$(call stamp,$(LEAKAGE_INPUTS))

$(RESULTS)/5_4_leakage.odb: $(STAMPS)/leakage
	rm -f $@
	$(FLOW) RUN_SCRIPT=$(CURDIR)/flow/leakage_recovery.tcl RUN_LOG_NAME_STEM=5_4_leakage run > $(BUILD)/leakage.log 2>&1 \
	    || { tail -20 $(BUILD)/leakage.log; exit 1; }
	@test -f $@ || { echo "leakage recovery wrote no $@"; exit 1; }
	@sed -n '/^step/,/^$$/p' $(REPORTS)/5_4_leakage.rpt

leakage: $(RESULTS)/5_4_leakage.odb

# Final report, DEF and GDS, copied to the paths that the sign-off configuration names. The flow's
# fill step would copy 5_route.odb, so the database of the leakage stage takes its place.
FINAL_INPUTS = $(RESULTS)/5_4_leakage.odb $(FLOW_CONFIGS) flow/parasitics.tcl flow/final_report.tcl flow/clock_report.tcl \
    flow/rcx_parasitics.tcl flow/rcx_extract.tcl tools/tools.mk

$(STAMPS)/final: FORCE | $(RESULTS)/5_4_leakage.odb
	$(call stamp,$(FINAL_INPUTS))

$(BUILD)/final.gds: $(STAMPS)/final
	cp $(RESULTS)/5_4_leakage.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(FLOW) do-6_final.sdc do-6_report elapsed do-gds
	cp $(RESULTS)/6_final.def $(BUILD)/final.def
	cp $(RESULTS)/6_final.gds $@
	@cat $(REPORTS)/6_timing.rpt

$(BUILD)/final.def: $(BUILD)/final.gds

final: $(BUILD)/final.gds

$(STAMPS)/routed-picture: FORCE | $(BUILD)/final.def
	$(call stamp,$(BUILD)/final.def flow/picture.tcl flow/picture_load.tcl)

$(BUILD)/routed.png: $(STAMPS)/routed-picture
	DEF=$(BUILD)/final.def IMAGE=$@ RESOLUTION=0.5 $(PICTURE) flow/picture.tcl > $(BUILD)/routed_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/routed_picture.log; exit 1; }

routed-picture: $(BUILD)/routed.png

$(STAMPS)/overview-picture: FORCE | $(BUILD)/final.def
	$(call stamp,$(BUILD)/final.def flow/overview_picture.tcl flow/picture_load.tcl)

# Drawn at twice the width, where cells show, then halved; 32 levels a channel keep the file small
$(BUILD)/overview.png: $(STAMPS)/overview-picture
	DEF=$(BUILD)/final.def IMAGE=$(BUILD)/overview_full.png WIDTH=2800 $(PICTURE) flow/overview_picture.tcl \
	    > $(BUILD)/overview_picture.log 2>&1 || { tail -20 $(BUILD)/overview_picture.log; exit 1; }
	$(PYTHON_EXE) -c 'import struct, sys, numpy, klayout.lay as lay; \
	    full = lay.PixelBuffer.read_png(sys.argv[1]); width, height = full.width() // 2, full.height() // 2; \
	    pixels = numpy.frombuffer(full.to_bytes()[8:], numpy.uint8).reshape(full.height(), full.width(), 4); \
	    pixels = pixels[:2 * height, :2 * width].reshape(height, 2, width, 2, 4).mean(axis=(1, 3)); \
	    pixels = (numpy.round(pixels / 8) * 8).clip(0, 255).astype(numpy.uint8); \
	    lay.PixelBuffer.from_bytes(struct.pack("<II", width, height) + pixels.tobytes()).write_png(sys.argv[2])' \
	    $(BUILD)/overview_full.png $@

overview-picture: $(BUILD)/overview.png

# Pin order of the final DEF for the neighbours
$(BUILD)/pin_order.txt: $(BUILD)/final.def scripts/pin_order
	$(PYTHON) scripts/pin_order $(BUILD)/final.def > $@.tmp
	mv $@.tmp $@

pin-order: $(BUILD)/pin_order.txt

# Sign-off of slack and electrical rules on the final layout
slack: $(BUILD)/final.def $(BUILD)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j 8 --only slack,electrical --out build/signoff_slack_$(VARIANT)

# Placed timing at the slow corner, with the endpoints that ECO 1 touches
$(REPORTS)/placed_timing/summary.txt: $(STAMPS)/place flow/placed_timing.tcl | $(RESULTS)/3_place.odb
	TIMING_OUT=$(abspath $(REPORTS))/placed_timing $(FLOW) RUN_SCRIPT=$(CURDIR)/flow/placed_timing.tcl \
	    RUN_LOG_NAME_STEM=placed_timing run > $(BUILD)/placed_timing.log 2>&1 || { tail -20 $(BUILD)/placed_timing.log; exit 1; }
	@cat $@

placed-timing: $(REPORTS)/placed_timing/summary.txt

# Global route of the placed design, for overflow
$(STAMPS)/grt: FORCE | $(RESULTS)/3_place.odb
	$(call stamp,$(RESULTS)/3_place.odb flow/route_check.tcl $(FLOW_CONFIGS))

ROUTING_LAYERS = $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER,$(name)=$(shell sed -n 's/^export $(name) *= *//p' flow/config.mk))

$(REPORTS)/route_check.rpt: $(STAMPS)/grt
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) $(ROUTING_LAYERS) $(LAYOUT) flow/route_check.tcl > $(BUILD)/route_check.log 2>&1 \
	    || { tail -20 $(BUILD)/route_check.log; exit 1; }
	@grep -A12 "GRT-0096" $(BUILD)/route_check.log | grep "^Total" | sed 's/^/final congestion (resource, demand, usage, overflow H \/ V \/ total): /' >> $@
	@grep -h "$(GRT_TIGHTEST_MESSAGE)" $(BUILD)/route_check.log >> $@
	@cat $@

grt: $(REPORTS)/route_check.rpt

# Placed DEF for the early sign-off and the floorplan check
$(BUILD)/placed.def: $(STAMPS)/place | $(RESULTS)/3_place.odb
	RESULTS_DIR=$(RESULTS) DEF=$@ $(LAYOUT) flow/write_def.tcl > $(BUILD)/write_def.log 2>&1 || { tail -20 $(BUILD)/write_def.log; exit 1; }

placed-def: $(BUILD)/placed.def

$(STAMPS)/picture: FORCE | $(BUILD)/placed.def
	$(call stamp,$(BUILD)/placed.def flow/picture.tcl flow/picture_load.tcl flow/congestion_picture.tcl)

$(BUILD)/placed.png: $(STAMPS)/picture
	DEF=$(BUILD)/placed.def IMAGE=$@ $(PICTURE) flow/picture.tcl > $(BUILD)/picture.log 2>&1

picture: $(BUILD)/placed.png

$(BUILD)/congestion.png: $(STAMPS)/picture
	DEF=$(BUILD)/placed.def IMAGE=$@ $(ROUTING_LAYERS) $(PICTURE) flow/congestion_picture.tcl > $(BUILD)/congestion_picture.log 2>&1

congestion-picture: $(BUILD)/congestion.png

# Grid feed points for the [power] table of the sign-off configuration
$(BUILD)/power_sources.toml: $(STAMPS)/place | $(RESULTS)/3_place.odb
	RESULTS_DIR=$(RESULTS) SOURCES=$@ $(LAYOUT) flow/power_sources.tcl > $(BUILD)/power_sources.log 2>&1 \
	    || { tail -20 $(BUILD)/power_sources.log; exit 1; }

power-sources: $(BUILD)/power_sources.toml

early: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def

# Floorplan and scan targets
check-floorplan: $(BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan --def $(BUILD)/placed.def --netlist $(NETLIST) --settings $(FLOW_CONFIG)

check-floorplan-selftest:
	$(PYTHON) scripts/check_floorplan --selftest tests/cases/floorplan_bad tests/cases/floorplan_wide_bad

versions:
	@$(TOOL_VERSIONS)

FORCE:

# Checks
include tools/check.mk
include tools/equiv.mk
include tests/unit/link.mk
include tests/check.mk
include tests/scan/scan.mk
include scripts/signoff.mk
include eco/eco.mk

# Hand-off views
include tools/handoff.mk
