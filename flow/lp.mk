# Release 2.1: power recovery of release 2.0, with a clock gate for each SRAM

# The power grade builds the release 1.1 copy with the 1.30 GHz grade's core
# period and the SRAM clock gates (GRADE=1300_lp, under build/grade1300_lp)
GRADE_2_1     := 1300_lp
GRADE_2_1_DIR  = $(CURDIR)/build/grade$(GRADE_2_1)

# Start of the frozen comparison
# Release 2.1 must take release 2.0's place, so its sign-off compares
# ports, pins and outline with release 2.0's final DEF, built here if it
# is missing.
RELEASE_2_0_DEF := $(GRADE_2_0_DIR)/flow/results/asap7/kamet_ntl/base/6_final.def

.PHONY: release-2.0-def
release-2.0-def:
	test -s $(RELEASE_2_0_DEF) || { $(MAKE) --no-print-directory GRADE=1180 eco1-source && \
	  $(MAKE) --no-print-directory grade-source && $(MAKE) --no-print-directory GRADE=$(GRADE_2_0) finish; }

# Sign-off of release 2.1 from a clean build: synthesis, layout, the whole
# sign-off run and the project's checks
LP_SIGNOFF_ARGS ?=

.PHONY: signoff-2.1
signoff-2.1: release-2.0-def
	$(MAKE) --no-print-directory GRADE=1180 eco1-source
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_1) grade-source
	rm -rf $(GRADE_2_1_DIR)/flow $(GRADE_2_1_DIR)/checks
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_1) place-check
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_1) finish
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_1) route-check
	status=0; \
	signoff run signoff/kamet_ntl_1300_lp.toml $(LP_SIGNOFF_ARGS) --out build/signoff/grade1300_lp || status=1; \
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_1) own-checks || status=1; \
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_1) EQUIV_STAGE=6_final equivalence || status=1; \
	exit $$status

# Hand-off views of release 2.1 from its final results (make handoff gives
# release 2.3's)
.PHONY: handoff-2.1
handoff-2.1:
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_1) handoff-views HANDOFF=$(CURDIR)/build/handoff_2_1
