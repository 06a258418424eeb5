# Release 2.3: release 2.2 on the fix 1 sources

# The grade 1300_fix builds the fix 1 copy with release 2.2's settings and
# spare islands, under build/grade1300_fix, and lays it out anew
GRADE_2_3     := 1300_fix
GRADE_2_3_DIR  = $(CURDIR)/build/grade$(GRADE_2_3)

# Start of the frozen comparison
# Release 2.3 takes release 2.2's place, so its sign-off compares ports,
# pins and outline with release 2.2's final DEF, built here if it is
# missing.
RELEASE_2_2_DEF := $(GRADE_2_2_DIR)/flow/results/asap7/kamet_ntl/base/6_final.def

.PHONY: release-2.2-def
release-2.2-def:
	test -s $(RELEASE_2_2_DEF) || { $(MAKE) --no-print-directory GRADE=1180 eco1-source && \
	  $(MAKE) --no-print-directory GRADE=$(GRADE_2_2) grade-source && $(MAKE) --no-print-directory GRADE=$(GRADE_2_2) finish; }

# Sign-off of release 2.3 from a clean build: synthesis, layout, the whole
# sign-off run, the project's checks and the equivalence of the final
# netlist
FIX_SIGNOFF_ARGS ?=

.PHONY: signoff-2.3
signoff-2.3: release-2.2-def
	$(MAKE) --no-print-directory GRADE=1180 eco1-source
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_3) grade-source
	rm -rf $(GRADE_2_3_DIR)/flow $(GRADE_2_3_DIR)/checks
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_3) place-check
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_3) finish
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_3) route-check
	status=0; \
	signoff run signoff/kamet_ntl_1300_fix.toml $(FIX_SIGNOFF_ARGS) --out build/signoff/grade1300_fix || status=1; \
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_3) own-checks || status=1; \
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_3) EQUIV_STAGE=6_final equivalence || status=1; \
	exit $$status

# Hand-off views of release 2.3 from its final results (make handoff-2.2
# gives release 2.2's)
.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory GRADE=$(GRADE_2_3) handoff-views HANDOFF=$(CURDIR)/build/handoff
