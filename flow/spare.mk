# Release 2.2: release 2.1 with spare cells, and the metal-only ECO stage
# rehearsed on a test change

# The spare grade builds release 2.1's sources with spare islands in the
# layout (GRADE=1300_spare, under build/grade1300_spare)
GRADE_2_2     := 1300_spare
GRADE_2_2_DIR  = $(CURDIR)/build/grade$(GRADE_2_2)

# Rehearsal sources
# The test change and its test are patches on a copy of release 2.1's
# sources, so that no released file changes. The change never ships.
REHEARSAL         := $(GRADE_2_2_DIR)/rehearsal
REHEARSAL_SOURCE  := $(REHEARSAL)/source
REHEARSAL_SYNTH   := $(REHEARSAL)/synth
REHEARSAL_NETLIST := $(REHEARSAL_SYNTH)/kamet_ntl.v
REHEARSAL_PATCHES := eco/rehearsal_rtl.patch $(wildcard eco/rehearsal_test.patch)
REHEARSAL_STAMP   := $(REHEARSAL_SOURCE)/patched.txt
REHEARSAL_DESIGN  := $(REHEARSAL)/design.json
REHEARSAL_DEFINES := KAMET_CORE_PERIOD_PS=769 KAMET_SRAM_CLOCK_GATES=1

$(REHEARSAL_STAMP): $(ECO1_STAMP) $(REHEARSAL_PATCHES)
	rm -rf $(REHEARSAL_SOURCE)
	mkdir -p $(REHEARSAL_SOURCE)
	cp -r $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/model $(ECO1_SOURCE)/tb $(REHEARSAL_SOURCE)/
	cp tb/kamet_grade_cases_tb.sv $(REHEARSAL_SOURCE)/tb/
	for patch in $(REHEARSAL_PATCHES); do patch -d $(REHEARSAL_SOURCE) -p1 --no-backup-if-mismatch < $$patch; done
	sha256sum $(REHEARSAL_PATCHES) > $@

# Design description of the copy: release 2.2's, with its files moved
$(REHEARSAL_DESIGN): $(REHEARSAL_STAMP) $(GRADE_2_2_DIR)/design.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  move = lambda files: [f.replace("build/eco1/source/", sys.argv[3] + "/") for f in files]; \
	  d["files"] = move(d["files"]); d["bench"]["files"] = move(d["bench"]["files"]); \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(GRADE_2_2_DIR)/design.json $@ \
	  $(patsubst $(CURDIR)/%,%,$(REHEARSAL_SOURCE))

.PHONY: rehearsal-source rehearsal-synth
rehearsal-source: $(REHEARSAL_DESIGN)

# Synthesis of the patched copy with the same script and settings as the
# release: the equivalence reference of the ECO, and the logic that the
# change needs
REHEARSAL_RTL_FILES = $(addprefix $(REHEARSAL_SOURCE)/,$(SOURCE_RTL_FILES))
rehearsal-synth: $(REHEARSAL_NETLIST)
$(REHEARSAL_NETLIST): $(REHEARSAL_STAMP) $(wildcard constraints/*.sdc) tools/synth.tcl
	mkdir -p $(REHEARSAL_SYNTH)
	KAMET_GRADE=$(GRADE_2_2) \
	SYNTH_TOP=$(TOP) \
	SYNTH_FILES="$(REHEARSAL_RTL_FILES)" \
	SYNTH_PARAMETERS="$(if $(NUM_CPORTS),NUM_CPORTS=$(NUM_CPORTS))" \
	SYNTH_DEFINES="$(REHEARSAL_DEFINES)" \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_KEEP_MODULES="kamet_rx_capture kamet_tx_launch kamet_reg_port" \
	SYNTH_LEAK_PRICE=0.04 \
	SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_SDC_DIR=$(SDC_DIR) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_RESULTS=$(REHEARSAL_SYNTH) \
	SYNTH_REPORTS=$(REHEARSAL_SYNTH) \
	$(SYNTH_RUN) 2>&1 | tee $(REHEARSAL_SYNTH)/synth.log

# Start of the frozen comparison
# Release 2.2 must take release 2.1's place, so its sign-off compares
# ports, pins and outline with release 2.1's final DEF, built here if it
# is missing.
RELEASE_2_1_DEF := $(GRADE_2_1_DIR)/flow/results/asap7/kamet_ntl/base/6_final.def

.PHONY: release-2.1-def
release-2.1-def:
	test -s $(RELEASE_2_1_DEF) || { $(MAKE) --no-print-directory GRADE=1180 eco1-source && \
	  $(MAKE) --no-print-directory GRADE=$(GRADE_2_1) grade-source && $(MAKE) --no-print-directory GRADE=$(GRADE_2_1) finish; }

# Sign-off of release 2.2 from a clean build: synthesis, layout with the
# spare cells, the whole sign-off run, the project's checks and the
# equivalence of the final netlist
SPARE_SIGNOFF_ARGS ?=

.PHONY: signoff-2.2
signoff-2.2: release-2.1-def
	$(MAKE) --no-print-directory GRADE=1180 eco1-source
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_2) grade-source
	rm -rf $(GRADE_2_2_DIR)/flow $(GRADE_2_2_DIR)/checks
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_2) place-check
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_2) finish
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_2) route-check
	status=0; \
	signoff run signoff/kamet_ntl_1300_spare.toml $(SPARE_SIGNOFF_ARGS) --out build/signoff/grade1300_spare || status=1; \
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_2) own-checks || status=1; \
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_2) EQUIV_STAGE=6_final equivalence || status=1; \
	exit $$status

# Hand-off views of release 2.2 from its final results (make handoff
# gives release 2.3's)
.PHONY: handoff-2.2
handoff-2.2:
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_2) handoff-views HANDOFF=$(CURDIR)/build/handoff_2_2

# Metal-only ECO stage, rehearsed on the test change
# The patch is computed from the final netlist of release 2.2 and the
# patched synthesis (flow/spare_eco_patch.mk), then made on the spares of
# release 2.2's final database. Its final stage writes DEF, netlist, SPEF
# and GDS as the release's does, under the flow variant rehearsal.
-include flow/spare_eco_patch.mk

SPARE_RESULTS      := $(GRADE_2_2_DIR)/flow/results/asap7/kamet_ntl/base
REHEARSAL_RESULTS  := $(GRADE_2_2_DIR)/flow/results/asap7/kamet_ntl/rehearsal
REHEARSAL_LOGS     := $(GRADE_2_2_DIR)/flow/logs/asap7/kamet_ntl/rehearsal
REHEARSAL_REPORTS  := $(GRADE_2_2_DIR)/flow/reports/asap7/kamet_ntl/rehearsal
REHEARSAL_PATCH    := $(REHEARSAL)/patch
REHEARSAL_CHECKS   := $(REHEARSAL)/checks

$(REHEARSAL_PATCH)/patch.tcl: $(REHEARSAL_PATCH)/patch.json flow/json_to_tcl.py
	python3 flow/json_to_tcl.py $< $@

REHEARSAL_ENV = SLOW_ECO_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_ECO_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" \
  ECO_START=$(SPARE_RESULTS)/6_final.odb ECO_OUTPUT=$(REHEARSAL_RESULTS)/5_route.odb \
  ECO_PATCH=$(REHEARSAL_PATCH)/patch.tcl ECO_SDC=$(CURDIR)/constraints/kamet_ntl_func.sdc \
  ECO_RC=$(CURDIR)/flow/set_rc.tcl ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  ECO_DRC_REPORT=$(REHEARSAL_REPORTS)/5_route_drc.rpt ECO_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  KAMET_GRADE=$(GRADE_2_2)

.PHONY: rehearsal rehearsal-finish
rehearsal: $(REHEARSAL_RESULTS)/5_route.odb
$(REHEARSAL_RESULTS)/5_route.odb: $(SPARE_RESULTS)/6_final.odb $(REHEARSAL_PATCH)/patch.tcl flow/spare_eco.tcl
	mkdir -p $(REHEARSAL_RESULTS) $(REHEARSAL_LOGS) $(REHEARSAL_REPORTS)
	$(REHEARSAL_ENV) $(PNR_RUN) flow/spare_eco.tcl 2>&1 | tee $(REHEARSAL_LOGS)/5_eco.log || { rm -f $@; exit 1; }
	cp $(SPARE_RESULTS)/5_route.sdc $(REHEARSAL_RESULTS)/5_route.sdc

# The final stage runs the flow of the spare grade under the variant
rehearsal-finish: $(REHEARSAL_RESULTS)/5_route.odb
	rm -f $(REHEARSAL_RESULTS)/6_*
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_2) rehearsal-final

.PHONY: rehearsal-final
rehearsal-final:
	$(ORFS) FLOW_VARIANT=rehearsal do-finish
	$(ORFS) FLOW_VARIANT=rehearsal do-gds

# Cells and wires that the ECO changed against release 2.2's final DEF:
# no cell may be added, removed, moved or resized
.PHONY: rehearsal-changes def-changes-bad
rehearsal-changes:
	python3 scripts/def_changes.py --metal-only --start $(SPARE_RESULTS)/6_final.def \
	  --final $(REHEARSAL_RESULTS)/6_final.def | tee $(REHEARSAL_LOGS)/def_changes.log

# The comparison must fail on a layout with a moved cell
def-changes-bad:
	! python3 scripts/def_changes.py --metal-only --start tests/cases/def_start.def \
	  --final tests/cases/def_moved_cell.def > $(CURDIR)/build/def_changes_bad.log 2>&1
	grep -F "FAIL not metal-only: 0 cells added, 0 removed, 1 moved" $(CURDIR)/build/def_changes_bad.log
	@echo "def-changes-bad: the comparison failed on the moved cell, as it must"

# The project's checks on the rehearsal's database, in a folder of its own.
# The floorplan is release 2.2's, which the utilization check reads.
REHEARSAL_CHECK_VARS = GRADE=$(GRADE_2_2) RESULTS=$(REHEARSAL_RESULTS) CHECKS=$(REHEARSAL_CHECKS) \
  RTL_FILES="$(REHEARSAL_RTL_FILES)"

.PHONY: rehearsal-own-checks rehearsal-equivalence
rehearsal-own-checks:
	ln -sf ../base/2_1_floorplan.odb $(REHEARSAL_RESULTS)/2_1_floorplan.odb
	$(MAKE) --no-print-directory own-checks $(REHEARSAL_CHECK_VARS)

# Equivalence of the ECO's netlist with the patched RTL. The hints are
# the inner stages of the synthesis of that RTL and of release 2.2's:
# with the first alone the proof found no relation between the registers
# and ended without an answer.
rehearsal-equivalence: $(REHEARSAL_NETLIST)
	$(MAKE) --no-print-directory $(REHEARSAL_CHECKS)/netlist/6_final.v $(REHEARSAL_CHECKS)/chains_6_final.txt $(REHEARSAL_CHECK_VARS)
	mkdir -p $(REHEARSAL_CHECKS)/pending
	rm -f $(REHEARSAL_CHECKS)/pending/equivalence.txt
	EQUIV_TOP=$(TOP) EQUIV_RTL="$(REHEARSAL_RTL_FILES)" EQUIV_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	  EQUIV_STAGES="$(REHEARSAL_SYNTH)/stages $(GRADE_2_2_DIR)/flow/synth/stages" EQUIV_CLOCKS="clk_core rx_fclk0 rx_fclk1 tx_clk hk_clk" \
	  EQUIV_HOLD="scan_en=0" EQUIV_REMOVE_PORTS=scan_out EQUIV_BUDGET_S=1800 EQUIV_THREADS=4 \
	  EQUIV_DEFINES="$(REHEARSAL_DEFINES)" \
	  EQUIV_DIR=$(REHEARSAL_CHECKS)/equivalence EQUIV_NETLIST=$(REHEARSAL_CHECKS)/netlist/6_final.v \
	  $(EQUIV_RUN) 2>&1 | tee $(REHEARSAL_CHECKS)/equivalence.log || \
	  { echo "equivalence  rehearsal netlist not proved equal to the patched RTL" > $(REHEARSAL_CHECKS)/pending/equivalence.txt; exit 1; }

# The rehearsal from release 2.2's final database: the patched copy, its
# synthesis, the patch, the ECO stage and the final stage
.PHONY: rehearsal-build rehearsal-signoff rehearsal-ci
rehearsal-build:
	rm -rf $(REHEARSAL) $(REHEARSAL_RESULTS) $(REHEARSAL_LOGS) $(REHEARSAL_REPORTS)
	$(MAKE) --no-print-directory rehearsal-source rehearsal-synth
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_2) $(GRADE_2_2_DIR)/checks/netlist/6_final.v
	$(MAKE) --no-print-directory eco-patch
	$(MAKE) --no-print-directory rehearsal-finish
	$(MAKE) --no-print-directory rehearsal-changes

# Sign-off of the rehearsal on its own configuration, the project's checks
# on its database and the equivalence of its netlist with the patched RTL
REHEARSAL_SIGNOFF_ARGS ?=
rehearsal-signoff: rehearsal-build
	status=0; \
	signoff run signoff/kamet_ntl_1300_spare_rehearsal.toml $(REHEARSAL_SIGNOFF_ARGS) --out build/signoff/rehearsal || status=1; \
	$(MAKE) --no-print-directory rehearsal-own-checks || status=1; \
	$(MAKE) --no-print-directory rehearsal-equivalence || status=1; \
	exit $$status

# Continuous integration: the rehearsal on the routed design of the flow
# and the equivalence proof of its netlist. rehearsal-ci-build stops
# before the proof, so that CI can run the proof as a step of its own.
.PHONY: rehearsal-ci-build
rehearsal-ci-build:
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_2) finish
	$(MAKE) --no-print-directory rehearsal-build

rehearsal-ci: rehearsal-ci-build
	$(MAKE) --no-print-directory rehearsal-equivalence
