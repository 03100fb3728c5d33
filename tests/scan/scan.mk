# Scan shift of the routed netlist, included from the top Makefile

include tools/scan.mk

SCAN_BUILD = $(BUILD)/scan
SCAN_CHAIN_LIST = $(RESULTS)/scan_chains.txt
SCAN_NETLIST = $(RESULTS)/6_final.v
SCAN_SELFTEST_CHAIN = 22
SCAN_CELLS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) tb/cells/$(SRAM_MACRO).sv

.PHONY: scan-check scan-check-selftest

# The kit models only its RVT cells. LVT and SLVT cells have the same functions, so the copy
# that the simulator reads names them by their RVT twins.
scan_shift = mkdir -p $(1) && sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(2) > $(1)/netlist.v \
    && $(SCAN_SIMULATE) +incdir+$(SCAN_BUILD) $(SCAN_CELLS) $(1)/netlist.v tests/scan/tb_scan.sv --top tb_scan \
    > $(1)/shift.log 2>&1

# Expected length and polarity of each chain, then the shift, which must pass on every chain
scan-check: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_BUILD)
	$(PYTHON) scripts/scan_chains --chains $(SCAN_CHAIN_LIST) --netlist $(SCAN_NETLIST) \
	    --include $(SCAN_BUILD)/scan_chains.svh --table $(SCAN_BUILD)/chains.txt
	$(call scan_shift,$(SCAN_BUILD),$(SCAN_NETLIST)) || { tail -30 $(SCAN_BUILD)/shift.log; exit 1; }
	@chains=$$(grep -c "^chain " $(SCAN_CHAIN_LIST)); \
	    grep -qx "scan: $$chains passed, 0 failed" $(SCAN_BUILD)/shift.log \
	    || { tail -30 $(SCAN_BUILD)/shift.log; echo "scan-check: no pass of all $$chains chains"; exit 1; }
	@grep "^scan:" $(SCAN_BUILD)/shift.log

# One chain broken in a copy of the netlist: both the netlist walk and the shift must report that
# chain, and that chain alone.
scan-check-selftest: scan-check
	$(PYTHON) scripts/scan_chains --chains $(SCAN_CHAIN_LIST) --netlist $(SCAN_NETLIST) \
	    --break $(SCAN_SELFTEST_CHAIN) --out $(SCAN_BUILD)/broken.v
	@status=0; $(PYTHON) scripts/scan_chains --chains $(SCAN_CHAIN_LIST) --netlist $(SCAN_BUILD)/broken.v \
	    --include /dev/null --table /dev/null > $(SCAN_BUILD)/broken_walk.log 2>&1 || status=$$?; \
	cat $(SCAN_BUILD)/broken_walk.log; \
	if [ $$status -ne 1 ] || [ "$$(grep -c '^scan_chains: chain ' $(SCAN_BUILD)/broken_walk.log)" -ne 1 ] \
	    || ! grep -q '^scan_chains: chain $(SCAN_SELFTEST_CHAIN):' $(SCAN_BUILD)/broken_walk.log; then \
	    echo "scan-check-selftest: the netlist walk does not report chain $(SCAN_SELFTEST_CHAIN) alone"; exit 1; fi
	@status=0; $(call scan_shift,$(SCAN_BUILD)/selftest,$(SCAN_BUILD)/broken.v) || status=$$?; \
	chains=$$(grep -c "^chain " $(SCAN_CHAIN_LIST)); \
	grep "chain $(SCAN_SELFTEST_CHAIN): expected" $(SCAN_BUILD)/selftest/shift.log; \
	if [ $$status -eq 0 ] || ! grep -qx "scan: $$((chains - 1)) passed, 1 failed" $(SCAN_BUILD)/selftest/shift.log \
	    || ! grep -q "chain $(SCAN_SELFTEST_CHAIN): expected" $(SCAN_BUILD)/selftest/shift.log; then \
	    echo "scan-check-selftest: the shift does not fail on chain $(SCAN_SELFTEST_CHAIN) alone"; exit 1; fi; \
	echo "scan-check-selftest: chain $(SCAN_SELFTEST_CHAIN) broken, and reported by the walk and the shift"
