# RELEASE 1.1
# Poisoned completions. The patch is applied to a copy of release 1.0's RTL, bench and model, and the copy is
# laid out on crb's die, core and pins. Every target of the flow and its checks runs on it as
# crb-eco1-TARGET, with BLOCK=crb-eco1, in build/crb-eco1.
ECO1 := build/crb-eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_SOURCE_INPUTS = eco/eco1.patch $(RTL_FILES) $(wildcard tb/*.sv tb/cells/*.sv model/*) design.json

.PHONY: eco1-source

eco1-source:
	$(call stage,$(ECO1_SOURCE_INPUTS),$(ECO1_SOURCE)/stamp,eco1-source,\
		rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE) && cp -r rtl tb model design.json $(ECO1_SOURCE)/ && \
		patch -s -p1 -d $(ECO1_SOURCE) < eco/eco1.patch)

crb-eco1-%: eco1-source
	$(MAKE) --no-print-directory BLOCK=crb-eco1 $*

ifeq ($(BLOCK),crb-eco1)
# The power runs take the bench of the copy.
CHECK_DESIGN := eco/design.json
SCHEDULE_RUN := the release 1.1 build in $(ECO1)
endif

# PROJECT CHECKS
# Those of release 1.0 on the level's database, netlist and views, with the shift models read back.
.PHONY: eco1-checks eco1-test

eco1-checks: eco1-source
	$(MAKE) --no-print-directory BLOCK=crb-eco1 checks views-readback-shift

# CI
# The patched copy's sources and bench, with mutants.
eco1-test: eco1-source
	signoff run signoff/crb_eco1.toml --only lock,design,bench,mutants --out build/signoff/ci-eco1

# PROTOCOL MODELS
# The models of the patched copy, outside CI like those of release 1.0.
.PHONY: eco1-model

eco1-model: eco1-source
	$(MAKE) -C $(ECO1_SOURCE)/model
