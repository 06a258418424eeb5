# Kamet-NTL build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
TOOLS_DIR := $(CURDIR)/tools
include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Grade: 1180 builds releases 1.0 and 1.1 under build/, and every other
# grade of the grade table (constraints/kamet_ntl_grade.sdc) builds from the
# release 1.1 sources under build/gradeGRADE (flow/grade.mk): 1300 release
# 2.0, 1300_lp release 2.1, 1300_spare release 2.2 and c16 release 3.0, the
# 16-CPort derivative. The constraints and the flow settings read the grade
# from the environment.
GRADE ?= 1180
export KAMET_GRADE := $(GRADE)
include flow/grade_table.mk
GRADE_BUILD := $(CURDIR)/build$(if $(filter-out 1180,$(GRADE)),/grade$(GRADE))

BUILD   := $(GRADE_BUILD)/flow
SIGNOFF_NAME := kamet_ntl$(if $(filter-out 1180,$(GRADE)),_$(GRADE))
RESULTS := $(BUILD)/results/asap7/kamet_ntl/base
REPORTS := $(BUILD)/reports/asap7/kamet_ntl/base
LOGS    := $(BUILD)/logs/asap7/kamet_ntl/base

# Design sources and constraints
TOP       := kamet_ntl
SOURCE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES ?= $(SOURCE_RTL_FILES)

# Every grade but 1180 builds a patched copy of the sources that the grade
# table names: the release 1.1 copy that the ECO 1 rules lay out under
# build/eco1/source, or the fix 1 copy under build/fix1/source. The grade
# table also gives defines: the core period (for the lane restart gap), the
# SRAM clock gates where the grade has them, and the CPort count where it
# is not the RTL's default of 20. Releases 2.0 to 2.2 thus build as they
# did before the table gave the CPort count.
ifneq ($(GRADE),1180)
RTL_FILES := $(addprefix build/$(GRADE_SOURCES)/source/,$(SOURCE_RTL_FILES))
GRADE_DEFINES := KAMET_CORE_PERIOD_PS=$(GRADE_PERIOD)$(if $(filter 1,$(GRADE_SRAM_GATES)), KAMET_SRAM_CLOCK_GATES=1)$(if $(filter-out 20,$(GRADE_CPORTS)), KAMET_NUM_CPORTS=$(GRADE_CPORTS))
endif

FLOW_SDC  ?= $(CURDIR)/constraints/kamet_ntl_flow.sdc
SDC_DIR   := /opt/signoff

# Leave NUM_CPORTS empty to build the RTL default
NUM_CPORTS ?=

# Results repeat exactly only at one thread count, so the environment can't
# change it. Give THREADS on make's command line for a trial run.
THREADS := 8

# Cells in three threshold voltages, at the slow, fast and typical corners
VTS := RVT LVT SLVT
corner_libs = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib

# Cells kept out of the netlist: the platform's small cells, scan flops and
# clock gates (inserted later), and every flip-flop or latch without a scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Synthesis
NETLIST := $(BUILD)/synth/kamet_ntl.v

.PHONY: synth
synth: $(NETLIST)

# Rebuild when the CPort count given to synthesis changes
PARAMETER_STAMP := $(BUILD)/synth/parameters.txt
$(PARAMETER_STAMP): FORCE
	mkdir -p $(dir $@)
	echo "$(strip NUM_CPORTS=$(NUM_CPORTS) $(GRADE_DEFINES))" | cmp -s - $@ || echo "$(strip NUM_CPORTS=$(NUM_CPORTS) $(GRADE_DEFINES))" > $@

.PHONY: FORCE
FORCE:

$(NETLIST): $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl $(PARAMETER_STAMP)
	mkdir -p $(BUILD)/synth
	SYNTH_TOP=$(TOP) \
	SYNTH_FILES="$(abspath $(RTL_FILES))" \
	SYNTH_PARAMETERS="$(if $(NUM_CPORTS),NUM_CPORTS=$(NUM_CPORTS))" \
	SYNTH_DEFINES="$(GRADE_DEFINES)" \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_KEEP_MODULES="kamet_rx_capture kamet_tx_launch kamet_reg_port" \
	SYNTH_LEAK_PRICE=0.04 \
	SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_SDC_DIR=$(SDC_DIR) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_RESULTS=$(BUILD)/synth \
	SYNTH_REPORTS=$(BUILD)/synth \
	$(SYNTH_RUN) 2>&1 | tee $(BUILD)/synth/synth.log

# Layout flow through placement
FLOW_SDC_WRAPPER := $(BUILD)/kamet_ntl_flow.sdc
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) \
  SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(FLOW_SDC_WRAPPER) CLOCKED_SDC=$(FLOW_SDC_WRAPPER) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE)" $(FLOW_TOOLS)
ORFS_KEEP_SYNTH = -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# The constraints source their neighbours by their own path, so the flow gets
# a one-line file that sources them where they stand.
$(FLOW_SDC_WRAPPER): $(FLOW_SDC)
	mkdir -p $(BUILD)
	echo "source $(FLOW_SDC)" > $@

# A new netlist restarts the layout, which the flow would else keep because
# it is told to take the copied netlist as up to date. The copy keeps the
# netlist's time, so it is touched, or it would stay older than the
# constraints' wrapper and restart the layout on every call while the
# routed stages still counted as up to date.
$(RESULTS)/1_2_yosys.v: $(NETLIST) $(FLOW_SDC_WRAPPER)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*
	$(ORFS) do-yosys
	touch $@

.PHONY: floorplan place cts grt route finish
floorplan: $(RESULTS)/1_2_yosys.v
	$(ORFS) $(ORFS_KEEP_SYNTH) floorplan

place: $(RESULTS)/1_2_yosys.v
	$(ORFS) $(ORFS_KEEP_SYNTH) place

cts: $(RESULTS)/1_2_yosys.v
	$(ORFS) $(ORFS_KEEP_SYNTH) cts

grt: $(RESULTS)/1_2_yosys.v
	$(ORFS) $(ORFS_KEEP_SYNTH) grt

# Routed repair stage. It starts again from the router's result each time, and
# hands the final stage its result as the routed design.
ROUTED_ODB := $(RESULTS)/5_3_fillcell.odb
REPAIR_ODB    := $(RESULTS)/5_4_repair.odb

route: $(ROUTED_ODB)
$(ROUTED_ODB): $(RESULTS)/1_2_yosys.v
	$(ORFS) $(ORFS_KEEP_SYNTH) route

# The routed repair centres the transmit lanes with the tree hook's delay cell
FORWARD_SETTINGS := $(shell sed -n 's/^export \(FORWARD_DELAY_[A-Z]*\) *= *\([^ ]*\)$$/\1=\2/p' flow/config.mk)

REPAIR_ENV = $(FORWARD_SETTINGS) SLOW_REPAIR_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_REPAIR_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" \
  REPAIR_INPUT=$(REPAIR_ODB) REPAIR_OUTPUT=$(REPAIR_ODB) REPAIR_RC=$(CURDIR)/flow/set_rc.tcl \
  REPAIR_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules REPAIR_REPORTS=$(REPORTS) REPAIR_THREADS=$(THREADS) \
  REPAIR_SETUP_MARGIN=10 REPAIR_HOLD_MARGIN=8 PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS="$(DONT_USE)" \
  FILL_CELLS="$(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))"

# Each sign-off mode gets a round: setup and hold in the functional mode,
# hold alone in scan shift, whose clocks are slow.
REPAIR_ROUNDS := func:setup,hold scan_shift:hold

.PHONY: repair
repair: $(REPAIR_ODB)
$(REPAIR_ODB): $(ROUTED_ODB) flow/repair.tcl
	rm -f $(REPORTS)/5_4_repair_*_drc.rpt
	cp $(ROUTED_ODB) $(REPAIR_ODB)
	for round in $(REPAIR_ROUNDS); do \
	  mode=$${round%%:*}; \
	  $(REPAIR_ENV) REPAIR_MODE=$$mode REPAIR_REPAIR="$${round#*:}" REPAIR_SDC=$(CURDIR)/constraints/kamet_ntl_$$mode.sdc \
	    REPAIR_DRC_REPORT=$(REPORTS)/5_4_repair_$${mode}_drc.rpt \
	    $(PNR_RUN) flow/repair.tcl 2>&1 | tee $(LOGS)/5_4_repair_$$mode.log || { rm -f $(REPAIR_ODB); exit 1; }; \
	done
	cp $(REPAIR_ODB) $(RESULTS)/5_route.odb

# Final stage: fill, reports, DEF and GDS
finish: $(REPAIR_ODB)
	$(ORFS) $(ORFS_KEEP_SYNTH) finish

# Pictures of the final layout
include flow/pictures.mk

# Stages after placement, cleaned so that a changed hook or setting takes effect
.PHONY: clean-after-place
clean-after-place:
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_* $(RESULTS)/route.guide
	rm -f $(LOGS)/4_* $(LOGS)/5_* $(LOGS)/6_* $(REPORTS)/5_*

# Checks of the placed design
PLACED_DEF := $(RESULTS)/3_place.def
CHECK_ENV = CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" CHECK_SDC=$(FLOW_SDC) \
  CHECK_RC=$(CURDIR)/flow/set_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) CHECK_REPORTS=$(REPORTS)

$(PLACED_DEF): $(RESULTS)/3_place.odb
	$(CHECK_ENV) CHECK_ODB=$< CHECK_DEF=$@ $(PNR_RUN) scripts/check_place.tcl 2>&1 | tee $(LOGS)/check_place.log
	$(call no_sdc_misses,$(LOGS)/check_place.log)

.PHONY: place-check check-floorplan check-floorplan-bad
place-check: place
	$(MAKE) --no-print-directory $(PLACED_DEF) check-floorplan
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(PLACED_DEF) --out $(GRADE_BUILD)/signoff-early

# Floorplan and scan targets on the placed design and the flow settings
FLOORPLAN_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CHECK_FLOORPLAN = CHECK_LEFS="$(FLOORPLAN_LEFS)" CHECK_NETLIST=$(RESULTS)/1_2_yosys.v CHECK_UTILIZATION=$(GRADE_UTILIZATION) \
  $(PNR_RUN) scripts/check_floorplan.tcl

check-floorplan:
	CHECK_DEF=$(PLACED_DEF) CHECK_SETTINGS=flow/config.mk $(CHECK_FLOORPLAN) 2>&1 | tee $(LOGS)/check_floorplan.log

# The placed checks must fail on constraints that name a missing port and
# leave an output untimed
.PHONY: check-place-bad
check-place-bad: $(RESULTS)/3_place.odb
	mkdir -p $(BUILD)/check_place_bad
	! $(CHECK_ENV) CHECK_SDC=$(CURDIR)/tests/cases/constraints_bad.sdc CHECK_REPORTS=$(BUILD)/check_place_bad \
	  CHECK_ODB=$< CHECK_DEF=$(BUILD)/check_place_bad/3_place.def \
	  $(PNR_RUN) scripts/check_place.tcl > $(LOGS)/check_place_bad.log 2>&1
	! $(call no_sdc_misses,$(LOGS)/check_place_bad.log)
	grep -F "unconstrained endpoint utp_rx_valid" $(LOGS)/check_place_bad.log
	@echo "check-place-bad: the placed checks failed on the bad constraints, as they must"

# Pin order for the neighbouring partitions, from the placed layout
# The 20-CPort block has one pin order for all its releases, and a grade
# with another CPort count has a page of its own.
PINS_SIZE := $(if $(filter-out 20,$(GRADE_CPORTS)),$(GRADE_CPORTS)-CPort derivative)
PINS_ENV = PINS_DOC=doc/pins$(if $(PINS_SIZE),_c$(GRADE_CPORTS)).rst PINS_TITLE="Pin order$(if $(PINS_SIZE),$(comma) $(PINS_SIZE))" \
  PINS_COMMAND="make$(if $(PINS_SIZE), GRADE=$(GRADE)) pins-doc"
comma := ,

.PHONY: pins-doc
pins-doc: $(PLACED_DEF)
	PINS_LEFS="$(FLOORPLAN_LEFS)" PINS_DEF=$(PLACED_DEF) $(PINS_ENV) $(PNR_RUN) scripts/write_pins.tcl

# The check must fail on a floorplan with a turned macro and settings that
# route signals on M8
check-floorplan-bad:
	mkdir -p $(LOGS)
	! CHECK_DEF=tests/cases/floorplan_turned_macro.def CHECK_SETTINGS=tests/cases/settings_m8.mk \
	  $(CHECK_FLOORPLAN) > $(LOGS)/check_floorplan_bad.log 2>&1
	grep -F "FAIL macro" $(LOGS)/check_floorplan_bad.log
	grep -F "FAIL MAX_ROUTING_LAYER" $(LOGS)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the check failed on the bad floorplan, as it must"

# The check must fail on the placed layout with the rail stacks of one pin
# channel taken out
.PHONY: check-floorplan-stacks-bad
check-floorplan-stacks-bad: $(PLACED_DEF)
	! CHECK_DEF=$(PLACED_DEF) CHECK_SETTINGS=flow/config.mk CHECK_EDIT=tests/cases/rail_stacks_removed.tcl \
	  $(CHECK_FLOORPLAN) > $(LOGS)/check_floorplan_stacks_bad.log 2>&1
	grep -E "FAIL [0-9]+ channel and net pairs with rails that reach no M9 strap" $(LOGS)/check_floorplan_stacks_bad.log
	@echo "$@: the check failed on tests/cases/rail_stacks_removed.tcl, as it must"

# Checks of the routed design, in both sign-off modes at every corner, with
# the kit's limit on clock slew at the typical corner
CHECK_ROUTE_ENV = CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
  SLOW_CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_CHECK_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" \
  TYPICAL_CHECK_LIBS="$(TYPICAL_LIBS) $(MACRO_LIBS)" \
  SLOW_CHECK_CORNER=SS FAST_CHECK_CORNER=FF TYPICAL_CHECK_CORNER=TT CHECK_MODES="func scan_shift" \
  CHECK_SDC_DIR=$(CURDIR)/constraints CHECK_RC=$(CURDIR)/flow/set_rc.tcl \
  CHECK_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLATFORM_DIR=$(PLATFORM_DIR) \
  CHECK_DESIGN=$(SIGNOFF_NAME) CHECK_PENDING=$(CURDIR)/tb/pending CHECK_CLOCK_SLEW_LIMIT=60 \
  CHECK_RUN="$(PNR_RUN)" CHECK_SDC_MISS_PATTERN='$(SDC_MISS_PATTERN)'

.PHONY: route-check check-route-bad
route-check: $(REPAIR_ODB)
	$(CHECK_ROUTE_ENV) CHECK_ODB=$(RESULTS)/5_route.odb CHECK_REPORTS=$(REPORTS) \
	  CHECK_DRC_REPORTS="$(REPORTS)/5_route_drc.rpt $$(ls $(REPORTS)/5_4_repair_*_drc.rpt 2>/dev/null)" \
	  $(PNR_RUN) flow/check_route.tcl 2>&1 | tee $(LOGS)/check_route.log

# The routed checks must fail on a design with a turned macro, a net
# without wire, a supply pin left open and a setup miss that is not pending
check-route-bad:
	mkdir -p $(BUILD)/check_route_bad
	! $(CHECK_ROUTE_ENV) CHECK_ODB=$(RESULTS)/5_route.odb CHECK_REPORTS=$(BUILD)/check_route_bad \
	  CHECK_DRC_REPORTS=$(REPORTS)/5_route_drc.rpt CHECK_MODES=func CHECK_BREAK=$(CURDIR)/tests/cases/route_broken.tcl \
	  $(PNR_RUN) flow/check_route.tcl > $(LOGS)/check_route_bad.log 2>&1
	grep -F "FAIL macro" $(LOGS)/check_route_bad.log
	grep -F "unrouted nets" $(LOGS)/check_route_bad.log
	grep -F "supply pins are not connected" $(LOGS)/check_route_bad.log
	grep -E "FAIL $(SIGNOFF_NAME):slack:setup/func/SS is -[0-9.]+ ps and not pending" $(LOGS)/check_route_bad.log
	@echo "check-route-bad: the routed checks failed on the broken design, as they must"

# Continuous integration: the flow at full size through placement, and
# through detailed routing with the routed checks
.PHONY: ci ci-flow
ci: ci-flow

ci-flow: place-check check-place-bad check-floorplan-bad check-floorplan-stacks-bad
	$(MAKE) --no-print-directory route-check
	$(MAKE) --no-print-directory check-route-bad

# Sign-off: every result from a clean build to GDS, the whole sign-off run
# and the project's own checks, for release 1.0 and then for the ECO of
# release 1.1 on its database
-include scripts/checks.mk

OWN_CHECKS := $(if $(shell grep -s '^own-checks:' scripts/checks.mk),own-checks)

# Give SIGNOFF_ARGS=--record to renew runs/signoff.csv from this run
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory clean-flow
	rm -rf $(BUILD)/synth
	$(MAKE) --no-print-directory place-check
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory route-check
	status=0; \
	signoff run signoff/kamet_ntl.toml $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	$(if $(OWN_CHECKS),$(MAKE) --no-print-directory own-checks || status=1;,echo "signoff: scripts/checks.mk defines no own-checks target, so no project checks ran";) \
	$(MAKE) --no-print-directory eco1-signoff || status=1; \
	exit $$status

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects

# Protocol models, run in their own folder, whose make file sets its own
# build folder and thread count
.PHONY: model model-faults
model:
	$(MAKE) -C models model

model-faults:
	$(MAKE) -C models faults

# Hand-off views
include flow/handoff.mk

# Release 1.1 layout ECO
include flow/eco1.mk

# Fix 1 sources of releases 2.3 and 3.0
include flow/fix1.mk

# Release 2.0, the 1.30 GHz grade
include flow/grade.mk

# Release 2.1, the power recovery of release 2.0
include flow/lp.mk

# Release 2.2, release 2.1 with spare cells
include flow/spare.mk

# Release 2.3, release 2.2 on the fix 1 sources
include flow/fix.mk

# Release 3.0, the 16-CPort derivative
include flow/derivative.mk
