# Release 2.0: the 1.30 GHz grade of release 1.1

# Sources of the grade
# The grade builds the copy that its grade table entry names: the release
# 1.1 copy that the ECO 1 rules lay out under build/eco1/source, or the fix
# 1 copy under build/fix1/source. Its design description names that copy
# and the defines of the grade table's entries: the core period, the SRAM
# clock gates where the grade has them, and the CPort count where it is not
# 20. Release 2.1's grade (flow/lp.mk) builds the release 1.1 copy with the
# SRAM clock gates defined as well.
GRADE_2_0    := 1300
GRADE_2_0_DIR = $(CURDIR)/build/grade$(GRADE_2_0)
GRADE_DESIGN := $(CURDIR)/build/grade$(if $(filter-out 1180,$(GRADE)),$(GRADE),$(GRADE_2_0))/design.json

GRADE_SOURCE_STAMP = $(if $(filter fix1,$(GRADE_SOURCES)),$(FIX1_STAMP),$(ECO1_STAMP))

# The netlist follows the copy's RTL files, which change date only when
# their content changes
ifneq ($(GRADE),1180)
$(RTL_FILES): $(GRADE_SOURCE_STAMP) ;
place-check: $(GRADE_DESIGN)
endif

$(CURDIR)/build/grade%/design.json: $(ECO1_DESIGN) $(FIX1_DESIGN) constraints/kamet_ntl_grade.sdc scripts/grade_table.py
	mkdir -p $(dir $@)
	python3 -c 'import json, sys; sys.path.insert(0, "scripts"); import grade_table; \
	  entry = grade_table.table()[sys.argv[3]]; d = json.load(open(sys.argv[4] if entry["sources"] == "fix1" else sys.argv[1])); \
	  period = float(entry["core_period"]); \
	  core = [c for c in d["clocks"] if c["port"] == "clk_core"][0]; \
	  core["period_ns"] = core["target_ns"] = round(period / 1000, 4); \
	  d["defines"] = {"KAMET_CORE_PERIOD_PS": str(int(period))}; \
	  d["defines"].update({"KAMET_SRAM_CLOCK_GATES": "1"} if entry["sram_gates"] == "1" else {}); \
	  d["defines"].update({"KAMET_NUM_CPORTS": entry["cports"]} if entry["cports"] != "20" else {}); \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO1_DESIGN) $@ $* $(FIX1_DESIGN)

# The design description of the grade given, or of release 2.0's
.PHONY: grade-source
grade-source: $(GRADE_DESIGN)

# Start of the frozen comparison
# Release 2.0 must take release 1.1's place, so its sign-off compares
# ports, pins and outline with the final DEF of release 1.1.
RELEASE_1_1_DEF := $(CURDIR)/build/flow/results/asap7/kamet_ntl/eco1/6_final.def

.PHONY: release-1.1-def
release-1.1-def:
	test -s $(RELEASE_1_1_DEF) || $(MAKE) --no-print-directory GRADE=1180 eco1-finish

# Sign-off of release 2.0 from a clean build of the grade: synthesis,
# layout, the whole sign-off run and the project's checks
GRADE_SIGNOFF_ARGS ?=

.PHONY: signoff-2.0
signoff-2.0: release-1.1-def
	$(MAKE) --no-print-directory GRADE=1180 eco1-source
	$(MAKE) --no-print-directory grade-source
	rm -rf $(GRADE_2_0_DIR)/flow $(GRADE_2_0_DIR)/checks
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_0) place-check
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_0) finish
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_0) route-check
	status=0; \
	signoff run signoff/kamet_ntl_1300.toml $(GRADE_SIGNOFF_ARGS) --out build/signoff/grade1300 || status=1; \
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_0) own-checks || status=1; \
	exit $$status

# Hand-off views of release 2.0 from the grade's final results
.PHONY: handoff-2.0
handoff-2.0:
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_0) handoff-views HANDOFF=$(CURDIR)/build/handoff_2_0
