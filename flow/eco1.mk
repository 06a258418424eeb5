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
# and patched there, so the release 1.0 files never change. The patched
# files are then copied into place by content, so that a file whose
# content is unchanged keeps its date and nothing made from it is redone.
ECO1_STAMP := $(ECO1_SOURCE)/patched.txt
$(ECO1_STAMP): $(SOURCE_RTL_FILES) $(wildcard model/*.sv tb/*.sv tb/*.svh) $(ECO1_PATCHES) design.json
	rm -rf $(ECO1)/fresh
	mkdir -p $(ECO1)/fresh $(ECO1_SOURCE)
	cp -r rtl model tb design.json $(ECO1)/fresh/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1)/fresh -p1 --no-backup-if-mismatch < $$patch; done
	rsync -r --checksum --delete --exclude patched.txt $(ECO1)/fresh/ $(ECO1_SOURCE)/
	rm -rf $(ECO1)/fresh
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
ECO1_RTL_FILES = $(addprefix $(ECO1_SOURCE)/,$(SOURCE_RTL_FILES))
$(ECO1_RTL_FILES): $(ECO1_STAMP) ;
eco1-synth: $(ECO1_NETLIST)
$(ECO1_NETLIST): $(ECO1_RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl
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
ECO1_START := $(BUILD)/results/asap7/kamet_ntl/base/6_final.odb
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

# A check that runs on the ECO's results names them as its RESULTS, and
# then takes the final stage as built
ifneq ($(RESULTS),$(ECO1_RESULTS))
$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/5_route.odb
	rm -f $(ECO1_RESULTS)/6_*
	$(ECO1_ORFS) do-finish
	$(ECO1_ORFS) do-gds
endif

# The project's checks on the ECO's database, in a folder of their own.
# The floorplan is release 1.0's, which the utilization check reads.
ECO1_CHECKS := $(CURDIR)/build/checks_eco1
ECO1_CHECK_VARS = RESULTS=$(ECO1_RESULTS) CHECKS=$(ECO1_CHECKS) RTL_FILES="$(addprefix build/eco1/source/,$(SOURCE_RTL_FILES))"

.PHONY: eco1-own-checks eco1-equivalence
eco1-own-checks: $(ECO1_RESULTS)/6_final.gds
	ln -sf ../base/2_1_floorplan.odb $(ECO1_RESULTS)/2_1_floorplan.odb
	$(MAKE) --no-print-directory own-checks $(ECO1_CHECK_VARS)

# Equivalence of the ECO's netlist with the patched RTL. The hints are
# the inner stages of the synthesis of that RTL.
eco1-equivalence: $(ECO1_RESULTS)/6_final.gds $(ECO1_NETLIST)
	$(MAKE) --no-print-directory $(ECO1_CHECKS)/netlist/6_final.v $(ECO1_CHECKS)/chains_6_final.txt $(ECO1_CHECK_VARS)
	mkdir -p $(ECO1_CHECKS)/pending
	rm -f $(ECO1_CHECKS)/pending/equivalence.txt
	EQUIV_TOP=$(TOP) EQUIV_RTL="$(ECO1_RTL_FILES)" EQUIV_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	  EQUIV_STAGES=$(ECO1_SYNTH)/stages EQUIV_CLOCKS="clk_core rx_fclk0 rx_fclk1 tx_clk hk_clk" \
	  EQUIV_HOLD="scan_en=0" EQUIV_REMOVE_PORTS=scan_out EQUIV_BUDGET_S=1800 EQUIV_THREADS=4 \
	  EQUIV_DIR=$(ECO1_CHECKS)/equivalence EQUIV_NETLIST=$(ECO1_CHECKS)/netlist/6_final.v \
	  $(EQUIV_RUN) 2>&1 | tee $(ECO1_CHECKS)/equivalence.log || \
	  { echo "equivalence  ECO 1 netlist not proved equal to the patched RTL" > $(ECO1_CHECKS)/pending/equivalence.txt; exit 1; }

# The ECO from its start: the patched copy, its synthesis, the ECO stage
# and the final stage
.PHONY: eco1-build eco1-signoff
eco1-build:
	rm -rf $(ECO1) $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS)
	$(MAKE) --no-print-directory eco1-source eco1-synth
	$(MAKE) --no-print-directory eco1-finish

# Sign-off of release 1.1, and the project's checks on its database
ECO1_SIGNOFF_ARGS ?=
eco1-signoff: eco1-build
	status=0; \
	signoff run signoff/kamet_ntl_eco1.toml $(ECO1_SIGNOFF_ARGS) --out build/signoff/eco1 || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	exit $$status

# Hand-off views of release 1.1 from the ECO's database, and of release
# 1.0, each in a folder of its own (make handoff gives release 2.1's)
.PHONY: handoff-1.1 handoff-1.0
handoff-1.1: $(ECO1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff-views RESULTS=$(ECO1_RESULTS) HANDOFF=$(CURDIR)/build/handoff_1_1

handoff-1.0:
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(CURDIR)/build/handoff_1_0

# Continuous integration: the ECO on the routed design of the flow, and
# the equivalence proof of its netlist
.PHONY: eco1-ci
eco1-ci:
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory eco1-build
	$(MAKE) --no-print-directory eco1-equivalence
