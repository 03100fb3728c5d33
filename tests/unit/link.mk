# Link, decoder and top-level benches, included from the top Makefile.
# SIMULATE (the four-state simulator, with its thread count) comes from tools/tools.mk.

UNIT_BUILD ?= build/link
UNIT_SEEDS ?= 1 2 3
VERILATOR ?= verilator
CELL_MODELS = tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/fakeram_256x64.sv tb/cells/INVx1_ASAP7_75t_R.sv tb/cells/AO22x1_ASAP7_75t_R.sv
TOP_RTL = $(filter rtl/%,$(shell cat tests/unit/top.f))

.PHONY: link-unit link-timeline top-lint top-smoke xcheck xcheck-selftest simulator-set

simulator-set:
	@test -n "$(SIMULATE)" || { echo "SIMULATE is not set (tools/tools.mk)"; exit 1; }

# Each run must end on BENCH PASS. The second list swaps tcu_sync for a model that takes a bit which
# has just changed one edge late at random.
link-unit: simulator-set
	@mkdir -p $(UNIT_BUILD)
	@for list in link link_late; do for seed in $(UNIT_SEEDS); do \
	    log=$(UNIT_BUILD)/$${list}_seed$$seed.log; \
	    $(SIMULATE) -f tests/unit/$$list.f --top tb_link --seed $$seed +test=all +seed=$$seed > $$log 2>&1; \
	    tail -1 $$log | grep -qx "BENCH PASS" || { tail -20 $$log; echo "link-unit: $$list seed $$seed failed"; exit 1; }; \
	    echo "$$list seed $$seed: `grep -h 'requests,' $$log`"; \
	done; done

# One core reset and one debug reset of minimum length, with the times at which each step of the
# sequence happens
link-timeline: simulator-set
	@mkdir -p $(UNIT_BUILD)
	$(SIMULATE) -f tests/unit/link.f --top tb_link --seed 1 +test=timeline > $(UNIT_BUILD)/timeline.log 2>&1; \
	    tail -1 $(UNIT_BUILD)/timeline.log | grep -qx "BENCH PASS" || { tail -20 $(UNIT_BUILD)/timeline.log; exit 1; }
	@grep "^timeline:" $(UNIT_BUILD)/timeline.log

top-lint:
	$(VERILATOR) --lint-only -Wall --top-module tcu tests/unit/lint.vlt $(TOP_RTL) $(CELL_MODELS)

top-smoke:
	@mkdir -p $(UNIT_BUILD)/top_smoke
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_top \
	    -Mdir $(UNIT_BUILD)/top_smoke -f tests/unit/top.f > $(UNIT_BUILD)/top_smoke.log 2>&1 \
	    || { tail -20 $(UNIT_BUILD)/top_smoke.log; exit 1; }
	$(UNIT_BUILD)/top_smoke/Vtb_top > $(UNIT_BUILD)/top_smoke_run.log 2>&1; \
	    grep -qx "BENCH PASS" $(UNIT_BUILD)/top_smoke_run.log || { tail -20 $(UNIT_BUILD)/top_smoke_run.log; exit 1; }
	@echo "top-smoke: BENCH PASS"

# Four-state run of the top: bp_req, bp_slot, link_in_ready and link_out_valid are never unknown
# once the reset trees have acted.
xcheck: simulator-set
	@mkdir -p $(UNIT_BUILD)
	$(SIMULATE) -f tests/unit/top.f --top tb_top --seed 1 > $(UNIT_BUILD)/xcheck.log 2>&1; \
	    tail -1 $(UNIT_BUILD)/xcheck.log | grep -qx "BENCH PASS" || { tail -20 $(UNIT_BUILD)/xcheck.log; exit 1; }
	@echo "xcheck: BENCH PASS"

# The same run on a copy of tcu_link that leaves link_out_valid without reset must fail on it.
XCHECK_BAD = $(UNIT_BUILD)/xcheck_bad
xcheck-selftest: simulator-set
	@mkdir -p $(XCHECK_BAD)
	sed "/^            link_out_valid <= 1'b0;$$/d" rtl/tcu_link.sv > $(XCHECK_BAD)/tcu_link.sv
	test `diff rtl/tcu_link.sv $(XCHECK_BAD)/tcu_link.sv | grep -c '^<'` -eq 1
	sed 's#^rtl/tcu_link.sv#$(XCHECK_BAD)/tcu_link.sv#' tests/unit/top.f > $(XCHECK_BAD)/top.f
	$(SIMULATE) -f $(XCHECK_BAD)/top.f --top tb_top --seed 1 > $(XCHECK_BAD)/xcheck.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "unknown link output" $(XCHECK_BAD)/xcheck.log; then \
	        echo "xcheck-selftest: the check fails on link_out_valid without reset, as it should"; \
	    else \
	        tail -20 $(XCHECK_BAD)/xcheck.log; echo "xcheck-selftest: the check passed a register without reset"; \
	        exit 1; \
	    fi
