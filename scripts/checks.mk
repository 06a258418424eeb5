# Project checks of the layout

include $(TOOLS_DIR)/check_tools.mk

CHECKS := $(GRADE_BUILD)/checks
PENDING_DIR := $(CHECKS)/pending

# Netlists and scan chains written from the layout databases. They are
# written afresh on every call, since BUILD can name another copy of the flow.
.PHONY: checks-always
checks-always:

$(CHECKS)/netlist/%.v: $(RESULTS)/%.odb scripts/write_netlist.tcl checks-always
	mkdir -p $(dir $@)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(CHECKS)/netlist/$*.log 2>&1

$(CHECKS)/chains_%.txt: $(RESULTS)/%.odb scripts/scan_chains.tcl checks-always
	CHAINS_ODB=$< CHAINS_OUT=$@ CHAINS_COUNT=12 $(PNR_RUN) scripts/scan_chains.tcl 2>&1 | tee $(CHECKS)/chains_$*.log
	test -s $@

# Equivalence of the last netlist of the flow with the RTL, whose scan
# chains must be stitched already
EQUIV_STAGE ?= 5_route
EQUIV_ENV = EQUIV_TOP=$(TOP) EQUIV_RTL="$(abspath $(RTL_FILES))" EQUIV_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
  EQUIV_STAGES=$(BUILD)/synth/stages EQUIV_CLOCKS="clk_core rx_fclk0 rx_fclk1 tx_clk hk_clk" \
  EQUIV_HOLD="scan_en=0" EQUIV_REMOVE_PORTS=scan_out EQUIV_BUDGET_S=1800 EQUIV_THREADS=4 \
  EQUIV_DEFINES="$(GRADE_DEFINES)"

.PHONY: equivalence equivalence-bad
equivalence: $(CHECKS)/netlist/$(EQUIV_STAGE).v $(CHECKS)/chains_$(EQUIV_STAGE).txt
	mkdir -p $(PENDING_DIR)
	rm -f $(PENDING_DIR)/equivalence.txt
	$(EQUIV_ENV) EQUIV_DIR=$(CHECKS)/equivalence EQUIV_NETLIST=$< $(EQUIV_RUN) 2>&1 | tee $(CHECKS)/equivalence.log || \
	  { echo "equivalence  $(EQUIV_STAGE) netlist not proved equal to the RTL ($$(grep -o 'exit [0-9]*' $(CHECKS)/equivalence.log | tail -1))$$(grep -m1 'first difference at' \
	    $(CHECKS)/equivalence.log | sed 's/^equivalence: /, /')" > $(PENDING_DIR)/equivalence.txt; \
	    cat $(PENDING_DIR)/*.txt > $(CHECKS)/pending_rows.txt; exit 1; }

# The check must fail on a netlist in which one register takes the wrong
# next state. It is shown on the placed netlist, which must first prove equal
# as it stands, so that the edit is the only difference. The check fails
# either by finding the difference (exit 1) or by ending with no answer
# (exit 2), which the proof of this netlist does on most runs; both are
# failures of the check, and the log line names which. The edited netlist
# gets one run, as a second could only fail again.
EQUIV_BAD_STAGE ?= 3_place
equivalence-bad: $(CHECKS)/netlist/$(EQUIV_BAD_STAGE).v $(RESULTS)/$(EQUIV_BAD_STAGE).odb
	mkdir -p $(CHECKS)/equivalence_bad
	$(EQUIV_ENV) EQUIV_DIR=$(CHECKS)/equivalence_bad/good EQUIV_NETLIST=$< $(EQUIV_RUN) > $(CHECKS)/equivalence_bad_good.log 2>&1
	grep -F "equivalence: PASS" $(CHECKS)/equivalence_bad_good.log
	NETLIST_ODB=$(RESULTS)/$(EQUIV_BAD_STAGE).odb NETLIST_OUT=$(CHECKS)/equivalence_bad/netlist.v NETLIST_EDIT=tests/cases/netlist_wrong_register.tcl \
	  $(PNR_RUN) scripts/write_netlist.tcl > $(CHECKS)/equivalence_bad/netlist.log 2>&1
	! $(EQUIV_ENV) EQUIV_TRIES=1 EQUIV_DIR=$(CHECKS)/equivalence_bad/run EQUIV_NETLIST=$(CHECKS)/equivalence_bad/netlist.v \
	  $(EQUIV_RUN) > $(CHECKS)/equivalence_bad.log 2>&1
	grep -E "^equivalence: FAIL, exit [12] " $(CHECKS)/equivalence_bad.log
	! grep -F "equivalence: PASS" $(CHECKS)/equivalence_bad.log
	@echo "equivalence-bad: the check failed on the netlist with a wrong register, as it must"

# Kit cell models for the gate-level runs
FINAL_STAGE ?= 6_final
FINAL_NETLIST := $(CHECKS)/netlist/$(FINAL_STAGE).v
CELL_MODELS := $(CHECKS)/cells/cells.f
BENCH_RTL := $(abspath tb/fakeram_256x64.sv $(RTL_FILES))
SIM_CPORTS = $(or $(NUM_CPORTS),$(filter-out 20,$(GRADE_CPORTS)))
SIM_SIZE = $(if $(SIM_CPORTS),$(SIM_PARAMETER)NUM_CPORTS=$(SIM_CPORTS))

$(CELL_MODELS): scripts/kit_cell_models.sh
	scripts/kit_cell_models.sh $(PLATFORM_DIR)/verilog/stdcell $(dir $@)

# Known control outputs after reset, on the RTL and on the final netlist
RESET_X = $(CHECKS)/reset_x
.PHONY: reset-x reset-x-bad
reset-x: $(CELL_MODELS) $(FINAL_NETLIST)
	mkdir -p $(RESET_X)
	(echo $(CURDIR)/scripts/reset_x_tb.sv; cat $(CELL_MODELS); printf '%s\n' $(BENCH_RTL)) > $(RESET_X)/rtl.f
	$(SIM_RUN) $(RESET_X)/rtl.f reset_x_tb $(RESET_X)/rtl.log $(SIM_DEFINE)KAMET_RTL $(addprefix $(SIM_DEFINE),$(GRADE_DEFINES)) $(SIM_SIZE) || \
	  { mkdir -p $(PENDING_DIR); echo "reset_x  RTL: $$(grep -c 'ERROR' $(RESET_X)/rtl.log) unknown values after reset" \
	    > $(PENDING_DIR)/reset_x_rtl.txt; exit 1; }
	(echo $(CURDIR)/scripts/reset_x_tb.sv; echo $(CURDIR)/tb/fakeram_256x64.sv; cat $(CELL_MODELS); echo $(FINAL_NETLIST)) \
	  > $(RESET_X)/netlist.f
	$(SIM_RUN) $(RESET_X)/netlist.f reset_x_tb $(RESET_X)/netlist.log $(SIM_SIZE) || \
	  { mkdir -p $(PENDING_DIR); echo "reset_x  $(FINAL_STAGE) netlist: $$(grep -c 'ERROR' $(RESET_X)/netlist.log) unknown values after reset" \
	    > $(PENDING_DIR)/reset_x_netlist.txt; exit 1; }
	@echo "reset-x: no control output unknown after reset, on the RTL and on the $(FINAL_STAGE) netlist"

# The check must fail on a netlist whose acknowledge register has no reset
reset-x-bad: $(CELL_MODELS) $(RESULTS)/$(FINAL_STAGE).odb
	mkdir -p $(RESET_X)_bad
	NETLIST_ODB=$(RESULTS)/$(FINAL_STAGE).odb NETLIST_OUT=$(RESET_X)_bad/netlist.v NETLIST_EDIT=tests/cases/netlist_unreset_ack.tcl \
	  $(PNR_RUN) scripts/write_netlist.tcl > $(RESET_X)_bad/netlist.log 2>&1
	(echo $(CURDIR)/scripts/reset_x_tb.sv; echo $(CURDIR)/tb/fakeram_256x64.sv; cat $(CELL_MODELS); echo $(RESET_X)_bad/netlist.v) \
	  > $(RESET_X)_bad/netlist.f
	! $(SIM_RUN) $(RESET_X)_bad/netlist.f reset_x_tb $(RESET_X)_bad/sim.log $(SIM_SIZE) > $(RESET_X)_bad/run.log 2>&1
	grep -F "ERROR reg_ack is unknown" $(RESET_X)_bad/sim.log | head -1
	@echo "reset-x-bad: the check failed on the netlist with an unreset acknowledge, as it must"

# Shift a pattern through every scan chain of the final netlist
SCAN_SHIFT = $(CHECKS)/scan_shift
SCAN_CHAINS := $(CHECKS)/chains_$(FINAL_STAGE).txt

.PHONY: scan-shift scan-shift-bad
scan-shift: $(CELL_MODELS) $(FINAL_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(SCAN_SHIFT)
	(echo $(CURDIR)/scripts/scan_shift_tb.sv; echo $(CURDIR)/tb/fakeram_256x64.sv; cat $(CELL_MODELS); echo $(FINAL_NETLIST)) \
	  > $(SCAN_SHIFT)/netlist.f
	$(SIM_RUN) $(SCAN_SHIFT)/netlist.f scan_shift_tb $(SCAN_SHIFT)/netlist.log +chains=$(SCAN_CHAINS) $(SIM_SIZE) || \
	  { mkdir -p $(PENDING_DIR); echo "scan_shift  $$(grep -E 'FAILS|no length|cannot' $(SCAN_SHIFT)/netlist.log | sed 's/^scan_shift: //' | paste -sd ';' -)" \
	    > $(PENDING_DIR)/scan_shift.txt; exit 1; }

# The check must fail on a netlist with one chain cut
scan-shift-bad: $(CELL_MODELS) $(SCAN_CHAINS)
	mkdir -p $(SCAN_SHIFT)_bad
	NETLIST_ODB=$(RESULTS)/$(FINAL_STAGE).odb NETLIST_OUT=$(SCAN_SHIFT)_bad/netlist.v NETLIST_EDIT=tests/cases/netlist_broken_chain.tcl \
	  $(PNR_RUN) scripts/write_netlist.tcl > $(SCAN_SHIFT)_bad/netlist.log 2>&1
	(echo $(CURDIR)/scripts/scan_shift_tb.sv; echo $(CURDIR)/tb/fakeram_256x64.sv; cat $(CELL_MODELS); echo $(SCAN_SHIFT)_bad/netlist.v) \
	  > $(SCAN_SHIFT)_bad/netlist.f
	! $(SIM_RUN) $(SCAN_SHIFT)_bad/netlist.f scan_shift_tb $(SCAN_SHIFT)_bad/sim.log +chains=$(SCAN_CHAINS) $(SIM_SIZE) \
	  > $(SCAN_SHIFT)_bad/run.log 2>&1
	grep -E "chain +[0-9]+ FAILS" $(SCAN_SHIFT)_bad/sim.log
	@echo "scan-shift-bad: the simulation failed on the netlist with a cut chain, as it must"

# Measurements of the final layout at the slow corner with OCV. A miss also
# leaves a row for the open items in $(CHECKS)/pending.
MEASURE_ENV = CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" CHECK_SDC=$(CURDIR)/constraints/kamet_ntl_func.sdc \
  CHECK_ODB=$(RESULTS)/$(FINAL_STAGE).odb CHECK_SPEF=$(RESULTS)/$(FINAL_STAGE).spef

.PHONY: rx-spread tx-skew clock-insertion cell-share
rx-spread tx-skew clock-insertion: %: $(RESULTS)/$(FINAL_STAGE).odb $(RESULTS)/$(FINAL_STAGE).spef
	mkdir -p $(PENDING_DIR)
	rm -f $(PENDING_DIR)/$(subst -,_,$@).txt
	$(MEASURE_ENV) CHECK_PENDING=$(PENDING_DIR)/$(subst -,_,$@).txt $(PNR_RUN) scripts/$(subst -,_,$@).tcl 2>&1 \
	  | tee $(CHECKS)/$(subst -,_,$@).log

# SLVT share of the final layout, and utilization at the floorplan and at the end
cell-share: $(RESULTS)/$(FINAL_STAGE).odb $(RESULTS)/2_1_floorplan.odb
	mkdir -p $(PENDING_DIR)
	rm -f $(PENDING_DIR)/cell_share.txt
	CHECK_ODB=$(RESULTS)/2_1_floorplan.odb CHECK_SLVT_LIMIT=32 $(PNR_RUN) scripts/cell_share.tcl 2>&1 | tee $(CHECKS)/cell_share_floorplan.log
	CHECK_ODB=$(RESULTS)/$(FINAL_STAGE).odb CHECK_SLVT_LIMIT=32 CHECK_PENDING=$(PENDING_DIR)/cell_share.txt \
	  $(PNR_RUN) scripts/cell_share.tcl 2>&1 | tee $(CHECKS)/cell_share.log

# Spare cell islands of the final layout against the spare settings and the
# grade's island count
SPARE_SETTINGS := $(CURDIR)/flow/config_1300_spare.mk
SPARE_CHECK_ENV = CHECK_SETTINGS=$(SPARE_SETTINGS) CHECK_SPARE_ISLANDS=$(GRADE_SPARE_ISLANDS)

.PHONY: spare-cells spare-cells-bad
spare-cells: $(RESULTS)/$(FINAL_STAGE).odb $(SPARE_SETTINGS)
	mkdir -p $(PENDING_DIR)
	rm -f $(PENDING_DIR)/spare_cells.txt
	CHECK_ODB=$< $(SPARE_CHECK_ENV) CHECK_PENDING=$(PENDING_DIR)/spare_cells.txt \
	  $(PNR_RUN) scripts/spare_cells.tcl 2>&1 | tee $(CHECKS)/spare_cells.log

# The check must fail on islands with a flop taken out and a gate input on a
# function net, and on a layout without spares
spare-cells-bad: $(RESULTS)/$(FINAL_STAGE).odb $(SPARE_SETTINGS)
	mkdir -p $(CHECKS)
	! CHECK_ODB=$< $(SPARE_CHECK_ENV) CHECK_EDIT=$(CURDIR)/tests/cases/spare_island_broken.tcl \
	  $(PNR_RUN) scripts/spare_cells.tcl > $(CHECKS)/spare_cells_bad.log 2>&1
	grep -E "FAIL island spare_[0-9]+ \(fence_u_capture1\) is incomplete: .*flop 1 of 2" $(CHECKS)/spare_cells_bad.log
	grep -F "FAIL unused spares with an input off the tie nets: 1" $(CHECKS)/spare_cells_bad.log
	! CHECK_ODB=$< $(SPARE_CHECK_ENV) CHECK_EDIT=$(CURDIR)/tests/cases/spare_cells_removed.tcl \
	  $(PNR_RUN) scripts/spare_cells.tcl > $(CHECKS)/spare_cells_removed.log 2>&1
	grep -F "FAIL no spare cells" $(CHECKS)/spare_cells_removed.log
	@echo "$@: the check failed on tests/cases/spare_island_broken.tcl and tests/cases/spare_cells_removed.tcl, as it must"

# Each measurement must fail on its bad input
.PHONY: rx-spread-bad tx-skew-bad clock-insertion-bad cell-share-bad
rx-spread-bad: CASE = tests/cases/rx_slow_bit.tcl
rx-spread-bad: MISS = FAIL lane 1 spreads
tx-skew-bad: CASE = tests/cases/tx_slow_pin.tcl
tx-skew-bad: MISS = FAIL lane 0 skews
clock-insertion-bad: CASE = tests/cases/clock_root_load.tcl
clock-insertion-bad: MISS = FAIL clk_core inserts
rx-spread-bad tx-skew-bad clock-insertion-bad: %-bad: $(RESULTS)/$(FINAL_STAGE).odb $(RESULTS)/$(FINAL_STAGE).spef
	! $(MEASURE_ENV) CHECK_EDIT=$(CURDIR)/$(CASE) $(PNR_RUN) scripts/$(subst -,_,$*).tcl > $(CHECKS)/$(subst -,_,$@).log 2>&1
	grep -F "$(MISS)" $(CHECKS)/$(subst -,_,$@).log
	@echo "$@: the check failed on $(CASE), as it must"

cell-share-bad: $(RESULTS)/$(FINAL_STAGE).odb
	! CHECK_ODB=$< CHECK_SLVT_LIMIT=32 CHECK_EDIT=$(CURDIR)/tests/cases/cells_mostly_slvt.tcl \
	  $(PNR_RUN) scripts/cell_share.tcl > $(CHECKS)/cell_share_bad.log 2>&1
	grep -F "FAIL SLVT is" $(CHECKS)/cell_share_bad.log
	@echo "$@: the check failed on tests/cases/cells_mostly_slvt.tcl, as it must"

# Every check of the routed design, for sign-off. All of them run, and each
# miss leaves its row in $(CHECKS)/pending_rows.txt.
GRADE_HAS_SPARES := $(filter-out 0,$(GRADE_SPARE_ISLANDS))
ROUTED_CHECKS := rx-spread tx-skew clock-insertion cell-share reset-x scan-shift$(if $(GRADE_HAS_SPARES), spare-cells)
.PHONY: own-checks checks-bad
own-checks:
	@mkdir -p $(PENDING_DIR)
	@cd $(PENDING_DIR) && rm -f $(foreach check,$(ROUTED_CHECKS),$(check).txt $(subst -,_,$(check))*.txt)
	@status=0; \
	for check in $(ROUTED_CHECKS); do \
	  echo "own-checks: $$check"; \
	  if ! $(MAKE) --no-print-directory $$check > $(CHECKS)/own_$$check.log 2>&1; then \
	    status=1; \
	    if ! ls $(PENDING_DIR)/$$(echo $$check | tr - _)*.txt > /dev/null 2>&1; then \
	      echo "$$(echo $$check | tr - _)  failed to run or missed, see build/checks/own_$$check.log" > $(PENDING_DIR)/$$check.txt; \
	    fi; \
	  fi; \
	  grep -hE "^(FIGURE|[a-z_]+: (PASS|FAIL))" $(CHECKS)/own_$$check.log | sed "s/^/    /" || true; \
	done; \
	cat $(PENDING_DIR)/*.txt > $(CHECKS)/pending_rows.txt 2> /dev/null || true; \
	if [ $$status -ne 0 ]; then echo "own-checks: misses in $(CHECKS)/pending_rows.txt"; cat $(CHECKS)/pending_rows.txt; fi; \
	exit $$status

checks-bad: rx-spread-bad tx-skew-bad clock-insertion-bad cell-share-bad reset-x-bad scan-shift-bad equivalence-bad \
  $(if $(GRADE_HAS_SPARES),spare-cells-bad)

# Continuous integration proves the last netlist of its flow
ci: equivalence equivalence-bad

# Failing setup paths by class, with the share of each threshold voltage,
# on the placed layout or on a later stage
CLASS_STAGE ?= 3_place
CLASS_ENV = CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" CHECK_ODB=$(RESULTS)/$(CLASS_STAGE).odb CHECK_SDC=$(CURDIR)/constraints/kamet_ntl_func.sdc \
  CHECK_RC=$(CURDIR)/flow/set_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) $(if $(wildcard $(RESULTS)/$(CLASS_STAGE).spef),CHECK_SPEF=$(RESULTS)/$(CLASS_STAGE).spef)

.PHONY: path-classes path-classes-bad
path-classes: $(RESULTS)/$(CLASS_STAGE).odb
	mkdir -p $(CHECKS)
	$(CLASS_ENV) $(PNR_RUN) scripts/path_classes.tcl 2>&1 | grep -v 'STA-1122' | tee $(CHECKS)/path_classes_$(CLASS_STAGE).log

# The check must fail on a register that lies outside every unit
path-classes-bad: $(RESULTS)/$(CLASS_STAGE).odb
	mkdir -p $(CHECKS)
	! $(CLASS_ENV) CHECK_EDIT=$(CURDIR)/tests/cases/register_outside_units.tcl \
	  $(PNR_RUN) scripts/path_classes.tcl > $(CHECKS)/path_classes_bad.log 2>&1
	grep -F "no class for rst_hk_n -> hk_reset_stage1" $(CHECKS)/path_classes_bad.log
	grep -F "classes: FAIL 1 of" $(CHECKS)/path_classes_bad.log
	@echo "$@: the check failed on tests/cases/register_outside_units.tcl, as it must"

# Figures of the SRAM clock stage on the final layout, at the slow and the
# fast corner, each in a session of its own
.PHONY: sram-gate-stage
sram-gate-stage: $(RESULTS)/$(FINAL_STAGE).odb $(RESULTS)/$(FINAL_STAGE).spef
	mkdir -p $(CHECKS)
	$(MEASURE_ENV) CHECK_CORNER=SS $(PNR_RUN) scripts/sram_gate_stage.tcl 2>&1 | tee $(CHECKS)/sram_gate_stage_SS.log
	$(MEASURE_ENV) CHECK_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" CHECK_CORNER=FF $(PNR_RUN) scripts/sram_gate_stage.tcl 2>&1 | tee $(CHECKS)/sram_gate_stage_FF.log
	grep -h "^FIGURE" $(CHECKS)/sram_gate_stage_SS.log $(CHECKS)/sram_gate_stage_FF.log

# Power by part from a sign-off run's per-instance power report, which must
# add up to the run's power figure. The IR allowance is the grade's power
# per SRAM for IR (2.21 mW at 769 ps).
POWER_RUN ?= build/signoff/grade$(GRADE)
POWER_ALLOWANCE_MW ?= 2.21
.PHONY: power-parts power-parts-bad
power-parts:
	mkdir -p $(CHECKS)
	total=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(POWER_RUN)/report.json); \
	python3 scripts/power_parts.py $(POWER_RUN) --allowance-mw $(POWER_ALLOWANCE_MW) --total-mw $$total | tee $(CHECKS)/power_parts.txt

# The script must fail on parts that miss the sign-off figure and on a line
# that it cannot parse
power-parts-bad:
	mkdir -p $(CHECKS)
	python3 scripts/power_parts.py tests/cases/power_run --allowance-mw 2.21 --total-mw 5.88
	! python3 scripts/power_parts.py tests/cases/power_run --allowance-mw 2.21 --total-mw 6.5 > $(CHECKS)/power_parts_bad.log 2>&1
	grep -F "FAIL the parts add up to 5.88 mW" $(CHECKS)/power_parts_bad.log
	! python3 scripts/power_parts.py tests/cases/power_run_bad --allowance-mw 2.21 > $(CHECKS)/power_parts_bad.log 2>&1
	grep -F "cannot parse" $(CHECKS)/power_parts_bad.log
	@echo "power-parts-bad: the script failed on the wrong total and the unparsed line, as it must"
