# Tool commands of the build; no other file names the tools.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR

# Synthesis: gatesyn, run from the project's root (arguments: netlist, report folder, RTL files)
SYNTHESIZE = gatesyn --run-record $(BUILD)/synth/run.json tools/synth.tcl

# Floorplan and placement: OpenROAD-flow-scripts with laypnr as its OpenROAD
LAYOUT_EXE = /usr/local/bin/laypnr
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(BUILD)) \
    OPENROAD_EXE=$(LAYOUT_EXE) PROJECT_DIR=$(CURDIR) TCU_NETLIST=$(abspath $(NETLIST))

# Our own layout scripts (OpenROAD Tcl) run in laypnr, which reads the flow's databases.
LAYOUT = $(LAYOUT_EXE) -threads 8 -exit

# Pictures: laypnr draws none, so OpenROAD renders the DEF.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

TOOL_VERSIONS = gatesyn --version; laypnr -version; openroad -version; signoff --version
