# Hand-off views of a revision (make handoff REVISION=base, eco1, eco2, wide, wide_eco1 or wide_eco2)
# in build/handoff/REVISION.
# laypnr writes the timing models, the abstract, the netlists and the constraints from the routed
# database, on the parasitics that the sign-off command extracts from its final DEF; the layout, the
# database and those parasitics are copied. make handoff-update puts the abstract, the models and the
# pin order into handoff/REVISION for committing.

.PHONY: handoff handoff-update

REVISION ?= base

# Revisions: routed database (and the flow's SDC beside it), final DEF and GDS, and routed netlist.
# The parasitics come from the sign-off command's extraction of the final DEF (make handoff-parasitics).
HANDOFF_DATABASE_base = $(RESULTS)/6_final.odb
HANDOFF_DATABASE_SDC_base = $(RESULTS)/6_final.sdc
HANDOFF_DEF_base = $(BUILD)/final.def
HANDOFF_GDS_base = $(BUILD)/final.gds
HANDOFF_NETLIST_base = $(RESULTS)/6_final.v

HANDOFF_DATABASE_eco1 = build/eco1/eco1.odb
HANDOFF_DEF_eco1 = build/eco1/final.def
HANDOFF_GDS_eco1 = build/eco1/final.gds
HANDOFF_NETLIST_eco1 = build/eco1/final.v

HANDOFF_DATABASE_eco2 = build/eco2/eco2.odb
HANDOFF_DEF_eco2 = build/eco2/final.def
HANDOFF_GDS_eco2 = build/eco2/final.gds
HANDOFF_NETLIST_eco2 = build/eco2/final.v

HANDOFF_DATABASE_wide = $(wide_RESULTS)/6_final.odb
HANDOFF_DATABASE_SDC_wide = $(wide_RESULTS)/6_final.sdc
HANDOFF_DEF_wide = build/tcu_wide/final.def
HANDOFF_GDS_wide = build/tcu_wide/final.gds
HANDOFF_NETLIST_wide = $(wide_RESULTS)/6_final.v

$(foreach revision,wide_eco1 wide_eco2,$(eval HANDOFF_DATABASE_$(revision) = build/$(revision)/$(revision).odb))
$(foreach revision,wide_eco1 wide_eco2,$(eval HANDOFF_DEF_$(revision) = build/$(revision)/final.def))
$(foreach revision,wide_eco1 wide_eco2,$(eval HANDOFF_GDS_$(revision) = build/$(revision)/final.gds))
$(foreach revision,wide_eco1 wide_eco2,$(eval HANDOFF_NETLIST_$(revision) = build/$(revision)/final.v))

# The derivative's revisions keep the base's pins, which their views are held to.
HANDOFF_CONFIG = $(if $(filter wide%,$(REVISION)),wide,base)
HANDOFF_SRAM = $($(HANDOFF_CONFIG)_SRAM)

HANDOFF_DATABASE = $(HANDOFF_DATABASE_$(REVISION))
HANDOFF_DATABASE_SDC = $(HANDOFF_DATABASE_SDC_$(REVISION))
HANDOFF_DEF = $(HANDOFF_DEF_$(REVISION))
HANDOFF_GDS = $(HANDOFF_GDS_$(REVISION))
HANDOFF_NETLIST = $(HANDOFF_NETLIST_$(REVISION))
HANDOFF_SIGNOFF = $(HANDOFF_PARASITICS)

# Modes, and the corners that sign-off extracts for
HANDOFF_MODES = func shift
HANDOFF_SDC_func = constraints/tcu_func.sdc
HANDOFF_SDC_shift = constraints/tcu_shift.sdc
HANDOFF_CONSTRAINTS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_$(mode))) constraints/tcu_interface.sdc
HANDOFF_CORNERS = SS FF TT

# Kit libraries of a corner, as the flow and sign-off read them; the SRAM has a typical view only.
handoff_libraries = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
    SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) $(PLATFORM_DIR)/lib/NLDM/$(HANDOFF_SRAM).lib
handoff_corner = $(firstword $(subst _, ,$(1)))
handoff_mode = $(lastword $(subst _, ,$(1)))

# One laypnr session for each corner and mode, on four threads
HANDOFF_LAYOUT = $(LAYOUT_EXE) -threads 4 -exit

HANDOFF_OUT = build/handoff/$(REVISION)
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/tcu_$(corner)_$(mode).lib))

# The raw files, the logs and the lists of timed ports stay in work/.
.PRECIOUS: $(HANDOFF_WORK)/tcu_%.lib $(HANDOFF_WORK)/tcu_%.sdc $(HANDOFF_WORK)/views_%.sdc

# Inputs of the revision. The final DEF must be the file that the sign-off run judged, so that its
# parasitics belong to this layout, and so must the GDS where that run read it. The stamp changes only
# with the content of the inputs.
$(HANDOFF_WORK)/inputs.txt: handoff-parasitics FORCE
	@test -n "$(HANDOFF_DATABASE)" || { echo "handoff: no revision $(REVISION)"; exit 1; }
	@mkdir -p $(dir $@)
	@$(PYTHON) scripts/check_handoff inputs --report $(HANDOFF_SIGNOFF)/report.json --if-named $(HANDOFF_GDS) $(HANDOFF_DEF) \
	    > $(HANDOFF_WORK)/inputs.log 2>&1 || { cat $(HANDOFF_WORK)/inputs.log; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do test -f $(HANDOFF_SIGNOFF)/parasitics/$$corner.spef \
	    || { echo "handoff: no $$corner parasitics in $(HANDOFF_SIGNOFF)"; exit 1; }; done
	@{ echo "$(REVISION) $(HANDOFF_SIGNOFF) $(HANDOFF_CORNERS)"; sha256sum $(HANDOFF_DATABASE) $(HANDOFF_DATABASE_SDC) \
	    $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_SIGNOFF)/parasitics/*.spef; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: inputs of $(REVISION) changed"; fi

# SDC of the models: the mode's constraints with the files that they source from constraints/ written
# in place, less set_driving_cell, which write_timing_model would count into every arc.
$(HANDOFF_WORK)/views_%.sdc: $(HANDOFF_CONSTRAINTS) | $(HANDOFF_WORK)/inputs.txt
	awk '/^source constraints\// { while ((getline line < $$2) > 0) if (line !~ /^ *set_driving_cell/) print line; \
	    close($$2); next } !/^ *set_driving_cell/' $(HANDOFF_SDC_$*) > $@.tmp
	mv $@.tmp $@

# Timing models, one session for each corner and mode
$(HANDOFF_WORK)/tcu_%.lib: $(HANDOFF_WORK)/inputs.txt flow/handoff_model.tcl \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/views_$(mode).sdc)
	LIBERTY_FILES="$(call handoff_libraries,$(call handoff_corner,$*))" DATABASE=$(HANDOFF_DATABASE) \
	    SDC=$(HANDOFF_WORK)/views_$(call handoff_mode,$*).sdc \
	    SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(call handoff_corner,$*).spef \
	    MODEL=$@.tmp LIBRARY=tcu_$* PORTS=$(HANDOFF_WORK)/ports_$*.txt \
	    $(HANDOFF_LAYOUT) flow/handoff_model.tcl > $(HANDOFF_WORK)/tcu_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/tcu_$*.log; exit 1; }
	mv $@.tmp $@

# laypnr stamps its name and version on the file; our own header takes the place of that line.
$(HANDOFF_OUT)/tcu_%.lib: $(HANDOFF_WORK)/tcu_%.lib
	{ printf '%s\n' "/* Generated by make handoff (flow/handoff_model.tcl) from the routed database of revision $(REVISION)," \
	    "   with the $(call handoff_corner,$*) parasitics of sign-off, in mode $(call handoff_mode,$*). Do not edit. */"; \
	  $(if $(filter TT,$(call handoff_corner,$*)),,printf '%s\n' \
	    "/* Paths through the SRAM macros ($(HANDOFF_SRAM)) are timed on the macro's typical model alone," \
	    "   derated by 10%, so at $(call handoff_corner,$*) they are an estimate. */";) \
	  sed '/^\/\* generated-by: .*\*\/$$/d' $<; } > $@.tmp
	mv $@.tmp $@

# Constraints for integration: each mode's SDC as sign-off reads it, written out at SS with the port
# budgets' reference registers resolved
$(HANDOFF_WORK)/tcu_%.sdc: $(HANDOFF_WORK)/inputs.txt flow/handoff_model.tcl $(HANDOFF_CONSTRAINTS)
	LIBERTY_FILES="$(call handoff_libraries,SS)" DATABASE=$(HANDOFF_DATABASE) SDC=$(HANDOFF_SDC_$*) \
	    SPEF=$(HANDOFF_SIGNOFF)/parasitics/SS.spef WRITTEN_SDC=$@.tmp \
	    $(HANDOFF_LAYOUT) flow/handoff_model.tcl > $(HANDOFF_WORK)/tcu_$*_sdc.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/tcu_$*_sdc.log; exit 1; }
	mv $@.tmp $@

$(HANDOFF_OUT)/sdc/tcu_%.sdc: $(HANDOFF_WORK)/tcu_%.sdc
	@mkdir -p $(dir $@)
	{ echo "# Generated by make handoff (flow/handoff_model.tcl): $(HANDOFF_SDC_$*) of revision $(REVISION), written out at SS"; \
	  sed '/^# generated-by: /d' $<; } > $@.tmp
	mv $@.tmp $@

# Abstract and netlists
$(HANDOFF_WORK)/tcu.lef $(HANDOFF_OUT)/netlist/tcu.v $(HANDOFF_OUT)/netlist/tcu_physical.v &: \
    $(HANDOFF_WORK)/inputs.txt flow/handoff_layout.tcl
	@mkdir -p $(HANDOFF_OUT)/netlist
	DATABASE=$(HANDOFF_DATABASE) ABSTRACT=$(HANDOFF_WORK)/tcu.lef NETLIST=$(HANDOFF_OUT)/netlist/tcu.v \
	    PHYSICAL_NETLIST=$(HANDOFF_OUT)/netlist/tcu_physical.v \
	    $(HANDOFF_LAYOUT) flow/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/layout.log; exit 1; }

$(HANDOFF_OUT)/tcu.lef: $(HANDOFF_WORK)/tcu.lef
	{ echo "# Generated by make handoff (flow/handoff_layout.tcl) from the routed database of revision $(REVISION). Do not edit."; \
	  sed '/^# generated-by: /d' $<; } > $@.tmp
	mv $@.tmp $@

$(HANDOFF_OUT)/pin_order.txt: $(HANDOFF_WORK)/inputs.txt scripts/pin_order
	{ echo "# Generated by make handoff (scripts/pin_order) from the final DEF of revision $(REVISION). Do not edit."; \
	  $(PYTHON) scripts/pin_order $(HANDOFF_DEF); } > $@.tmp
	mv $@.tmp $@

# Copies: the signed-off layout, the routed database and sign-off's parasitics
$(HANDOFF_OUT)/tcu.gds: $(HANDOFF_WORK)/inputs.txt
	cp $(HANDOFF_GDS) $@

$(HANDOFF_OUT)/database/tcu.odb: $(HANDOFF_WORK)/inputs.txt
	@mkdir -p $(dir $@)
	cp $(HANDOFF_DATABASE) $@
	$(if $(HANDOFF_DATABASE_SDC),cp $(HANDOFF_DATABASE_SDC) $(dir $@)tcu.sdc)

$(HANDOFF_OUT)/spef/%.spef: $(HANDOFF_WORK)/inputs.txt
	@mkdir -p $(dir $@)
	cp $(HANDOFF_SIGNOFF)/parasitics/$*.spef $@

handoff: $(HANDOFF_WORK)/inputs.txt $(HANDOFF_OUT)/tcu.gds $(HANDOFF_OUT)/tcu.lef $(HANDOFF_MODELS) \
    $(HANDOFF_OUT)/pin_order.txt $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/sdc/tcu_$(mode).sdc) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/spef/$(corner).spef) $(HANDOFF_OUT)/database/tcu.odb
	$(PYTHON) scripts/check_handoff views --def $(HANDOFF_DEF) --lef $(HANDOFF_OUT)/tcu.lef \
	    $(foreach model,$(HANDOFF_MODELS),--model $(model) $(HANDOFF_WORK)/ports_$(patsubst tcu_%.lib,%,$(notdir $(model))).txt) \
	    --netlist $(HANDOFF_OUT)/netlist/tcu.v --physical-netlist $(HANDOFF_OUT)/netlist/tcu_physical.v \
	    --routed-netlist $(HANDOFF_NETLIST) $(if $(filter wide,$(HANDOFF_CONFIG)),--same-pins handoff/base/tcu.lef handoff/base/pin_order.txt) \
	    > $(HANDOFF_OUT)/check.txt 2>&1 || { cat $(HANDOFF_OUT)/check.txt; exit 1; }
	@cat $(HANDOFF_WORK)/inputs.log $(HANDOFF_OUT)/check.txt

handoff-update: handoff
	mkdir -p handoff/$(REVISION)
	rm -f handoff/$(REVISION)/tcu_*.lib
	cp $(HANDOFF_OUT)/tcu.lef $(HANDOFF_MODELS) $(HANDOFF_OUT)/pin_order.txt handoff/$(REVISION)/
