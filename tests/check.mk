# Checks that CI runs, included from the top Makefile. scripts/run_checks runs each named step,
# keeps its log under build/check and ends with the count of passed and failed steps.

.PHONY: check unit trigger-unit capture-unit function-check flow-check layout-check

# Unit benches
trigger-unit: simulator-set
	@mkdir -p build/unit
	$(SIMULATE) -f tests/unit/tb_trigger.f --top tb_trigger --seed 1 > build/unit/trigger.log 2>&1; \
	    grep -qx "1 passed, 0 failed" build/unit/trigger.log || { tail -20 build/unit/trigger.log; exit 1; }
	@grep "^FIGURE" build/unit/trigger.log

capture-unit:
	$(PYTHON) tests/unit/capture_tests.py $(CAPTURE_SIMULATOR)

unit: top-lint link-unit xcheck xcheck-selftest trigger-unit capture-unit

# Function checks of the sign-off command: bench, mutants and coverage on the RTL
function-check:
	signoff run signoff/tcu.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff_function

# The flow at full size through routing and the final layout, the early sign-off, the floorplan and
# scan targets, the sign-off command's constraint, layout and slack checks on the routed design, and
# the ECO 1 reserve on the parasitics of those checks, and the equivalence of the routed netlist to the
# RTL. A sign-off miss fails unless signoff/pending lists it.
flow-check: grt placed-def final
	$(MAKE) --no-print-directory SIGNOFF_OUT=build/signoff_layout check-floorplan-selftest check-floorplan \
	    check-targets-selftest check-targets scan-check scan-check-selftest early layout-check \
	    eco1-reserve eco1-reserve-selftest equiv equiv-selftest

# The early run holds the constraints (sdc, constrained, exceptions) in every mode and corner, so the
# routed run takes only the layout and slack checks.
layout-check:
	signoff run signoff/tcu.toml -j 8 --only placement,macros,grid,routing,slack --out build/signoff_layout

check:
	scripts/run_checks build/check \
	    unit:"$(MAKE) --no-print-directory unit" \
	    function:"$(MAKE) --no-print-directory function-check" \
	    eco:"$(MAKE) --no-print-directory eco-benches" \
	    flow:"$(MAKE) --no-print-directory flow-check"
