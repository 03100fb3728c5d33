# Equivalence of the last netlist of the flow with the RTL: eqcheck

EQUIV_NETLIST ?= $(RESULTS)/6_final.v
EQUIV_STAGES ?= $(BUILD)/synth/stages
# Libraries and command for a trace macro and RTL defines (arguments: macro, defines)
equiv_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(PLATFORM_DIR)/lib/NLDM/$(1).lib
equiv_command = tools/equiv.sh --threads 6 --wall 1800 $(addprefix --lib ,$(call equiv_libs,$(1))) \
    $(addprefix --define ,$(2))
EQUIV_LIBS = $(call equiv_libs,$(SRAM_MACRO))
EQUIV = $(call equiv_command,$(SRAM_MACRO),$(RTL_DEFINES))

.PHONY: equiv equiv-selftest

# The routed netlist comes with the final DEF.
$(RESULTS)/6_final.v: $(BUILD)/final.def

equiv: $(EQUIV_NETLIST) $(NETLIST)
	$(EQUIV) $(BUILD)/equiv $(EQUIV_NETLIST) $(EQUIV_STAGES) $(RTL_FILES)

# The flop behind link_in_ready gets its D pin tied low, which eqcheck has to find (exit 1).
equiv-selftest: $(EQUIV_NETLIST) $(NETLIST)
	@status=0; $(EQUIV) --tie-d '\u_link/link_in_ready$$_DFF_P_' $(BUILD)/equiv_selftest \
	    $(EQUIV_NETLIST) $(EQUIV_STAGES) $(RTL_FILES) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "equiv-selftest: eqcheck exit $$status on the faulty netlist, not 1"; exit 1; fi; \
	echo "equiv-selftest: the faulty netlist is found different"
