# Tool names and options

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= /usr/local/bin/laypnr

# Synthesis: gatesyn runs tools/synth.tcl on the SYNTH_* variables
SYNTH_SCRIPT = $(TOOLS_DIR)/synth.tcl
SYNTH_RUN    = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# ECO patch: gatesyn maps the changed logic onto the spare kinds
ECO_MAP_RUN = $(SYNTH_EXE) $(TOOLS_DIR)/eco_map.tcl

# Layout: the flow runs laypnr in place of openroad, with hooks of its own
# commands before global placement and before global routing
FLOW_TOOLS = OPENROAD_EXE=$(PNR_EXE) PRE_GLOBAL_PLACE_TCL=$(TOOLS_DIR)/scan_enable_layers.tcl \
  PRE_GLOBAL_ROUTE_TCL=$(TOOLS_DIR)/clock_trunk_layers.tcl CTS_ARGS="$(CTS_TOOL_ARGS)"

# Clock trees: laypnr's tree builder spends skew on timing unless -max_skew
# bounds it, so the bound is given in picoseconds
CTS_MAX_SKEW := 12
CTS_TOOL_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew $(CTS_MAX_SKEW)

# Scripts of the project, run in the layout tool, and its own report of
# failing paths for the placed checks
PNR_RUN = $(PNR_EXE) -no_init -exit
export CHECK_PATH_REPORT = $(TOOLS_DIR)/failing_paths.tcl

# Fail where the constraints name an object that the layout tool does not find
SDC_MISS_PATTERN = WARNING STA-03(49|51|54|61|63|66)
no_sdc_misses = ! grep -E '$(SDC_MISS_PATTERN)' $(1)
