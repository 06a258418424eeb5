# Release 1.1: layout ECO on the routed release 1.0 design

ECO1         := $(CURDIR)/build/eco1
ECO1_SOURCE  := $(ECO1)/source
ECO1_SYNTH   := $(ECO1)/synth
ECO1_NETLIST := $(ECO1_SYNTH)/kamet_ntl.v
ECO1_RESULTS := $(BUILD)/results/asap7/kamet_ntl/eco1
ECO1_LOGS    := $(BUILD)/logs/asap7/kamet_ntl/eco1
ECO1_REPORTS := $(BUILD)/reports/asap7/kamet_ntl/eco1
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_test.patch

# Patched copy of the sources
# The RTL, the reference model and the testbench are copied as they stand
# and patched there, so the release 1.0 files never change.
ECO1_STAMP := $(ECO1_SOURCE)/patched.txt
$(ECO1_STAMP): $(RTL_FILES) $(wildcard model/*.sv tb/*.sv tb/*.svh) $(ECO1_PATCHES) design.json
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl model tb design.json $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch < $$patch; done
	sha256sum $(ECO1_PATCHES) > $@

# Design description of the copy, for its sign-off
ECO1_DESIGN := $(ECO1)/design.json
$(ECO1_DESIGN): $(ECO1_STAMP)
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  move = lambda files: ["build/eco1/source/" + f if f.split("/")[0] in ("rtl", "model", "tb") else f for f in files]; \
	  d["files"] = move(d["files"]); d["bench"]["files"] = move(d["bench"]["files"]); \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@

.PHONY: eco1-source eco1-synth
eco1-source: $(ECO1_DESIGN)

# Synthesis of the copy: the equivalence reference of the ECO, and the
# logic that the change needs by synthesis
ECO1_RTL_FILES = $(addprefix $(ECO1_SOURCE)/,$(RTL_FILES))
eco1-synth: $(ECO1_NETLIST)
$(ECO1_NETLIST): $(ECO1_STAMP) $(wildcard constraints/*.sdc) tools/synth.tcl
	mkdir -p $(ECO1_SYNTH)
	SYNTH_TOP=$(TOP) \
	SYNTH_FILES="$(ECO1_RTL_FILES)" \
	SYNTH_PARAMETERS="$(if $(NUM_CPORTS),NUM_CPORTS=$(NUM_CPORTS))" \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_KEEP_MODULES="kamet_rx_capture kamet_tx_launch kamet_reg_port" \
	SYNTH_LEAK_PRICE=0.04 \
	SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_SDC_DIR=$(SDC_DIR) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_RESULTS=$(ECO1_SYNTH) \
	SYNTH_REPORTS=$(ECO1_SYNTH) \
	$(SYNTH_RUN) 2>&1 | tee $(ECO1_SYNTH)/synth.log

# ECO stage on the routed release 1.0 design
ECO1_START := $(RESULTS)/6_final.odb
ECO1_ENV = SLOW_ECO_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_ECO_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" \
  ECO_START=$(ECO1_START) ECO_OUTPUT=$(ECO1_RESULTS)/5_route.odb ECO_REGISTERS=$(ECO1_SYNTH)/registers.tsv \
  ECO_SDC=$(CURDIR)/constraints/kamet_ntl_func.sdc ECO_RC=$(CURDIR)/flow/set_rc.tcl \
  ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_DRC_REPORT=$(ECO1_REPORTS)/5_route_drc.rpt \
  ECO_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: eco1
eco1: $(ECO1_RESULTS)/5_route.odb
$(ECO1_RESULTS)/5_route.odb: $(ECO1_START) $(ECO1_NETLIST) flow/eco1.tcl
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS)
	$(ECO1_ENV) $(PNR_RUN) flow/eco1.tcl 2>&1 | tee $(ECO1_LOGS)/5_eco1.log || { rm -f $@; exit 1; }
	cp $(RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc

# Final stage of the ECO: fill, reports, DEF, netlist, SPEF and GDS, as for
# release 1.0
ECO1_ORFS = $(ORFS) FLOW_VARIANT=eco1
ECO1_FINAL := $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.gds

.PHONY: eco1-finish
eco1-finish: $(ECO1_RESULTS)/6_final.gds
$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/5_route.odb
	rm -f $(ECO1_RESULTS)/6_*
	$(ECO1_ORFS) do-finish
	$(ECO1_ORFS) do-gds
