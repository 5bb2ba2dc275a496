# PROJECT CHECKS
# Targets that sign-off does not measure, each run by a script of its own on one stage of the flow.
# CHECK_STAGE picks the stage: 6_final by default, 3_place before routing (power then rests on estimated
# parasitics). The clock check reads the clock tree's database up to routing, then the routed one.
include tools/simulation.mk

CHECK_BUILD := $(if $(BLOCK_SOURCE),build/$(BLOCK)/checks,build/checks)
RESET_ROOT := $(if $(BLOCK_SOURCE),$(BLOCK_SOURCE),.)
CHECK_STAGE ?= 6_final
CHECK_NETLIST = $(RESULTS)/$(CHECK_STAGE).v
CHECK_DATABASE = $(RESULTS)/$(CHECK_STAGE).odb
CHECK_SPEF = $(if $(filter 6_final,$(CHECK_STAGE)),--spef $(RESULTS)/6_final.spef)
CLOCK_STAGE = $(if $(filter 6_final,$(CHECK_STAGE)),6_final,4_cts)
CLOCK_ARGS = $(RESULTS)/$(CLOCK_STAGE).odb $(if $(filter 6_final,$(CLOCK_STAGE)),--spef $(RESULTS)/6_final.spef)
# CHECK_DESIGN names the design file whose bench gives the power runs.
CHECK_DESIGN ?= design.json
CHECK_ENV = SIMULATE="$(SIMULATE_RUN)" SIM_THREADS=$(THREADS) LAYOUT="$(LAYOUT_RUN)"

.PHONY: checks checks-cases check-scan check-reset check-clock check-cells check-power check-layout check-flop-inverters
.NOTPARALLEL: checks checks-cases

# Four threads at most for every check.
checks checks-cases check-scan check-reset check-clock check-cells check-power: THREADS = 4

checks: check-scan check-reset check-clock check-cells check-power check-layout views-readback

# The floorplan and scan rules of CI, again on the routed block, whose chains were ordered along the tree.
check-layout:
	@mkdir -p $(CHECK_BUILD)
	@scripts/check_floorplan $(RESULTS)/6_final.def > $(CHECK_BUILD)/layout.txt 2>&1 || \
		{ grep '^FAIL\|^check_floorplan' $(CHECK_BUILD)/layout.txt; exit 1; }
	@grep '^check_floorplan' $(CHECK_BUILD)/layout.txt

# A check passes only on exit 0 and its own pass line. Its whole output stays in build/checks/NAME.txt.
define run_check
	@mkdir -p $(CHECK_BUILD)
	@$(CHECK_ENV) $(2) > $(CHECK_BUILD)/$(1).txt 2>&1; status=$$?; \
		grep '$(3)' $(CHECK_BUILD)/$(1).txt; [ $$status -eq 0 ] && grep -q '^check $(1): pass' $(CHECK_BUILD)/$(1).txt
endef

check-scan:
	$(call run_check,scan,scripts/check_scan $(CHECK_NETLIST) $(CHECK_BUILD)/scan,^check\|^figure)

check-reset:
	$(call run_check,reset,scripts/check_reset $(CHECK_BUILD)/reset --root $(RESET_ROOT) --netlist $(SYNTH_NETLIST),^check\|^figure)

# SCHEDULE_RUN names the run in the schedule table, which goes to doc/schedule_table.rst with
# SCHEDULE_TABLE=doc/schedule_table.rst.
SCHEDULE_TABLE ?= $(CHECK_BUILD)/clock/schedule_table.rst
SCHEDULE_RUN ?= the build in $(BUILD)

check-clock:
	$(call run_check,clock,scripts/check_clock $(CLOCK_ARGS) $(CHECK_BUILD)/clock --table $(SCHEDULE_TABLE) --run "$(SCHEDULE_RUN)",.)

check-cells:
	$(call run_check,cells,scripts/check_cells $(CHECK_DATABASE) $(CHECK_BUILD)/cells,^check\|^figure)

# POWER_MAX_MW bounds the workload's standard-cell power where a level has a goal for it. The power is also
# split by cell group, with the flop inverters of the census (a report: its groups must add up, it has no limit).
# The census finds a flop inverter behind a repair buffer by its name in the synthesized netlist. An ECO keeps
# the cell names of its base level's synthesis, so where RESULTS is an ECO's flow variant rather than base,
# the census reads the base level's netlist and not the ECO's own synthesis in SYNTH_DIR.
CENSUS_SYNTH ?= $(if $(filter %/base,$(RESULTS)),$(SYNTH_NETLIST),$(BUILD)/synth/$(DESIGN_TOP).v)

check-power:
	$(call run_check,power,scripts/check_power $(CHECK_NETLIST) $(CHECK_DATABASE) $(CHECK_BUILD)/power $(CHECK_SPEF) \
		--design $(CHECK_DESIGN) --census-synth $(CENSUS_SYNTH) \
		$(if $(POWER_MAX_MW),--max-workload-mw $(POWER_MAX_MW)),^check\|^figure\|parasitics\|group)

# The census of flop inverters against FLOP_INVERTERS_MAX, where a level has a goal for it.
check-flop-inverters:
	$(call run_check,flop_inverters,$(PYTHON_EXE) scripts/flop_inverters.py limit $(CHECK_NETLIST) $(CENSUS_SYNTH) \
		--max $(FLOP_INVERTERS_MAX),^check\|^figure)

# BAD INPUTS
# Each case in tests/cases/scripts must make its check fail: netlist edits (.sed) for the scan check,
# RTL patches for the reset check, and database edits (.tcl) for the others. The check first runs on the
# clean input, and a case whose verdict is the same as that one's fails too, since its damage went unseen.
# So does a case whose edit stops a session before its verdict, in any of the checks' wordings for that,
# since the check itself was never reached.
CASE_BUILD := $(CHECK_BUILD)/cases

define expect_failure
	verdict=$$(grep '^check $(2): ' $(3)); clean=$$(grep '^check $(2): ' $(CASE_BUILD)/clean_$(2).txt); \
	if [ "$${verdict#check $(2): FAIL}" = "$$verdict" ]; then echo "$(1): passed, but should fail"; exit 1; \
	elif echo "$$verdict" | grep -q 'ended without\|gave no full report\|session failed (exit\|session passed [0-9]'; then \
		echo "$(1): the session stopped before the check, so the case tests nothing"; exit 1; \
	elif [ "$$verdict" = "$$clean" ]; then echo "$(1): fails only as the clean input does"; exit 1; \
	else echo "$(1): fails as it should ($$(echo "$$verdict" | cut -c1-150))"; fi
endef

# A case on a missing input would fail for the wrong reason, so the inputs must be there first.
need = @for file in $(1); do [ -f $$file ] || { echo "checks-cases: no $$file"; exit 1; }; done

checks-cases:
	@mkdir -p $(CASE_BUILD)
	$(call need,$(CHECK_NETLIST) $(CHECK_DATABASE) $(RESULTS)/$(CLOCK_STAGE).odb $(filter-out --spef,$(CHECK_SPEF)))
	@$(CHECK_ENV) scripts/check_scan $(CHECK_NETLIST) $(CASE_BUILD)/clean_scan > $(CASE_BUILD)/clean_scan.txt 2>&1; \
	for case in tests/cases/scripts/scan_*.sed; do \
		name=$$(basename $$case .sed); \
		sed -f $$case $(CHECK_NETLIST) > $(CASE_BUILD)/$$name.v; \
		$(CHECK_ENV) scripts/check_scan $(CASE_BUILD)/$$name.v $(CASE_BUILD)/$$name > $(CASE_BUILD)/$$name.txt 2>&1; \
		$(call expect_failure,$$case,scan,$(CASE_BUILD)/$$name.txt); done
	@$(CHECK_ENV) scripts/check_reset $(CASE_BUILD)/clean_reset > $(CASE_BUILD)/clean_reset.txt 2>&1; \
	for case in tests/cases/scripts/reset_*.patch; do \
		name=$$(basename $$case .patch); \
		rm -rf $(CASE_BUILD)/$$name && mkdir -p $(CASE_BUILD)/$$name && cp -r rtl design.json $(CASE_BUILD)/$$name/ && \
		patch -s -p1 -d $(CASE_BUILD)/$$name < $$case || { echo "$$case: does not apply"; exit 1; }; \
		$(CHECK_ENV) scripts/check_reset $(CASE_BUILD)/$$name/run --root $(CASE_BUILD)/$$name > $(CASE_BUILD)/$$name.txt 2>&1; \
		$(call expect_failure,$$case,reset,$(CASE_BUILD)/$$name.txt); done
	@$(CHECK_ENV) scripts/check_clock $(CLOCK_ARGS) $(CASE_BUILD)/clean_clock > $(CASE_BUILD)/clean_clock.txt 2>&1; \
	for case in tests/cases/scripts/clock_*.tcl; do \
		name=$$(basename $$case .tcl); \
		$(CHECK_ENV) scripts/check_clock $(CLOCK_ARGS) $(CASE_BUILD)/$$name --damage $$case > $(CASE_BUILD)/$$name.txt 2>&1; \
		$(call expect_failure,$$case,clock,$(CASE_BUILD)/$$name.txt); done
	@$(CHECK_ENV) scripts/check_cells $(CHECK_DATABASE) $(CASE_BUILD)/clean_cells > $(CASE_BUILD)/clean_cells.txt 2>&1; \
	for case in tests/cases/scripts/cells_*.tcl; do \
		name=$$(basename $$case .tcl); \
		$(CHECK_ENV) scripts/check_cells $(CHECK_DATABASE) $(CASE_BUILD)/$$name $$case > $(CASE_BUILD)/$$name.txt 2>&1; \
		$(call expect_failure,$$case,cells,$(CASE_BUILD)/$$name.txt); done
	@$(CHECK_ENV) scripts/check_power $(CHECK_NETLIST) $(CHECK_DATABASE) $(CASE_BUILD)/clean_power $(CHECK_SPEF) \
		--census-synth $(CENSUS_SYNTH) > $(CASE_BUILD)/clean_power.txt 2>&1; \
	for case in tests/cases/scripts/power_*.tcl; do \
		name=$$(basename $$case .tcl); \
		$(CHECK_ENV) scripts/check_power $(CHECK_NETLIST) $(CHECK_DATABASE) $(CASE_BUILD)/$$name $(CHECK_SPEF) \
			--census-synth $(CENSUS_SYNTH) --damage $$case > $(CASE_BUILD)/$$name.txt 2>&1; \
		$(call expect_failure,$$case,power,$(CASE_BUILD)/$$name.txt); done

# HOLD BUFFERS BY CLASS
# A report, not a check: the path each hold buffer serves and the scan links' clock skew at FF, on the routed
# database or, with HOLD_STAGE=5_1_grt, on the global route's estimate. HOLD_SIGNOFF names a sign-off output
# folder and HOLD_COMPARE the endpoint table of an earlier stage, to compare hold slack endpoint by endpoint.
# It fails when it cannot read its inputs or when its classes do not add up to the hold<N> instances.
HOLD_STAGE ?= 6_final
HOLD_SIGNOFF ?=
HOLD_COMPARE ?=
HOLD_BUILD = $(CHECK_BUILD)/hold/$(HOLD_STAGE)
HOLD_ARGS = $(RESULTS)/$(HOLD_STAGE).odb $(HOLD_BUILD) $(if $(filter 6_final,$(HOLD_STAGE)),,--spef global-route) \
	$(if $(HOLD_SIGNOFF),--signoff $(HOLD_SIGNOFF)) $(if $(HOLD_COMPARE),--compare $(HOLD_COMPARE))

.PHONY: hold-classes hold-classes-cases worst-paths
hold-classes hold-classes-cases worst-paths: THREADS = 4

hold-classes:
	@mkdir -p $(HOLD_BUILD)
	@$(CHECK_ENV) scripts/hold_classes $(HOLD_ARGS) > $(HOLD_BUILD)/hold_classes.txt 2>&1; status=$$?; \
		cat $(HOLD_BUILD)/hold_classes.txt; exit $$status

# Each database edit in tests/cases/scripts/hold_*.tcl must make the report fail where the clean input passes.
hold-classes-cases:
	@mkdir -p $(CHECK_BUILD)/hold/cases
	@$(CHECK_ENV) scripts/hold_classes $(RESULTS)/6_final.odb $(CHECK_BUILD)/hold/cases/clean \
		> $(CHECK_BUILD)/hold/cases/clean.txt 2>&1 || \
		{ echo "hold-classes-cases: the clean input fails: $$(tail -1 $(CHECK_BUILD)/hold/cases/clean.txt)"; exit 1; }
	@for case in tests/cases/scripts/hold_*.tcl; do \
		name=$$(basename $$case .tcl); \
		if $(CHECK_ENV) scripts/hold_classes $(RESULTS)/6_final.odb $(CHECK_BUILD)/hold/cases/$$name --damage $$case \
			> $(CHECK_BUILD)/hold/cases/$$name.txt 2>&1; then echo "$$case: passed, but should fail"; exit 1; fi; \
		grep -q '^hold classes: FAIL' $(CHECK_BUILD)/hold/cases/$$name.txt || { echo "$$case: no verdict"; exit 1; }; \
		echo "$$case: fails as it should ($$(grep '^hold classes: FAIL' $(CHECK_BUILD)/hold/cases/$$name.txt | cut -c1-150))"; \
	done

# WORST PATHS
# Writes the record of the worst paths from a sign-off output folder, with the breakdown of the paths that
# sign-off does not print in full timed on the flow's database of the same build. WORST_RUN names that build.
WORST_SIGNOFF ?= build/signoff/crb
WORST_RUN ?= the build in $(RESULTS)

worst-paths:
	@$(CHECK_ENV) scripts/worst_paths $(WORST_SIGNOFF) --run "$(WORST_RUN)" --database $(RESULTS)/6_final.odb \
		--build $(CHECK_BUILD)/worst_paths --output runs/worst_paths.rst
	@echo "worst paths: runs/worst_paths.rst from $(WORST_SIGNOFF)"

# VIEWS READ-BACK
# The hand-off views read as the top level reads them: the abstract against the GDS, the SPEF files and the
# timing models against sign-off's extraction of the routed DEF and flat timing of the netlist on it, and each
# mode's constraints on the netlist. The tables land in
# build/checks/views/tables.rst. Each case in tests/cases/scripts/views_*.sh damages a linked copy of the
# views and must make the read-back fail.
.PHONY: views-readback views-readback-cases views-readback-shift views-readback-shift-cases
views-readback views-readback-cases views-readback-shift views-readback-shift-cases: THREADS = 4

# The timing part extracts the routed DEF as sign-off does, with the tool that tools/tools.mk names.
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
READBACK_ENV = EXTRACT_RUN="$(EXTRACT_RUN)" TECH_LEF=$(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	SC_LEF="$(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	ADDITIONAL_LEFS="$(PLATFORM_LEF)/fakeram7_256x256.lef $(PLATFORM_LEF)/fakeram7_256x32.lef" \
	RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(VIEWS_TOOL_ARGS)
READBACK_DEF = --def $(RESULTS)/6_final.def

VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN_TOP),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc \
	_shift.sdc)

views-readback:
	$(call need,$(VIEW_FILES))
	$(call run_check,views,$(READBACK_ENV) $(PYTHON_EXE) scripts/read_views $(VIEWS) $(CHECK_BUILD)/views $(READBACK_DEF),.)

views-readback-cases:
	$(call need,$(VIEW_FILES))
	@mkdir -p $(CASE_BUILD)
	@$(CHECK_ENV) $(READBACK_ENV) $(PYTHON_EXE) scripts/read_views $(VIEWS) $(CASE_BUILD)/clean_views $(READBACK_DEF) > $(CASE_BUILD)/clean_views.txt 2>&1; \
	for case in tests/cases/scripts/views_*.sh; do \
		name=$$(basename $$case .sh); \
		rm -rf $(CASE_BUILD)/$$name && mkdir -p $(CASE_BUILD)/$$name/views && \
		ln -s $(abspath $(VIEW_FILES)) $(CASE_BUILD)/$$name/views/ && \
		sh $$case $(CASE_BUILD)/$$name/views || { echo "$$case: does not apply"; exit 1; }; \
		$(CHECK_ENV) $(READBACK_ENV) $(PYTHON_EXE) scripts/read_views $(CASE_BUILD)/$$name/views $(CASE_BUILD)/$$name $(READBACK_DEF) \
			> $(CASE_BUILD)/$$name.txt 2>&1; \
		$(call expect_failure,$$case,views,$(CASE_BUILD)/$$name.txt); done

# SHIFT-MODE MODELS READ-BACK
# The read-back above, and the shift models of make views-shift against flat timing in shift at both corners.
# Its output goes to build/checks/views_shift.txt and its tables to build/checks/views_shift/tables.rst. Each
# case in tests/cases/scripts/shift_views_*.sh damages a linked copy of the views and must make it fail.
SHIFT_VIEW_FILES = $(VIEW_FILES) $(addprefix $(VIEWS)/$(DESIGN_TOP),_shift_slow.lib _shift_fast.lib)

views-readback-shift:
	$(call need,$(SHIFT_VIEW_FILES))
	@mkdir -p $(CHECK_BUILD)
	@$(CHECK_ENV) $(READBACK_ENV) $(PYTHON_EXE) scripts/read_views $(VIEWS) $(CHECK_BUILD)/views_shift --shift-models $(READBACK_DEF) \
		> $(CHECK_BUILD)/views_shift.txt 2>&1; status=$$?; \
		cat $(CHECK_BUILD)/views_shift.txt; [ $$status -eq 0 ] && grep -q '^check views: pass' $(CHECK_BUILD)/views_shift.txt

views-readback-shift-cases: CASE_BUILD = $(CHECK_BUILD)/cases/shift
views-readback-shift-cases:
	$(call need,$(SHIFT_VIEW_FILES))
	@mkdir -p $(CASE_BUILD)
	@$(CHECK_ENV) $(READBACK_ENV) $(PYTHON_EXE) scripts/read_views $(VIEWS) $(CASE_BUILD)/clean_views --shift-models $(READBACK_DEF) \
		> $(CASE_BUILD)/clean_views.txt 2>&1; \
	for case in tests/cases/scripts/shift_views_*.sh; do \
		name=$$(basename $$case .sh); \
		rm -rf $(CASE_BUILD)/$$name && mkdir -p $(CASE_BUILD)/$$name/views && \
		ln -s $(abspath $(SHIFT_VIEW_FILES)) $(CASE_BUILD)/$$name/views/ && \
		sh $$case $(CASE_BUILD)/$$name/views || { echo "$$case: does not apply"; exit 1; }; \
		$(CHECK_ENV) $(READBACK_ENV) $(PYTHON_EXE) scripts/read_views $(CASE_BUILD)/$$name/views $(CASE_BUILD)/$$name --shift-models $(READBACK_DEF) \
			> $(CASE_BUILD)/$$name.txt 2>&1; \
		$(call expect_failure,$$case,views,$(CASE_BUILD)/$$name.txt); done
