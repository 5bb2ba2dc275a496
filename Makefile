PROJECT_ROOT := $(CURDIR)

# BLOCK
# Every level after crb goes through the same flow from its own copy of the sources, in a build folder of its
# own, as BLOCK=crb-eco1, crb1k, crb1k-metal1 or crb1k-b0. DESIGN_TOP names the top module, which is also the
# name of the netlist, the layout's top cell and the hand-off views. The 1,024-tag levels carry spare cells.
BLOCK ?= crb
export DESIGN_TOP := crb
ifeq ($(BLOCK),crb)
BUILD := build/flow
BLOCK_SOURCE :=
else
BUILD := build/$(BLOCK)/flow
BLOCK_SOURCE := build/$(BLOCK)/source/
endif
ifneq ($(filter crb1k%,$(BLOCK)),)
BLOCK_FLOW_ARGS := SPARE_AREA_PCT=1
endif
ifeq ($(BLOCK),crb1k-b0)
DESIGN_TOP := crb1k
endif
export SIGNOFF_CONFIG := signoff/$(subst -,_,$(BLOCK)).toml
THREADS := 8
PYTHON_EXE ?= python3
SHELL := /bin/bash

include tools/tools.mk
include tools/reports.mk
include tools/views.mk

# DESIGN
# crb1k-b0's copy renames the top module's file, so its sources come from its own design file, which names
# them by their place in the build folder.
ifeq ($(BLOCK),crb1k-b0)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("crb1k/b0_design.json"))["files"]))')
else
RTL_FILES := $(addprefix $(BLOCK_SOURCE),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
endif
ifeq ($(RTL_FILES),)
$(error design.json lists no RTL files)
endif
# TAG_WINDOW=N overrides the RTL's own value for a trial synthesis.
TAG_WINDOW ?= rtl

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
ORFS_HOME := $(BUILD)/orfs
RESULTS := $(ORFS_HOME)/results/asap7/crb/base
# The stock flow's stages read each other's files without make prerequisites, so it runs one target at a time
# even under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	WORK_HOME=$(PROJECT_ROOT)/$(ORFS_HOME) PROJECT_ROOT=$(PROJECT_ROOT) SYNTH_DIR=$(PROJECT_ROOT)/$(SYNTH_DIR) \
	NUM_CORES=$(THREADS) $(ORFS_TOOL_ARGS) $(BLOCK_FLOW_ARGS) DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# STAGE STAMPS
# A stage runs again when the content of one of its inputs changes. Its stamp holds the hash of the inputs
# and of the stamp of the stage before it.
stage_hash = $$(cat $(1) | sha256sum | cut -c1-32)
define stage
	@mkdir -p $(dir $(2))
	@hash=$(call stage_hash,$(1)); \
	if [ -f $(2) ] && [ "$$hash" = "$$(cat $(2))" ]; then echo "$(3): up to date"; else \
		rm -f $(2); echo "$(3): running"; ( $(4) ) && echo $$hash > $(2); fi; test -f $(2)
endef

SYNTH_INPUTS = $(RTL_FILES) constraints/crb_func.sdc $(SYNTH_TOOL_FILES)
FLOORPLAN_INPUTS = $(SYNTH_DIR)/stamp constraints/crb_flow.sdc constraints/crb_func.sdc flow/config.mk \
	flow/setrc.tcl flow/plan.tcl flow/outline.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl \
	flow/tapcell.tcl flow/pdn.tcl flow/pdn_open.tcl tools/tools.mk
PLACE_INPUTS = $(ORFS_HOME)/floorplan.stamp flow/scan_stitch.tcl flow/scan_util.tcl flow/write_def.tcl flow/spares.tcl flow/port_buffers.tcl
CTS_INPUTS = $(ORFS_HOME)/place.stamp flow/cts.tcl flow/sram_clock.tcl flow/scan_order.tcl flow/scan_util.tcl flow/clock_util.tcl flow/post_cts.tcl \
	flow/clock_report.tcl
ROUTE_INPUTS = $(ORFS_HOME)/cts.stamp
ECO_INPUTS = $(ORFS_HOME)/route.stamp flow/eco.tcl flow/extract.tcl
FINISH_INPUTS = $(ORFS_HOME)/eco.stamp flow/final_report.tcl flow/extract.tcl flow/clock_report.tcl flow/clock_util.tcl \
	flow/gds_pins.py
VIEWS_INPUTS = $(ORFS_HOME)/finish.stamp flow/views.tcl constraints/crb_func.sdc constraints/crb_shift.sdc \
	$(VIEWS_TOOL_FILES)
VIEWS := $(BUILD)/views

.PHONY: synth floorplan place cts route eco finish views views-shift signoff early report congestion cts-aim picture picture-route check-floorplan check-floorplan-cases ci ci-checks ci-checks-cases equivalence clean

synth:
	$(call stage,$(SYNTH_INPUTS) <(echo $(TAG_WINDOW)),$(SYNTH_DIR)/stamp,synth,\
		rm -rf $(SYNTH_DIR)/stages && $(call synth_run,$(SYNTH_DIR),constraints/crb_func.sdc,$(TAG_WINDOW),$(RTL_FILES)))

floorplan: synth
	$(call stage,$(FLOORPLAN_INPUTS),$(ORFS_HOME)/floorplan.stamp,floorplan,\
		mkdir -p $(RESULTS) && cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v && \
		echo "source $(PROJECT_ROOT)/constraints/crb_flow.sdc" > $(RESULTS)/1_2_yosys.sdc && \
		$(ORFS) do-1_synth do-floorplan)

place: floorplan
	$(call stage,$(PLACE_INPUTS),$(ORFS_HOME)/place.stamp,place,\
		$(ORFS) do-place && \
		RESULTS_DIR=$(RESULTS) STAGE=3_place $(LAYOUT_RUN) flow/write_def.tcl > $(ORFS_HOME)/write_def.log 2>&1)

cts: place
	$(call stage,$(CTS_INPUTS),$(ORFS_HOME)/cts.stamp,cts,\
		$(ORFS) do-cts > $(BUILD)/cts.log 2>&1 && grep '^clock:\|^sram_clock:\|^scan_order:' $(BUILD)/cts.log)

route: cts
	$(call stage,$(ROUTE_INPUTS),$(ORFS_HOME)/route.stamp,route,\
		$(ORFS) do-route > $(BUILD)/route.log 2>&1 && cp $(RESULTS)/5_route.odb $(RESULTS)/5_routed.odb)

# The ECO repairs what routing left, on the routed database, and hands 5_route.odb to the finish.
eco: route
	$(call stage,$(ECO_INPUTS),$(ORFS_HOME)/eco.stamp,eco,\
		$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl > $(BUILD)/eco.log 2>&1 && grep '^eco:' $(BUILD)/eco.log)

finish: eco
	$(call stage,$(FINISH_INPUTS),$(ORFS_HOME)/finish.stamp,finish,\
		rm -f $(RESULTS)/6_* && $(ORFS) do-finish do-gds > $(BUILD)/finish.log 2>&1 && \
		$(PYTHON_EXE) flow/gds_pins.py $(RESULTS)/6_final.gds >> $(BUILD)/finish.log 2>&1 && \
		grep '^final:\|^clock:\|^gds_pins:' $(BUILD)/finish.log)

# HAND-OFF VIEWS
# GDS, LEF abstract, netlist, a Liberty model and a SPEF file for each corner, and the constraints by mode.
# The SPEF files and the models come from the finish's extraction, which is sign-off's.
views: finish
	$(call stage,$(VIEWS_INPUTS),$(VIEWS)/stamp,views,\
		mkdir -p $(VIEWS) && sed '/set_driving_cell/d' constraints/crb_func.sdc > $(VIEWS)/$(DESIGN_TOP)_model.sdc && \
		for view in slow fast func shift; do \
			VIEW=$$view VIEWS_DIR=$(PROJECT_ROOT)/$(VIEWS) $(VIEWS_TOOL_ARGS) $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/views.tcl \
				> $(VIEWS)/$$view.log 2>&1 && grep '^views:' $(VIEWS)/$$view.log || exit 1; done && \
		cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN_TOP).gds)

# SHIFT-MODE TIMING MODELS
# A Liberty model of the shift mode at SS and FF, for a top level that times the scan ports in shift. Only this
# target writes them, so the views above stay as they were. A build with its results elsewhere names its
# folders by RESULTS and VIEWS.
SHIFT_VIEWS_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/views.tcl constraints/crb_shift.sdc \
	$(VIEWS_TOOL_FILES)

views-shift: finish
	$(call stage,$(SHIFT_VIEWS_INPUTS),$(VIEWS)/shift.stamp,views-shift,\
		mkdir -p $(VIEWS) && sed '/set_driving_cell/d' constraints/crb_shift.sdc > $(VIEWS)/$(DESIGN_TOP)_shift_model.sdc && \
		for view in shift_slow shift_fast; do \
			VIEW=$$view VIEWS_DIR=$(abspath $(VIEWS)) $(VIEWS_TOOL_ARGS) $(ORFS) RESULTS_DIR=$(abspath $(RESULTS)) run \
				RUN_SCRIPT=$(PROJECT_ROOT)/flow/views.tcl > $(VIEWS)/$$view.log 2>&1 && grep '^views:' $(VIEWS)/$$view.log || exit 1; \
		done)

# FROZEN OUTLINE
# A revision that takes an earlier level's place at the top level keeps that level's die, core and every
# signal pin, read from its routed database, since the outline script would size another die from the new
# netlist's area and move every pin. crb-eco1 takes crb's, and crb1k-metal1 and crb1k-b0 take crb1k's. The
# floorplan places them in place of its own outline and pins, and macros, grid, tree, scan and spares come
# from the same scripts as the base level's.
FROZEN_BASE_crb-eco1 := crb
FROZEN_BASE_crb1k-metal1 := crb1k
FROZEN_BASE_crb1k-b0 := crb1k
FROZEN_BASE := $(FROZEN_BASE_$(BLOCK))

ifneq ($(FROZEN_BASE),)
FROZEN_FLOW := $(if $(filter crb,$(FROZEN_BASE)),build/flow,build/$(FROZEN_BASE)/flow)
FROZEN_REFERENCE := $(FROZEN_FLOW)/orfs/results/asap7/crb/base
FROZEN := $(BUILD)/frozen
FROZEN_INPUTS = $(FROZEN_FLOW)/orfs/finish.stamp flow/frozen_read.tcl
FLOORPLAN_INPUTS += $(FROZEN)/stamp flow/frozen_outline.tcl flow/frozen_pins.tcl
BLOCK_FLOW_ARGS += FROZEN_OUTLINE=$(PROJECT_ROOT)/$(FROZEN)/outline.tsv

.PHONY: reference-finish frozen-outline check-frozen check-frozen-cases

# The base level through its finish. The copy of its sources was made ahead of this make.
reference-finish:
	$(MAKE) --no-print-directory BLOCK=$(FROZEN_BASE) finish

frozen-outline: reference-finish
	$(call stage,$(FROZEN_INPUTS),$(FROZEN)/stamp,frozen-outline,\
		DATABASE=$(FROZEN_REFERENCE)/6_final.odb OUTPUT=$(FROZEN)/outline.tsv $(LAYOUT_RUN) flow/frozen_read.tcl \
			> $(FROZEN)/read.log 2>&1 && grep '^frozen_read:' $(FROZEN)/read.log)

floorplan: frozen-outline

# Die, rows and pins of a stage's DEF against the base level's routed DEF, FROZEN_STAGE=6_final once routed.
# Each case in tests/cases/frozen edits the DEF and must make the comparison fail.
FROZEN_STAGE ?= 3_place

check-frozen: place
	@scripts/check_frozen $(FROZEN_REFERENCE)/6_final.def $(RESULTS)/$(FROZEN_STAGE).def \
		> $(BUILD)/check_frozen.txt 2>&1; status=$$?; cat $(BUILD)/check_frozen.txt; exit $$status

check-frozen-cases: place
	@for case in tests/cases/frozen/*.sed; do \
		sed -f $$case $(RESULTS)/$(FROZEN_STAGE).def > $(BUILD)/frozen_case.def; \
		if scripts/check_frozen $(FROZEN_REFERENCE)/6_final.def $(BUILD)/frozen_case.def > $(BUILD)/case.txt 2>&1; then \
			echo "$$case: passed, but should fail"; exit 1; fi; \
		grep -q '^check frozen: FAIL' $(BUILD)/case.txt || { echo "$$case: no verdict"; exit 1; }; \
		echo "$$case: fails as it should ($$(grep '^FAIL' $(BUILD)/case.txt | head -1 | cut -c1-110))"; done; \
		rm -f $(BUILD)/frozen_case.def
endif

# SIGN-OFF
# Everything again from a clean build: the five levels, each laid out in full, the sign-off command on each
# with every check, then the project's own checks on each database. The views of crb1k-metal1 and crb1k-b0
# are read back in both modes ahead of their sign-off.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
#
# The sources are copied first, one level after the other. Then two chains go side by side: crb and then
# crb-eco1, and crb1k and then crb1k-metal1 and crb1k-b0 beside each other. At most SIGNOFF_SLOTS sign-off
# runs go at once, each on SIGNOFF_CORES cores, and each layout takes 4 threads. A run waits for a free slot,
# a lock file under build/. Two runs at once on 7 cores each reached 47 GB and lost a synthesis of the rtl
# check to the out-of-memory killer (runs/signoff_time.rst), and so did single runs of the 1,024-tag levels
# on all 15 cores, so one run goes at a time on 8 cores while the layouts go on beside it. Each step prints
# its start and end as signoff-time lines. The checks run with -k, so that a failing check does not keep
# the ones after it from running.
SIGNOFF_LEVELS := crb crb-eco1 crb1k crb1k-metal1 crb1k-b0
SIGNOFF_SLOTS ?= 1
SIGNOFF_CORES ?= 8
SIGNOFF_RUN = signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
in_slot = while true; do for slot in $$(seq $(SIGNOFF_SLOTS)); do flock -n -E 75 build/.signoff-slot-$$slot $(1); \
	code=$$?; [ $$code -ne 75 ] && break 2; done; sleep 20; done; exit $$code
timed = echo "signoff-time: $$(date -u +%H:%M:%S) start $(1)"; ( $(2) ); code=$$?; \
	echo "signoff-time: $$(date -u +%H:%M:%S) end $(1), exit $$code"; [ $$code -eq 0 ]
signed = $(call timed,$(1) sign-off,$(call in_slot,$(SIGNOFF_RUN) $(2)))

.PHONY: signoff-sources signoff-crb-chain signoff-crb1k-chain signoff-metal1-chain signoff-b0-chain

signoff: signoff-folders
	$(MAKE) clean
	$(MAKE) signoff-sources
	$(MAKE) -j2 signoff-crb-chain signoff-crb1k-chain

signoff-sources:
	$(MAKE) eco1-source crb1k-source metal1-source crb1k-b0-source

signoff-crb-chain:
	@status=0; \
		$(call timed,crb build,$(MAKE) THREADS=4 views) || exit 1; \
		$(call signed,crb,signoff/crb.toml) || status=1; \
		$(call timed,crb checks,$(MAKE) -k checks) || status=1; \
		$(call timed,crb-eco1 build,$(MAKE) THREADS=4 crb-eco1-views crb-eco1-views-shift) || exit 1; \
		$(call signed,crb-eco1,signoff/crb_eco1.toml) || status=1; \
		$(call timed,crb-eco1 checks,$(MAKE) -k eco1-checks) || status=1; exit $$status

signoff-crb1k-chain:
	@status=0; \
		$(call timed,crb1k build,$(MAKE) THREADS=4 crb1k-views crb1k-views-shift) || exit 1; \
		$(call signed,crb1k,signoff/crb1k.toml) || status=1; \
		$(call timed,crb1k checks,$(MAKE) -k crb1k-checks crb1k-views-readback-shift) || status=1; \
		$(MAKE) -j2 signoff-metal1-chain signoff-b0-chain || status=1; exit $$status

signoff-metal1-chain:
	@status=0; \
		$(call timed,crb1k-metal1 build,$(MAKE) THREADS=4 crb1k-metal1-views crb1k-metal1-views-shift) || exit 1; \
		$(call timed,crb1k-metal1 read-back,$(MAKE) crb1k-metal1-readback) || status=1; \
		$(call signed,crb1k-metal1,signoff/crb1k_metal1.toml) || status=1; \
		$(call timed,crb1k-metal1 checks,$(MAKE) -k crb1k-metal1-checks) || status=1; exit $$status

signoff-b0-chain:
	@status=0; \
		$(call timed,crb1k-b0 build,$(MAKE) THREADS=4 crb1k-b0-views crb1k-b0-views-shift) || exit 1; \
		$(call timed,crb1k-b0 read-back,$(MAKE) crb1k-b0-readback) || status=1; \
		$(call signed,crb1k-b0,signoff/crb1k_b0.toml) || status=1; \
		$(call timed,crb1k-b0 checks,$(MAKE) -k crb1k-b0-checks) || status=1; exit $$status

# A sign-off run holds a lock on its folder's mark for as long as its process lives, and refuses a folder
# whose mark another live run holds. A run of an earlier attempt that is still going would make a level
# fail an hour later, so its process is named here before anything is built. The mark itself is left alone.
.PHONY: signoff-folders
signoff-folders:
	@for level in $(SIGNOFF_LEVELS); do mark=build/signoff/$$level/.signoff; \
		if [ -e $$mark ] && ! flock -n $$mark true; then \
			holders=$$(find /proc/[0-9]*/fd -lname "$$(realpath $$mark)" 2>/dev/null | cut -d/ -f3 | sort -u | tr '\n' ' '); \
			echo "signoff-folders: a live run holds $$mark (process $$holders)"; exit 1; fi; done
	@echo "signoff-folders: no live run holds a level's folder"

# EARLY SIGN-OFF
# Constraints and taps of the placed design, in every mode.
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def

# REPORTS
FLOW_ENV = PROJECT_ROOT=$(PROJECT_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LIB_FILES="$(SYNTH_LIBS)" \
	RESULTS_DIR=$(RESULTS)

# REPORT_STAGE=4_cts gives the same report once the tree stands and setup has been repaired.
REPORT_STAGE ?= 3_place

report: place
	@$(FLOW_ENV) STAGE=$(REPORT_STAGE) $(LAYOUT_RUN) flow/report_place.tcl > $(BUILD)/report_$(REPORT_STAGE).txt 2>&1
	@grep '^summary:\|^lookup:' $(BUILD)/report_$(REPORT_STAGE).txt

congestion: place
	@$(FLOW_ENV) STAGE=3_place REPORT=$(BUILD)/congestion.rpt MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
		MIN_CLK_ROUTING_LAYER=M4 $(LAYOUT_RUN) flow/congestion.tcl > $(BUILD)/congestion.txt 2>&1
	@sed -n '/Final congestion report/,/Total wirelength/p' $(BUILD)/congestion.txt

# CLOCK TREE AIM
# flow/cts_aim.tcl builds the placed level's clock tree again in memory, as the clock tree step does, and
# prints the leaf slew that the tree aims at and the tree it builds; nothing of the build changes.
# CTS_AIM_SWAP, CTS_AIM_SLEW and CTS_AIM_ARGS give it edits (see the script); CTS_AIM_NAME names the log.
CTS_AIM_NAME ?= base
CTS_AIM_SWAP ?=
CTS_AIM_SLEW ?=
CTS_AIM_ARGS ?=

cts-aim: place
	@mkdir -p $(BUILD)/cts_aim
	@$(FLOW_ENV) DONT_USE_CELLS='$(FLOW_DONT_USE)' CTS_BUF_LIST="$$(sed -n 's/^export CTS_BUF_LIST = //p' flow/config.mk)" \
		CTS_AIM_SWAP='$(CTS_AIM_SWAP)' CTS_AIM_SLEW='$(CTS_AIM_SLEW)' CTS_AIM_ARGS='$(CTS_AIM_ARGS)' \
		$(LAYOUT_RUN) flow/cts_aim.tcl > $(BUILD)/cts_aim/$(CTS_AIM_NAME).log 2>&1
	@grep '^cts_aim:\|$(CTS_AIM_LINES)' $(BUILD)/cts_aim/$(CTS_AIM_NAME).log

# Cells show only in a large rendering, which is then scaled down to keep the committed picture small.
picture: place
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/3_place.def IMAGE=$(BUILD)/place_large.png WIDTH=1600 \
		openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1
	convert $(BUILD)/place_large.png -resize 500x -colors 64 runs/$(BLOCK)_place.png

picture-route: finish
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/6_final.def IMAGE=$(BUILD)/route_large.png WIDTH=1600 \
		openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture_route.log 2>&1
	convert $(BUILD)/route_large.png -resize 500x -colors 64 runs/$(BLOCK)_route.png

# FLOORPLAN AND SCAN RULES
check-floorplan: place
	@scripts/check_floorplan $(RESULTS)/3_place.def > $(BUILD)/check_floorplan.txt 2>&1 || \
		{ grep '^FAIL\|^check_floorplan' $(BUILD)/check_floorplan.txt; exit 1; }
	@grep '^check_floorplan' $(BUILD)/check_floorplan.txt

# Each bad input must make the check fail.
check-floorplan-cases: place
	@for case in tests/cases/floorplan/rules/*.tcl; do \
		if scripts/check_floorplan $(RESULTS)/3_place.def $$case > $(BUILD)/case.txt 2>&1; then \
			echo "$$case: passed, but should fail"; exit 1; fi; \
		grep -q '^check_floorplan: .* failed' $(BUILD)/case.txt || { echo "$$case: no verdict"; exit 1; }; \
		echo "$$case: fails as it should"; done

# CI
# The flow through placement, held to its constraints, macros and supplies, then the equivalence check of
# its netlist against the RTL.
ci: ci-checks ci-checks-cases check-floorplan check-floorplan-cases equivalence

# The bad-input cases of both checks write one scratch file, so the parts of ci run one at a time.
.NOTPARALLEL: ci

ci-checks: place
	@for sdc in constraints/crb_func.sdc constraints/crb_shift.sdc constraints/crb_flow.sdc; do \
		$(FLOW_ENV) STAGE=3_place SDC=$$sdc $(LAYOUT_RUN) flow/ci_checks.tcl > $(BUILD)/ci_$$(basename $$sdc).txt 2>&1; \
		status=$$?; grep '^ci:' $(BUILD)/ci_$$(basename $$sdc).txt; \
		[ $$status -eq 0 ] || { echo "ci checks failed on $$sdc"; exit 1; }; done

# Each bad constraint file or damaged layout must make the checks fail.
ci-checks-cases: place
	@for case in tests/cases/floorplan/flow/*; do \
		case $$case in *.sdc) inputs="SDC=$$case";; *) inputs="SDC=constraints/crb_flow.sdc DAMAGE=$$case";; esac; \
		if env $(FLOW_ENV) STAGE=3_place $$inputs $(LAYOUT_RUN) flow/ci_checks.tcl > $(BUILD)/case.txt 2>&1; then \
			echo "$$case: passed, but should fail"; exit 1; fi; \
		grep -q '^ci: FAIL' $(BUILD)/case.txt || { echo "$$case: no verdict"; exit 1; }; \
		echo "$$case: fails as it should ($$(grep -c '^ci: FAIL' $(BUILD)/case.txt) failures)"; done

equivalence: place
	@$(FLOW_ENV) STAGE=3_place NETLIST=$(BUILD)/equivalence_net.v $(LAYOUT_RUN) flow/eq_netlist.tcl > $(BUILD)/eq_netlist.log 2>&1
	@$(call equivalence_run,$(BUILD)/equivalence,$(BUILD)/equivalence_net.v,$(SYNTH_DIR)/stages,$(TAG_WINDOW),$(RTL_FILES)) || \
		{ tail -5 $(BUILD)/equivalence/run.log; exit 1; }
	@tail -1 $(BUILD)/equivalence/run.log

clean:
	rm -rf $(BUILD)/synth $(ORFS_HOME) $(VIEWS) $(if $(BLOCK_SOURCE),build/$(BLOCK),build/crb-eco1 build/crb1k build/crb1k-metal1 build/crb1k-b0)

# TEST
# What CI runs on every landing: the sign-off's checks of the sources and the bench, with coverage and mutants, then the
# flow through placement with its own checks and the equivalence proof, then the early sign-off on the
# placed layout, the same for crb1k, and the sources and bench of crb1k-metal1 with its mutants. Three of
# them run at a time, which keeps the whole within 20 minutes on 15 cores.
.PHONY: test test-parts test-bench

test:
	$(MAKE) -j3 test-parts

test-parts: test-bench eco1-test ci early crb1k-test metal1-test crb1k-b0-ci

test-bench:
	signoff run signoff/crb.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

# PROJECT CHECKS
include scripts/checks.mk

# RELEASE 1.1
include eco/eco1.mk

# RELEASE 1.2
include crb1k/crb1k.mk

# RELEASE 1.3
include eco/metal1.mk

# RELEASE 1.4
include crb1k/b0.mk

# PROTOCOL MODELS
# Outside CI: they need the Debian package rumur and take about six minutes.
.PHONY: model

model:
	$(MAKE) -C model
