# Tool commands of the checks: the simulator of the unit benches and the list of tools that CI needs.

SIMULATE = poppy sim --threads 2
CAPTURE_SIMULATOR = --command "$(SIMULATE)"
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

.PHONY: print-tool-commands
print-tool-commands:
	@echo $(TOOL_COMMANDS)
