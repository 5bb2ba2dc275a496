# RELEASE 1.2
# The derivative crb1k is release 1.1's copy of the sources at 1,024 tags. Its patch applies to that copy, and
# every target of the flow and its checks runs on it as crb1k-TARGET, in build/crb1k.
CRB1K := build/crb1k
CRB1K_SOURCE := $(CRB1K)/source
CRB1K_SOURCE_INPUTS = $(ECO1_SOURCE)/stamp crb1k/crb1k.patch

.PHONY: crb1k-source

crb1k-source: eco1-source
	$(call stage,$(CRB1K_SOURCE_INPUTS),$(CRB1K_SOURCE)/stamp,crb1k-source,\
		rm -rf $(CRB1K_SOURCE) && mkdir -p $(CRB1K_SOURCE) && \
		cp -r $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/tb $(ECO1_SOURCE)/model $(ECO1_SOURCE)/design.json $(CRB1K_SOURCE)/ && \
		patch -s -p1 -d $(CRB1K_SOURCE) < crb1k/crb1k.patch)

crb1k-%: crb1k-source
	$(MAKE) --no-print-directory BLOCK=crb1k $*

# CI
# The copy's sources, bench and mutants, then the flow through placement with the CI checks, the floorplan
# rules and the equivalence proof, and the early sign-off. The bad-input cases of those checks run on crb only,
# since the scripts are the same.
.PHONY: crb1k-test

crb1k-test: crb1k-source
	signoff run signoff/crb1k.toml --only lock,design,bench,mutants --out build/signoff/ci-crb1k
	$(MAKE) --no-print-directory BLOCK=crb1k ci-checks check-floorplan equivalence early
