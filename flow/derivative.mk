# Release 3.0: the 16-CPort derivative of release 2.3

# The derivative builds release 2.3's sources and settings at 16 CPorts
# (GRADE=c16, under build/gradec16), in an outline of its own
GRADE_3_0     := c16
GRADE_3_0_DIR  = $(CURDIR)/build/grade$(GRADE_3_0)

# Sign-off of the derivative from a clean build: synthesis, layout, the
# whole sign-off run, the project's checks and the equivalence of the
# final netlist
C16_SIGNOFF_ARGS ?=

.PHONY: signoff-3.0
signoff-3.0:
	$(MAKE) --no-print-directory GRADE=1180 eco1-source
	$(MAKE) --no-print-directory GRADE=$(GRADE_3_0) grade-source
	rm -rf $(GRADE_3_0_DIR)/flow $(GRADE_3_0_DIR)/checks
	$(MAKE) --no-print-directory GRADE=$(GRADE_3_0) place-check
	$(MAKE) --no-print-directory GRADE=$(GRADE_3_0) finish
	$(MAKE) --no-print-directory GRADE=$(GRADE_3_0) route-check
	status=0; \
	signoff run signoff/kamet_ntl_c16.toml $(C16_SIGNOFF_ARGS) --out build/signoff/gradec16 || status=1; \
	$(MAKE) --no-print-directory GRADE=$(GRADE_3_0) own-checks || status=1; \
	$(MAKE) --no-print-directory GRADE=$(GRADE_3_0) EQUIV_STAGE=6_final equivalence || status=1; \
	exit $$status
