# Hand-off views

# Hand-off views from the final routed results, which this target never
# rebuilds
HANDOFF   := $(CURDIR)/build/handoff
FINAL_ODB := $(RESULTS)/6_final.odb
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func scan_shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/kamet_ntl,.gds .lef .v _supply_straps.txt) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/kamet_ntl_$(corner).lib $(HANDOFF)/kamet_ntl_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/kamet_ntl_$(mode).sdc)
LANE_REPORTS := $(foreach check,rx_spread tx_skew,$(foreach lane,0 1,$(HANDOFF)/kamet_ntl_$(check)_lane$(lane).rpt))

.PHONY: handoff-views handoff-check
handoff-views: $(HANDOFF_VIEWS) $(LANE_REPORTS)
	$(MAKE) --no-print-directory handoff-check

$(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(RESULTS)/6_final.spef:
	@echo "handoff: $@ is missing, run make finish first"; exit 1

$(HANDOFF)/kamet_ntl.gds: $(RESULTS)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

# Abstract with the supply pins and strap table, and the netlist
$(HANDOFF)/kamet_ntl.lef $(HANDOFF)/kamet_ntl_supply_straps.txt $(HANDOFF)/kamet_ntl.v &: $(FINAL_ODB) flow/handoff.tcl
	mkdir -p $(HANDOFF)
	HANDOFF_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF) $(PNR_RUN) flow/handoff.tcl 2>&1 | tee $(HANDOFF)/abstract.log

# Mode constraints, written plain from the routed design at the slow corner
# and read back alone in a session of their own
$(HANDOFF)/kamet_ntl_%.sdc: constraints/kamet_ntl_%.sdc $(wildcard constraints/*.sdc) flow/handoff_sdc.tcl $(FINAL_ODB)
	mkdir -p $(HANDOFF)
	HANDOFF_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" HANDOFF_ODB=$(FINAL_ODB) \
	  HANDOFF_MODE_SDC=$(CURDIR)/$< HANDOFF_SDC=$@ \
	  $(PNR_RUN) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF)/sdc_$*.log
	$(call no_sdc_misses,$(HANDOFF)/sdc_$*.log)
	HANDOFF_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" HANDOFF_ODB=$(FINAL_ODB) HANDOFF_SDC_READ=$@ \
	  $(PNR_RUN) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF)/sdc_$*_read.log && \
	  $(call no_sdc_misses,$(HANDOFF)/sdc_$*_read.log) || { rm -f $@; exit 1; }

# The timing views are written from the functional constraints without
# their input drivers, because the model would count the driver into
# every arc. Each corner gets a session of its own, so that no view takes
# another corner's clock-to-output.
VIEW_SDC_DIR := $(HANDOFF)/view_constraints
$(VIEW_SDC_DIR)/kamet_ntl_func.sdc: $(wildcard constraints/*.sdc)
	rm -rf $(VIEW_SDC_DIR)
	mkdir -p $(VIEW_SDC_DIR)
	for file in constraints/*.sdc; do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(VIEW_SDC_DIR)/$$(basename $$file); done
	! grep -n set_driving_cell $(VIEW_SDC_DIR)/*.sdc

$(HANDOFF)/kamet_ntl_%.lib $(HANDOFF)/kamet_ntl_%.spef: $(FINAL_ODB) $(VIEW_SDC_DIR)/kamet_ntl_func.sdc flow/timing_view.tcl flow/set_rc.tcl
	VIEW_LIBS="$(call corner_libs,$*) $(MACRO_LIBS)" VIEW_CORNER=$* HANDOFF_ODB=$(FINAL_ODB) \
	  VIEW_SDC=$(VIEW_SDC_DIR)/kamet_ntl_func.sdc VIEW_RC=$(CURDIR)/flow/set_rc.tcl \
	  VIEW_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_SPEF=$(HANDOFF)/kamet_ntl_$*.spef VIEW_LIB=$(HANDOFF)/kamet_ntl_$*.lib \
	  $(PNR_RUN) flow/timing_view.tcl 2>&1 | tee $(HANDOFF)/view_$*.log
	$(call no_sdc_misses,$(HANDOFF)/view_$*.log)

# Lane reports from the project's own spread and skew checks, on the same
# layout, parasitics and constraints, one file a lane. A lane that misses
# its limit stops the target, and its report keeps the verdict for the
# read-back.
$(HANDOFF)/kamet_ntl_%_lane0.rpt $(HANDOFF)/kamet_ntl_%_lane1.rpt: scripts/%.tcl scripts/timing_setup.tcl $(wildcard constraints/*.sdc) \
  $(RESULTS)/$(FINAL_STAGE).odb $(RESULTS)/$(FINAL_STAGE).spef
	mkdir -p $(HANDOFF)
	$(MEASURE_ENV) CHECK_REPORT=$(HANDOFF)/kamet_ntl_$*_lane%d.rpt $(PNR_RUN) scripts/$*.tcl 2>&1 | tee $(HANDOFF)/$*.log

# Read every view back against the final DEF and netlist
HANDOFF_CHECK_ENV = HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_DEF=$(RESULTS)/6_final.def \
  HANDOFF_DOC=$(CURDIR)/doc/integration.rst \
  CHECK_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef CHECK_RUN="$(PNR_RUN)"

handoff-check: $(RESULTS)/6_final.def
	mkdir -p $(HANDOFF)/check
	$(HANDOFF_CHECK_ENV) HANDOFF_DIR=$(HANDOFF) CHECK_DIR=$(HANDOFF)/check \
	  $(PNR_RUN) flow/handoff_check.tcl 2>&1 | tee $(HANDOFF)/check/handoff_check.log

# The checks must fail on views whose fast model is the slow one, whose
# slow parasitics lack a net, whose abstract has no supply pins and whose
# functional constraints need a file of this machine, on a transmit lane
# with one slow pin, on notes without the strap table, and on a port whose
# paths meet two clocks
HANDOFF_BAD := $(HANDOFF)/bad
.PHONY: check-handoff-bad
check-handoff-bad: $(HANDOFF_VIEWS) $(LANE_REPORTS) $(VIEW_SDC_DIR)/kamet_ntl_func.sdc $(RESULTS)/6_final.def
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/check
	ln -s $(HANDOFF)/kamet_ntl.v $(HANDOFF)/kamet_ntl_SS.lib $(HANDOFF)/kamet_ntl_FF.spef $(HANDOFF)/kamet_ntl_supply_straps.txt \
	  $(HANDOFF)/kamet_ntl_scan_shift.sdc $(HANDOFF)/kamet_ntl_rx_spread_lane0.rpt $(HANDOFF)/kamet_ntl_rx_spread_lane1.rpt $(HANDOFF_BAD)/
	sed 's/^library (kamet_ntl_SS)/library (kamet_ntl_FF)/' $(HANDOFF)/kamet_ntl_SS.lib > $(HANDOFF_BAD)/kamet_ntl_FF.lib
	awk '/^\*D_NET \*1 /{skip = 1} !skip {print} skip && /^\*END/ {skip = 0}' $(HANDOFF)/kamet_ntl_SS.spef > $(HANDOFF_BAD)/kamet_ntl_SS.spef
	awk '/^  PIN /{held = 1; block = ""} held {block = block $$0 "\n"; if (/^  END /) {held = 0; if (block !~ /USE (POWER|GROUND)/) printf "%s", block}; next} {print}' \
	  $(HANDOFF)/kamet_ntl.lef > $(HANDOFF_BAD)/kamet_ntl.lef
	cat $(HANDOFF)/kamet_ntl_func.sdc tests/cases/sdc_machine_paths.sdc > $(HANDOFF_BAD)/kamet_ntl_func.sdc
	! HANDOFF_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" HANDOFF_ODB=$(FINAL_ODB) HANDOFF_SDC_READ=$(HANDOFF_BAD)/kamet_ntl_func.sdc \
	  $(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF_BAD)/sdc_func_read.log 2>&1
	grep -vxF -f $(HANDOFF)/kamet_ntl_supply_straps.txt doc/integration.rst > $(HANDOFF_BAD)/integration.rst
	! VIEW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" VIEW_CORNER=SS HANDOFF_ODB=$(FINAL_ODB) \
	  VIEW_SDC=$(VIEW_SDC_DIR)/kamet_ntl_func.sdc VIEW_EDIT=$(CURDIR)/tests/cases/view_two_clocks.tcl \
	  VIEW_SPEF=$(HANDOFF_BAD)/kamet_ntl_two_clocks.spef VIEW_LIB=$(HANDOFF_BAD)/kamet_ntl_two_clocks.lib \
	  $(PNR_RUN) flow/timing_view.tcl > $(HANDOFF_BAD)/view_two_clocks.log 2>&1
	! $(MEASURE_ENV) CHECK_EDIT=$(CURDIR)/tests/cases/tx_slow_pin.tcl CHECK_REPORT=$(HANDOFF_BAD)/kamet_ntl_tx_skew_lane%d.rpt \
	  $(PNR_RUN) scripts/tx_skew.tcl > $(HANDOFF_BAD)/tx_skew.log 2>&1
	! $(HANDOFF_CHECK_ENV) HANDOFF_CORNERS="SS FF" HANDOFF_DIR=$(HANDOFF_BAD) CHECK_DIR=$(HANDOFF_BAD)/check \
	  HANDOFF_DOC=$(HANDOFF_BAD)/integration.rst $(PNR_RUN) flow/handoff_check.tcl > $(HANDOFF_BAD)/check/handoff_check.log 2>&1
	grep -F "FAIL FF clock-to-output of clk_core" $(HANDOFF_BAD)/check/handoff_check.log
	grep -F "FAIL SS SPEF lacks 1 nets of the netlist" $(HANDOFF_BAD)/check/handoff_check.log
	grep -F "FAIL LEF has no supply pin VDD" $(HANDOFF_BAD)/check/handoff_check.log
	grep -F "FAIL LEF has no supply pin VSS" $(HANDOFF_BAD)/check/handoff_check.log
	grep -E "FAIL kamet_ntl_func.sdc line [0-9]+ needs this machine \(source" $(HANDOFF_BAD)/check/handoff_check.log
	grep -F "does not read alone" $(HANDOFF_BAD)/sdc_func_read.log
	grep -F "FAIL kamet_ntl_tx_skew_lane0.rpt gives Result: FAIL" $(HANDOFF_BAD)/check/handoff_check.log
	grep -m1 -F "FAIL the integration notes lack the strap row" $(HANDOFF_BAD)/check/handoff_check.log
	grep -F "FAIL utp_tx_valid meets registers of" $(HANDOFF_BAD)/view_two_clocks.log
	@echo "check-handoff-bad: the view checks failed on the bad views, as they must"
