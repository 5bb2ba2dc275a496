# RELEASE 1.3
# Bus error responses on crb1k, as a metal-only ECO with its spare cells. The patch is applied to a copy of
# crb1k's sources, the copy's RTL is synthesized as the reference, and flow/metal1.tcl rewires the spares of
# crb1k's routed database to match it. The layout targets run with BLOCK=crb1k, as crb1k-metal1 and so on.
METAL1 := build/metal1
METAL1_SOURCE := $(METAL1)/source
METAL1_RTL = $(addprefix $(METAL1_SOURCE)/rtl/,$(notdir $(RTL_FILES)))
METAL1_SYNTH := $(METAL1)/synth

METAL1_SOURCE_INPUTS = $(CRB1K_SOURCE)/stamp eco/metal1.patch
METAL1_SYNTH_INPUTS = $(METAL1_SOURCE)/stamp constraints/crb_func.sdc $(SYNTH_TOOL_FILES)

.PHONY: metal1-source metal1-synth

metal1-source: crb1k-source
	$(call stage,$(METAL1_SOURCE_INPUTS),$(METAL1_SOURCE)/stamp,metal1-source,\
		rm -rf $(METAL1_SOURCE) && mkdir -p $(METAL1_SOURCE) && \
		cp -r $(CRB1K_SOURCE)/rtl $(CRB1K_SOURCE)/tb $(CRB1K_SOURCE)/model $(CRB1K_SOURCE)/design.json $(METAL1_SOURCE)/ && \
		patch -s -p1 -d $(METAL1_SOURCE) < eco/metal1.patch)

metal1-synth: metal1-source
	$(call stage,$(METAL1_SYNTH_INPUTS),$(METAL1_SYNTH)/stamp,metal1-synth,\
		mkdir -p $(METAL1_SYNTH) && rm -rf $(METAL1_SYNTH)/stages && \
		$(call synth_run,$(METAL1_SYNTH),constraints/crb_func.sdc,rtl,$(METAL1_RTL)))

# CI
# The patched copy's sources and bench, with mutants.
.PHONY: metal1-test

metal1-test: metal1-source
	signoff run signoff/crb1k_metal1.toml --only lock,design,bench,mutants --out build/signoff/ci-metal1
