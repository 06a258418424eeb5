# Fix 1 sources: release 1.1 with whole words at a lane flush and an
# egress that overlaps segments

# The fixes are a patch on a copy of the release 1.1 sources, so that the
# sources of releases 1.0 to 2.2 never change. Releases 2.3 (1300_fix) and
# 3.0 (c16) build this copy.
FIX1         := $(CURDIR)/build/fix1
FIX1_SOURCE  := $(FIX1)/source
FIX1_PATCHES := eco/fix1_rtl.patch
FIX1_STAMP   := $(FIX1_SOURCE)/patched.txt
FIX1_DESIGN  := $(FIX1)/design.json

$(FIX1_STAMP): $(ECO1_STAMP) $(FIX1_PATCHES)
	rm -rf $(FIX1_SOURCE)
	mkdir -p $(FIX1_SOURCE)
	cp -r $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/model $(ECO1_SOURCE)/tb $(FIX1_SOURCE)/
	for patch in $(FIX1_PATCHES); do patch -d $(FIX1_SOURCE) -p1 --no-backup-if-mismatch < $$patch; done
	sha256sum $(FIX1_PATCHES) > $@

# Design description of the copy: release 1.1's, with its files moved
$(FIX1_DESIGN): $(FIX1_STAMP) $(ECO1_DESIGN)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  move = lambda files: [f.replace("build/eco1/source/", "build/fix1/source/") for f in files]; \
	  d["files"] = move(d["files"]); d["bench"]["files"] = move(d["bench"]["files"]); \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO1_DESIGN) $@

.PHONY: fix1-source
fix1-source: $(FIX1_DESIGN)
