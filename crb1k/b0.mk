# RELEASE 1.4
# crb1k-b0, the next all-layer base of the 1,024-tag block. Its patch is applied to a copy of crb1k-metal1's
# sources and renames the top module to crb1k. Every target of the flow and its checks runs on it as
# crb1k-b0-TARGET, with BLOCK=crb1k-b0, in build/crb1k-b0. Make takes the pattern with the shorter stem, so
# crb1k-b0-TARGET never falls to crb1k-%.
B0 := build/crb1k-b0
B0_SOURCE := $(B0)/source
B0_SOURCE_INPUTS = $(METAL1_SOURCE)/stamp crb1k/b0.patch crb1k/b0_design.json scripts/check_design_copy

.PHONY: crb1k-b0-source

# The Makefile reads the sources from crb1k/b0_design.json, which must stay the copy's design.json with
# its paths in the build folder.
crb1k-b0-source: metal1-source
	$(call stage,$(B0_SOURCE_INPUTS),$(B0_SOURCE)/stamp,crb1k-b0-source,\
		rm -rf $(B0_SOURCE) && mkdir -p $(B0_SOURCE) && \
		cp -r $(METAL1_SOURCE)/rtl $(METAL1_SOURCE)/tb $(METAL1_SOURCE)/model $(METAL1_SOURCE)/design.json $(B0_SOURCE)/ && \
		patch -s -p1 -d $(B0_SOURCE) < crb1k/b0.patch && \
		scripts/check_design_copy crb1k/b0_design.json $(B0_SOURCE))

crb1k-b0-%: crb1k-b0-source
	$(MAKE) --no-print-directory BLOCK=crb1k-b0 $*

ifeq ($(BLOCK),crb1k-b0)
# PROJECT CHECKS
# The power runs take the bench of crb1k-b0's design file. Once the block is routed, the schedule table goes
# to the plan with SCHEDULE_TABLE=doc/schedule_table_crb1k_b0.rst.
CHECK_DESIGN := crb1k/b0_design.json
SCHEDULE_RUN := the release 1.4 build in $(B0)

# GOALS OF THE PROJECT'S CHECKS
# A quarter of crb1k's 14,436 flop inverters in its routed netlist of release 1.2 (14,334 on QN nets, 102
# behind a repair buffer), and crb1k's standard-cell power in the workload at SS, 30.205 mW in the release
# 1.6 build.
FLOP_INVERTERS_MAX := 3609
POWER_MAX_MW := 30.205
endif

# PROJECT CHECKS
# Those of crb1k on crb1k-b0's database, netlist and views, and the views read back in both modes.
.PHONY: crb1k-b0-checks crb1k-b0-readback

crb1k-b0-checks: crb1k-b0-source
	$(MAKE) --no-print-directory BLOCK=crb1k-b0 check-scan check-reset check-clock check-cells check-power check-layout \
		check-flop-inverters

# The census goal must fail on crb1k's own routed netlist.
.PHONY: crb1k-b0-flop-inverters-case

crb1k-b0-flop-inverters-case: crb1k-b0-source
	@if $(PYTHON_EXE) scripts/flop_inverters.py limit $(CRB1K)/flow/orfs/results/asap7/crb/base/6_final.v \
		$(CRB1K)/flow/synth/crb.v --max 3609 > $(B0)/flop_inverters_case.txt 2>&1; then \
		echo "crb1k's netlist: passed, but should fail"; exit 1; fi; \
		grep '^check flop_inverters: FAIL' $(B0)/flop_inverters_case.txt

crb1k-b0-readback: crb1k-b0-source
	$(MAKE) --no-print-directory BLOCK=crb1k-b0 views-readback views-readback-shift

# CI
# In make test: the copy's sources and bench, and the early sign-off on its synthesized netlist, since its
# floorplan needs crb1k's routed database.
.PHONY: crb1k-b0-ci

crb1k-b0-ci: crb1k-b0-source
	signoff run signoff/crb1k_b0.toml --only lock,design,bench --out build/signoff/ci-crb1k-b0
	$(MAKE) --no-print-directory BLOCK=crb1k-b0 synth
	signoff run signoff/crb1k_b0.toml --early build/crb1k-b0/flow/synth/crb1k.v --out build/signoff/ci-crb1k-b0-early

# Outside make test, since its floorplan needs crb1k's routed database. The copy's sources, bench and
# mutants, then the flow through placement with the CI checks, the floorplan rules, the frozen outline and
# the equivalence proof, and the early sign-off.
.PHONY: crb1k-b0-test

crb1k-b0-test: crb1k-b0-source
	signoff run signoff/crb1k_b0.toml --only lock,design,bench,mutants --out build/signoff/ci-crb1k-b0
	$(MAKE) --no-print-directory BLOCK=crb1k-b0 ci-checks check-floorplan check-frozen equivalence early
