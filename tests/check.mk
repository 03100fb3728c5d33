# Checks that CI runs, included from the top Makefile. scripts/run_checks runs each named step,
# keeps its log under build/check and ends with the count of passed and failed steps.

.PHONY: check unit trigger-unit capture-unit trace-buffer-selftest function-check flow-check layout-check \
    function-checks flow-checks

# Unit benches
UNIT_WORK ?= build/unit

trigger-unit: simulator-set
	@mkdir -p $(UNIT_WORK)
	$(SIMULATE) -f tests/unit/tb_trigger.f --top tb_trigger --seed 1 > $(UNIT_WORK)/trigger.log 2>&1; \
	    grep -qx "1 passed, 0 failed" $(UNIT_WORK)/trigger.log || { tail -20 $(UNIT_WORK)/trigger.log; exit 1; }
	@grep "^FIGURE" $(UNIT_WORK)/trigger.log

# The capture tests and the trace buffer bench, on the base and on the derivative `wide`
capture-unit:
	$(PYTHON) tests/unit/capture_tests.py $(CAPTURE_SIMULATOR) --work $(UNIT_WORK)/capture

# The rotation test of the trace buffer bench must fail on each faulty copy of the derivative's trace
# buffer, with the error that the fault makes: an accept rule that ignores the bank (a read taken with
# the write to its bank), a write stage with no stage on the read request, and a read merge with one
# more stage after channels 0 and 1 (both wrong read data). The test must first pass on the design itself.
TRACE_BUFFER_BAD = $(UNIT_WORK)/trace_buffer_bad
TRACE_BUFFER_FAULTS = accept_any_bank write_stage merge_stage
TRACE_BUFFER_RTL ?= rtl/tcu_trace_buffer.sv

trace-buffer-selftest:
	@mkdir -p $(TRACE_BUFFER_BAD)
	@$(PYTHON) tests/unit/capture_tests.py trace_buffer_wide --trace-buffer-test rotation $(CAPTURE_SIMULATOR) \
	    --work $(TRACE_BUFFER_BAD)/design --use rtl/tcu_trace_buffer.sv=$(TRACE_BUFFER_RTL) \
	    > $(TRACE_BUFFER_BAD)/design.log 2>&1 \
	    || { tail -20 $(TRACE_BUFFER_BAD)/design.log; \
	    echo "trace-buffer-selftest: the rotation test fails on the design"; exit 1; }
	@for fault in $(TRACE_BUFFER_FAULTS); do \
	    copy=$(TRACE_BUFFER_BAD)/tcu_trace_buffer_$$fault.sv; log=$(TRACE_BUFFER_BAD)/$$fault.log; \
	    case $$fault in accept_any_bank) error="read_accept 1 for bank";; *) error="taken with the write to bank";; esac; \
	    $(PYTHON) tests/unit/trace_buffer_faults.py $$fault $(TRACE_BUFFER_RTL) $$copy || exit 1; \
	    $(PYTHON) tests/unit/capture_tests.py trace_buffer_wide --trace-buffer-test rotation $(CAPTURE_SIMULATOR) \
	        --work $(TRACE_BUFFER_BAD)/$$fault --use rtl/tcu_trace_buffer.sv=$$copy > $$log 2>&1; \
	    if grep -q "^FAIL trace_buffer_wide: rotation: " $$log && grep -q "^    ERROR: rotation, .*$$error" $$log; then \
	        echo "trace-buffer-selftest: the rotation test fails on $$fault, as it should"; \
	    else \
	        tail -20 $$log; echo "trace-buffer-selftest: the rotation test did not fail on $$fault with '$$error'"; \
	        exit 1; \
	    fi; \
	done

unit: top-lint link-unit xcheck xcheck-selftest trigger-unit capture-unit trace-buffer-selftest survivor-checks

# Function checks of the sign-off command: bench, mutants and coverage on the RTL
function-check:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out build/signoff_function_$(VARIANT)

# Survivors of the sign-off command's mutant draw (run 014). Each test runs on a copy of the RTL with the
# survivor's change, which sed makes and which must change exactly one line, and must fail there.
MUTANT_BUILD = build/mutants
TOP_BENCH_FILES = $(CELL_MODELS) $(RTL_FILES) model/tcu_model.sv tb/tcu_tb.sv

# The run logged in $(1) must have failed on a line that matches $(2); $(3) names the test.
define failed_on_survivor
	@if grep -q "$(2)" $(1) && ! grep -qx "BENCH PASS" $(1); then \
	    echo "$@: $(3) fails on the survivor, as it should"; \
	else \
	    tail -20 $(1); echo "$@: $(3) passed the survivor"; exit 1; \
	fi
endef

.PHONY: survivor-checks counter-hit-proof link-survivor-selftest capture-survivor-selftest lost-preload \
    lost-preload-selftest

survivor-checks: counter-hit-proof link-survivor-selftest capture-survivor-selftest lost-preload lost-preload-selftest

# Survivor 15 changes no output: a proof, with its own self-test
counter-hit-proof:
	$(PYTHON) tests/mutants/prove_counter_hit

# Survivor 102: short debug resets in the link bench
link-survivor-selftest: simulator-set
	@mkdir -p $(MUTANT_BUILD)
	sed '/^            LINK_CLEAR: begin$$/,/^            end$$/s/if (close_request_sync) begin/if (1'"'"'b1) begin/' \
	    rtl/tcu_link.sv > $(MUTANT_BUILD)/tcu_link_102.sv
	test `diff rtl/tcu_link.sv $(MUTANT_BUILD)/tcu_link_102.sv | grep -c '^<'` -eq 1
	sed 's#^rtl/tcu_link.sv#$(MUTANT_BUILD)/tcu_link_102.sv#' tests/unit/link.f > $(MUTANT_BUILD)/link_102.f
	$(SIMULATE) -f $(MUTANT_BUILD)/link_102.f --top tb_link --seed 1 +test=debug +seed=1 \
	    > $(MUTANT_BUILD)/link_102.log 2>&1 || true
	$(call failed_on_survivor,$(MUTANT_BUILD)/link_102.log,unexpected reset notice,the debug reset test)

# Survivor 103: the lost-record count preloaded near its top, in the capture unit test and in the top-level
# bench under the top that makes the deposit (tests/unit/tb_lost_preload.sv), in both simulators
$(MUTANT_BUILD)/tcu_packer_103.sv: rtl/tcu_packer.sv
	@mkdir -p $(MUTANT_BUILD)
	sed 's/(lost_low_sum\[3\] \&\& \&lost_records/(!lost_low_sum[3] \&\& \&lost_records/' rtl/tcu_packer.sv > $@.tmp
	test `diff rtl/tcu_packer.sv $@.tmp | grep -c '^<'` -eq 1
	mv $@.tmp $@

capture-survivor-selftest: $(MUTANT_BUILD)/tcu_packer_103.sv
	$(PYTHON) tests/unit/capture_tests.py lost_saturation $(CAPTURE_SIMULATOR) --work $(MUTANT_BUILD)/capture_103 \
	    --use rtl/tcu_packer.sv=$(MUTANT_BUILD)/tcu_packer_103.sv > $(MUTANT_BUILD)/capture_103.log 2>&1 || true
	$(call failed_on_survivor,$(MUTANT_BUILD)/capture_103.log,^FAIL lost_saturation,the capture test lost_saturation)

lost-preload: simulator-set
	@mkdir -p $(MUTANT_BUILD)/lost_preload
	$(SIMULATE) --timescale 1ns/1ps $(TOP_BENCH_FILES) tests/unit/tb_lost_preload.sv --top tb_lost_preload --seed 1 \
	    +test=lost_saturation +seed=13 > $(MUTANT_BUILD)/lost_preload/simulator.log 2>&1; \
	    tail -1 $(MUTANT_BUILD)/lost_preload/simulator.log | grep -qx "BENCH PASS" \
	    || { tail -20 $(MUTANT_BUILD)/lost_preload/simulator.log; exit 1; }
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_lost_preload \
	    -Mdir $(MUTANT_BUILD)/lost_preload/obj $(TOP_BENCH_FILES) tests/unit/tb_lost_preload.sv \
	    > $(MUTANT_BUILD)/lost_preload/build.log 2>&1 || { tail -20 $(MUTANT_BUILD)/lost_preload/build.log; exit 1; }
	$(MUTANT_BUILD)/lost_preload/obj/Vtb_lost_preload +test=lost_saturation +seed=13 \
	    > $(MUTANT_BUILD)/lost_preload/verilator.log 2>&1; \
	    grep -qx "BENCH PASS" $(MUTANT_BUILD)/lost_preload/verilator.log \
	    || { tail -20 $(MUTANT_BUILD)/lost_preload/verilator.log; exit 1; }
	@for log in simulator verilator; do sed -n "s/^lost_saturation: /$$log: /p" $(MUTANT_BUILD)/lost_preload/$$log.log; done

lost-preload-selftest: simulator-set $(MUTANT_BUILD)/tcu_packer_103.sv
	$(SIMULATE) --timescale 1ns/1ps $(subst rtl/tcu_packer.sv,$(MUTANT_BUILD)/tcu_packer_103.sv,$(TOP_BENCH_FILES)) \
	    tests/unit/tb_lost_preload.sv --top tb_lost_preload --seed 1 +test=lost_saturation +seed=13 \
	    > $(MUTANT_BUILD)/lost_preload_103.log 2>&1 || true
	$(call failed_on_survivor,$(MUTANT_BUILD)/lost_preload_103.log,register 0005 reads,the run lost_saturation)

# The flow at full size through routing and the final layout, the early sign-off, the floorplan and
# scan targets, the sign-off command's constraint, layout and slack checks on the routed design, and
# the ECO 1 reserve on the parasitics of those checks, and the equivalence of the routed netlist to the
# RTL. A sign-off miss fails unless signoff/pending lists it.
flow-check: grt placed-def final
	$(MAKE) --no-print-directory SIGNOFF_OUT=build/signoff_layout_$(VARIANT) check-floorplan-selftest check-floorplan \
	    check-targets-selftest check-targets scan-check scan-check-selftest early layout-check \
	    eco1-reserve eco1-reserve-selftest equiv equiv-selftest

# The early run holds the constraints (sdc, constrained, exceptions) in every mode and corner, so the
# routed run takes only the layout and slack checks.
layout-check:
	$(SIGNOFF_ONE_AT_A_TIME) signoff run $(SIGNOFF_CONFIG) -j 8 --only placement,macros,grid,routing,slack --out build/signoff_layout_$(VARIANT)

# Both configurations side by side, each logged in build/check
both_configurations = $(MAKE) -j 1 --no-print-directory CONFIG=$(1) $(2) > build/check/$(2)_$(1).log 2>&1 \
    || { tail -30 build/check/$(2)_$(1).log; echo "$(2) of $(1) failed"; exit 1; }

function-checks-base function-checks-wide flow-checks-base flow-checks-wide:
	@mkdir -p build/check
	@$(call both_configurations,$(lastword $(subst -, ,$@)),$(subst -checks-$(lastword $(subst -, ,$@)),-check,$@))
	@tail -3 build/check/$(subst -checks-$(lastword $(subst -, ,$@)),-check,$@)_$(lastword $(subst -, ,$@)).log

function-checks: function-checks-base function-checks-wide
flow-checks: flow-checks-base flow-checks-wide

check:
	scripts/run_checks build/check \
	    unit:"$(MAKE) --no-print-directory unit" \
	    function:"$(MAKE) --no-print-directory -j 2 function-checks" \
	    eco:"$(MAKE) --no-print-directory -j 2 eco-benches wide-eco-benches" \
	    flow:"$(MAKE) --no-print-directory -j 2 flow-checks"
