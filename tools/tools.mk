# Tool commands of the build; no other file names the tools.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR

# Synthesis: gatesyn, run from the project's root (arguments: netlist, report folder, RTL files)
SYNTHESIZE = gatesyn --run-record $(BUILD)/synth/run.json tools/synth.tcl
SYNTHESIZE_IN = gatesyn --run-record $(1)/run.json tools/synth.tcl
# A changed module alone, mapped onto the spare kinds (arguments: netlist, report folder, module, SDC, RTL files)
SYNTHESIZE_SPARES = gatesyn --run-record $(1)/run.json tools/synth_spares.tcl

# Layout: OpenROAD-flow-scripts with laypnr as its OpenROAD
LAYOUT_EXE = /usr/local/bin/laypnr

# laypnr's own steps: its tree builder spends skew on timing unless -max_skew bounds it (ps), and
# after detailed routing it repairs setup and hold on extracted parasitics (tools/routed_repair.tcl)
# to these margins (ps).
CTS_TOOL_ARGS = -max_skew 20
ROUTED_SETUP_MARGIN = 15
ROUTED_HOLD_MARGIN = 8

# OpenROAD extracts the routed layout with OpenRCX (flow/rcx_extract.tcl) for the final report and,
# where RCX_HOLD_REPAIR is set, for a last hold repair after the routed repair.
EXTRACTION = openroad -no_init -no_splash -threads 4 -exit

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(abspath $(BUILD)) \
    OPENROAD_EXE=$(LAYOUT_EXE) PROJECT_DIR=$(CURDIR) TCU_NETLIST=$(abspath $(NETLIST)) \
    CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/routed_repair.tcl \
    ROUTED_SETUP_MARGIN=$(ROUTED_SETUP_MARGIN) ROUTED_HOLD_MARGIN=$(ROUTED_HOLD_MARGIN) \
    EXTRACTION_COMMAND="$(EXTRACTION)"

# The flow in the build folder of an ECO revision (arguments: folder, revision, netlist, and the
# settings file when it is not the base's)
FLOW_IN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(or $(4),flow/config.mk) WORK_HOME=$(abspath $(1)) FLOW_VARIANT=$(2) \
    OPENROAD_EXE=$(LAYOUT_EXE) PROJECT_DIR=$(CURDIR) TCU_NETLIST=$(abspath $(3)) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" \
    EXTRACTION_COMMAND="$(EXTRACTION)"

# Our own layout scripts (OpenROAD Tcl) run in laypnr, which reads the flow's databases.
LAYOUT = $(LAYOUT_EXE) -threads 8 -exit

# Pictures: laypnr draws none, so OpenROAD renders the DEF.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

TOOL_VERSIONS = gatesyn --version; laypnr -version; openroad -version; signoff --version
