# Patch of the metal-only ECO onto the spare cells

# The spare kinds are those of the islands, as the layout settings give them
ECO_PATCH_SPARE_KINDS := $(shell python3 -c 'import re, sys; \
  text = open(sys.argv[1]).read().replace("\\\n", " "); \
  found = re.search(r"^export SPARE_ISLAND_CELLS\s*=\s*(.*)$$", text, re.M); \
  print(" ".join(found.group(1).split()) if found else "")' flow/config_1300_spare.mk)

ECO_PATCH_RUN = ECO_MAP_RUN="$(ECO_MAP_RUN)" python3 flow/eco_patch.py --lib $(SLOW_LIBS) $(MACRO_LIBS) \
  --spare-kinds "$(ECO_PATCH_SPARE_KINDS)" --threads 1

# Rehearsal patch, from release 2.2's final netlist and the synthesis of
# the patched copy
ECO_PATCH_DIR    ?= $(GRADE_2_2_DIR)/rehearsal/patch
ECO_PATCH_ROUTED ?= $(GRADE_2_2_DIR)/checks/netlist/6_final.v
ECO_PATCH_SYNTH  ?= $(GRADE_2_2_DIR)/rehearsal/synth

.PHONY: eco-patch eco-patch-bad
eco-patch: $(ECO_PATCH_DIR)/patch.json
$(ECO_PATCH_DIR)/patch.json: $(ECO_PATCH_ROUTED) $(ECO_PATCH_SYNTH)/kamet_ntl.v flow/eco_patch.py tools/eco_map.tcl \
  flow/config_1300_spare.mk
	rm -f $@
	$(ECO_PATCH_RUN) --routed $(ECO_PATCH_ROUTED) --patched $(ECO_PATCH_SYNTH)/kamet_ntl.v \
	  --registers $(ECO_PATCH_SYNTH)/registers.tsv --routed-registers $(GRADE_2_2_DIR)/flow/synth/registers.tsv \
	  --out $(ECO_PATCH_DIR)

# The self-check must pass on the small case and fail on its routed netlist
# whose register has the scan enable tied high, where no patch at D can act
ECO_PATCH_CASES ?= $(CURDIR)/build/eco_patch_cases
ECO_PATCH_CASE = $(ECO_PATCH_RUN) --patched tests/cases/eco_patch_patched.v --registers tests/cases/eco_patch_registers.tsv

eco-patch-bad:
	rm -rf $(ECO_PATCH_CASES)
	mkdir -p $(ECO_PATCH_CASES)
	$(ECO_PATCH_CASE) --routed tests/cases/eco_patch_routed.v --out $(ECO_PATCH_CASES)/good > $(ECO_PATCH_CASES)/good.log 2>&1
	grep -F "PASS self-check" $(ECO_PATCH_CASES)/good.log
	! $(ECO_PATCH_CASE) --routed tests/cases/eco_patch_routed_bad.v --out $(ECO_PATCH_CASES)/bad > $(ECO_PATCH_CASES)/bad.log 2>&1
	grep -F "FAIL self-check: 1 points differ with the patch applied: state_q\$$_DFF_P_/D" $(ECO_PATCH_CASES)/bad.log
	@echo "eco-patch-bad: the self-check failed on the routed case with its scan enable tied high, as it must"
