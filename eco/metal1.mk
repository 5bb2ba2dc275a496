# RELEASE 1.3
# Bus error responses on crb1k. The patch is applied to a copy of crb1k's sources, and the copy is laid out
# on crb1k's die, core and pins. Every target of the flow and its checks runs on it as crb1k-metal1-TARGET,
# with BLOCK=crb1k-metal1, in build/crb1k-metal1. Make takes the pattern with the shorter stem, so
# crb1k-metal1-TARGET never falls to crb1k-%.
METAL1 := build/crb1k-metal1
METAL1_SOURCE := $(METAL1)/source
METAL1_SOURCE_INPUTS = $(CRB1K_SOURCE)/stamp eco/metal1.patch

.PHONY: metal1-source

metal1-source: crb1k-source
	$(call stage,$(METAL1_SOURCE_INPUTS),$(METAL1_SOURCE)/stamp,metal1-source,\
		rm -rf $(METAL1_SOURCE) && mkdir -p $(METAL1_SOURCE) && \
		cp -r $(CRB1K_SOURCE)/rtl $(CRB1K_SOURCE)/tb $(CRB1K_SOURCE)/model $(CRB1K_SOURCE)/design.json $(METAL1_SOURCE)/ && \
		patch -s -p1 -d $(METAL1_SOURCE) < eco/metal1.patch)

crb1k-metal1-%: metal1-source
	$(MAKE) --no-print-directory BLOCK=crb1k-metal1 $*

ifeq ($(BLOCK),crb1k-metal1)
# The power runs take the bench of the copy.
CHECK_DESIGN := eco/metal1_design.json
SCHEDULE_RUN := the release 1.3 build in $(METAL1)
endif

# PROJECT CHECKS
# Those of crb1k on the level's database, netlist and views, and the views read back in both modes.
.PHONY: crb1k-metal1-checks crb1k-metal1-readback metal1-test

crb1k-metal1-checks: metal1-source
	$(MAKE) --no-print-directory BLOCK=crb1k-metal1 check-scan check-reset check-clock check-cells check-power check-layout

crb1k-metal1-readback: metal1-source
	$(MAKE) --no-print-directory BLOCK=crb1k-metal1 views-readback views-readback-shift

# CI
# The patched copy's sources and bench, with mutants.
metal1-test: metal1-source
	signoff run signoff/crb1k_metal1.toml --only lock,design,bench,mutants --out build/signoff/ci-metal1
