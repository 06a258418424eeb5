# Fix 1 sources: release 1.1 with whole words at a lane flush and an
# egress that overlaps segments

# The fixes are a patch on a copy of the release 1.1 sources, so that the
# sources of releases 1.0 to 2.2 never change. Releases 2.3 (1300_fix) and
# 3.0 (c16) build this copy. As for the release 1.1 copy, files are copied
# into place by content.
FIX1         := $(CURDIR)/build/fix1
FIX1_SOURCE  := $(FIX1)/source
FIX1_PATCHES := eco/fix1_rtl.patch
FIX1_STAMP   := $(FIX1_SOURCE)/patched.txt
FIX1_DESIGN  := $(FIX1)/design.json

$(FIX1_STAMP): $(ECO1_STAMP) $(FIX1_PATCHES)
	rm -rf $(FIX1)/fresh
	mkdir -p $(FIX1)/fresh $(FIX1_SOURCE)
	cp -r $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/model $(ECO1_SOURCE)/tb $(FIX1)/fresh/
	for patch in $(FIX1_PATCHES); do patch -d $(FIX1)/fresh -p1 --no-backup-if-mismatch < $$patch; done
	rsync -r --checksum --delete --exclude patched.txt $(FIX1)/fresh/ $(FIX1_SOURCE)/
	rm -rf $(FIX1)/fresh
	sha256sum $(FIX1_PATCHES) > $@

# Design description of the copy: release 1.1's, with its files moved
$(FIX1_DESIGN): $(FIX1_STAMP) $(ECO1_DESIGN)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  move = lambda files: [f.replace("build/eco1/source/", "build/fix1/source/") for f in files]; \
	  d["files"] = move(d["files"]); d["bench"]["files"] = move(d["bench"]["files"]); \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO1_DESIGN) $@

.PHONY: fix1-source
fix1-source: $(FIX1_DESIGN)

# Fix 1 case runs
# Each run must pass on the fix 1 copy and fail on the release 1.1 copy,
# whose transmit pacer cuts a word at a flush and whose egress spends 20
# cycles between segments. They run at release 2.3's settings, at 6 CPorts
# and 847 ps, and at the derivative's 16 CPorts.
FIX_CASE_RUNS := "+case=tx_word_whole +seed=1" "+case=tx_word_whole +seed=2" "+case=rx_segment_rate +seed=1"
FIX_CASE_SETTINGS := "--define KAMET_CORE_PERIOD_PS=769 --define KAMET_SRAM_CLOCK_GATES=1" \
  "--define KAMET_NUM_CPORTS=6" \
  "--define KAMET_CORE_PERIOD_PS=769 --define KAMET_SRAM_CLOCK_GATES=1 --define KAMET_NUM_CPORTS=16"

.PHONY: fix-cases fix-cases-bad
fix-cases: $(FIX1_STAMP)
	status=0; \
	for setting in $(FIX_CASE_SETTINGS); do \
	  tests/run_mend_cases.sh --tree build/fix1/source $$setting $(FIX_CASE_RUNS) || status=1; \
	done; \
	exit $$status

# Each run must end with the bench's own failure verdict: a run that fails
# to build, stops at the watchdog or ends without a verdict fails this
# target as well.
fix-cases-bad: $(ECO1_STAMP)
	status=0; setting_index=0; \
	for setting in $(FIX_CASE_SETTINGS); do \
	  setting_index=$$((setting_index + 1)); \
	  for run in $(FIX_CASE_RUNS); do \
	    folder=build/fix_cases_bad/setting$$setting_index; \
	    log=$$folder/$$(echo "$$run" | sed 's/+//g; s/ /,/g').log; \
	    rm -f $$log; \
	    BENCH_BUILD=$$folder tests/run_mend_cases.sh --tree build/eco1/source $$setting "$$run" || true; \
	    if grep -Eq '^BENCH FAIL [0-9]+ errors' $$log 2>/dev/null; then \
	      echo "fix case run $$run with $$setting fails on the release 1.1 sources, as it must"; \
	    else \
	      echo "fix case run $$run with $$setting did not end with a failure verdict on the release 1.1 sources"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
