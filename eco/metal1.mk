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

# LAYOUT
# These targets run with BLOCK=crb1k, on crb1k's routed database, and write the flow variant metal1 beside it.
METAL1_RESULTS := $(ORFS_HOME)/results/asap7/crb/metal1
METAL1_VIEWS := $(METAL1)/views
METAL1_ORFS = $(ORFS) FLOW_VARIANT=metal1

# The new clock load is kept off the leaves of the hold endpoints under 16 ps in either mode at FF.
METAL1_HOLD_INPUTS = $(ORFS_HOME)/finish.stamp flow/metal1_hold.tcl scripts/read_corner.tcl constraints/crb_func.sdc \
	constraints/crb_shift.sdc
METAL1_INPUTS = $(ORFS_HOME)/finish.stamp $(METAL1)/hold/stamp $(METAL1_SYNTH)/stamp eco/metal1.mk flow/metal1.tcl \
	$(METAL1_TOOL_FILES)
METAL1_FINISH_INPUTS = $(METAL1)/eco.stamp flow/final_report.tcl flow/clock_report.tcl flow/clock_util.tcl flow/gds_pins.py
METAL1_VIEWS_INPUTS = $(METAL1)/finish.stamp flow/views.tcl constraints/crb_func.sdc constraints/crb_shift.sdc

.PHONY: metal1-hold metal1 metal1-finish metal1-views

metal1-hold: finish
	$(call stage,$(METAL1_HOLD_INPUTS),$(METAL1)/hold/stamp,metal1-hold,\
		mkdir -p $(METAL1)/hold && for mode in func shift; do \
			PROJECT_ROOT=$(PROJECT_ROOT) CORNER=FF DATABASE=$(RESULTS)/6_final.odb SDC=constraints/crb_$$mode.sdc \
				SPEF=$(RESULTS)/6_final.spef ENDPOINTS=40 OUTPUT=$(METAL1)/hold/$$mode.txt \
				$(LAYOUT_RUN) flow/metal1_hold.tcl > $(METAL1)/hold/$$mode.log 2>&1 && \
			grep '^metal1_hold:' $(METAL1)/hold/$$mode.log || exit 1; done)

metal1: finish metal1-synth metal1-hold
	$(call stage,$(METAL1_INPUTS),$(METAL1)/eco.stamp,metal1,\
		mkdir -p $(METAL1_RESULTS) && cp $(RESULTS)/6_final.odb $(METAL1_RESULTS)/start.odb && \
		cp $(RESULTS)/6_final.sdc $(METAL1_RESULTS)/start.sdc && \
		$(METAL1_ORFS) METAL1_HOLD_BUFFERS=2 METAL1_HOLD_MARGIN=16 METAL1_HOLD_FILES="$(addprefix $(PROJECT_ROOT)/$(METAL1)/hold/,func.txt shift.txt)" \
			$(METAL1_TOOL_ARGS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/metal1.tcl > $(METAL1)/eco.log 2>&1 && \
		grep '^metal1:' $(METAL1)/eco.log)

metal1-finish: metal1
	$(call stage,$(METAL1_FINISH_INPUTS),$(METAL1)/finish.stamp,metal1-finish,\
		rm -f $(METAL1_RESULTS)/6_* && $(METAL1_ORFS) do-finish do-gds > $(METAL1)/finish.log 2>&1 && \
		$(PYTHON_EXE) flow/gds_pins.py $(METAL1_RESULTS)/6_final.gds >> $(METAL1)/finish.log 2>&1 && \
		grep '^final:\|^clock:\|^gds_pins:' $(METAL1)/finish.log)

# HAND-OFF VIEWS
# Those of crb1k, with the shift-mode timing models at SS and FF.
metal1-views: metal1-finish
	$(call stage,$(METAL1_VIEWS_INPUTS),$(METAL1_VIEWS)/stamp,metal1-views,\
		mkdir -p $(METAL1_VIEWS) && sed '/set_driving_cell/d' constraints/crb_func.sdc > $(METAL1_VIEWS)/$(DESIGN_TOP)_model.sdc && \
		sed '/set_driving_cell/d' constraints/crb_shift.sdc > $(METAL1_VIEWS)/$(DESIGN_TOP)_shift_model.sdc && \
		for view in slow fast func shift shift_slow shift_fast; do \
			VIEW=$$view VIEWS_DIR=$(PROJECT_ROOT)/$(METAL1_VIEWS) $(METAL1_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/views.tcl \
				> $(METAL1_VIEWS)/$$view.log 2>&1 && grep '^views:' $(METAL1_VIEWS)/$$view.log || exit 1; done && \
		cp $(METAL1_RESULTS)/6_final.gds $(METAL1_VIEWS)/$(DESIGN_TOP).gds)

# Each case in tests/cases/metal1 damages the database after the edit, and the ECO must stop at its check of
# unchanged cells. The cases run in a flow variant of their own.
.PHONY: metal1-cases

metal1-cases: finish metal1-hold
	@for case in tests/cases/metal1/*.tcl; do \
		mkdir -p $(ORFS_HOME)/results/asap7/crb/metal1_case && \
		cp $(RESULTS)/6_final.odb $(ORFS_HOME)/results/asap7/crb/metal1_case/start.odb && \
		cp $(RESULTS)/6_final.sdc $(ORFS_HOME)/results/asap7/crb/metal1_case/start.sdc && \
		if $(ORFS) FLOW_VARIANT=metal1_case METAL1_HOLD_BUFFERS=2 METAL1_HOLD_MARGIN=16 \
			METAL1_HOLD_FILES="$(addprefix $(PROJECT_ROOT)/$(METAL1)/hold/,func.txt shift.txt)" \
			METAL1_DAMAGE=$(PROJECT_ROOT)/$$case run RUN_SCRIPT=$(PROJECT_ROOT)/flow/metal1.tcl > $(METAL1)/case.log 2>&1; then \
			echo "$$case: passed, but should fail"; exit 1; fi; \
		grep -q 'edit moved or resized\|edit removed cells\|edit added the cell' $(METAL1)/case.log || \
			{ echo "$$case: no verdict"; tail -3 $(METAL1)/case.log; exit 1; }; \
		echo "$$case: fails as it should ($$(grep -o 'edit [a-z ]*[0-9]* cells[^\"]*' $(METAL1)/case.log | head -1))"; done

# PICTURE
# The changed area, from the fabric registers to the north edge, with the used spares and the routed nets.
.PHONY: metal1-picture

metal1-picture: metal1-finish
	FLOW_HOME=$(FLOW_HOME) python3 flow/change_picture.py $(METAL1_RESULTS)/6_final.def $(METAL1_RESULTS)/metal1_nets.txt \
		runs/crb1k_metal1_change.png --used $(METAL1_RESULTS)/metal1_spares.txt --area 150 190 213.516 319.14

# The floorplan and scan rules on the ECO's database, and the bad case of the rule for spare flops in use.
.PHONY: metal1-layout-cases

metal1-layout-cases: metal1-finish
	@mkdir -p $(METAL1)/checks
	@for case in tests/cases/floorplan/metal1/*.tcl; do \
		if scripts/check_floorplan $(METAL1_RESULTS)/6_final.def $$case > $(METAL1)/checks/case.txt 2>&1; then \
			echo "$$case: passed, but should fail"; exit 1; fi; \
		grep -q '^check_floorplan: .* failed' $(METAL1)/checks/case.txt || { echo "$$case: no verdict"; exit 1; }; \
		echo "$$case: fails as it should ($$(grep '^FAIL' $(METAL1)/checks/case.txt | head -2 | tr '\n' ' '))"; done

# PROJECT CHECKS
# The checks of crb1k on the ECO's database, reference netlist and views. The views are read back in both
# modes on their own, ahead of sign-off, because the new port buffers could not be placed near their pins.
METAL1_CHECK_VARIABLES = RESULTS=$(METAL1_RESULTS) VIEWS=$(METAL1_VIEWS) SYNTH_DIR=$(METAL1_SYNTH) \
	CHECK_BUILD=$(METAL1)/checks RESET_ROOT=$(METAL1_SOURCE) CHECK_DESIGN=eco/metal1_design.json \
	SCHEDULE_RUN="the release 1.3 build in build/metal1"

.PHONY: metal1-readback metal1-checks

metal1-readback:
	$(MAKE) views-readback views-readback-shift $(METAL1_CHECK_VARIABLES)

metal1-checks:
	$(MAKE) check-scan check-reset check-clock check-cells check-power check-layout $(METAL1_CHECK_VARIABLES)

# COUPLING
# The worst shift-mode hold path at FF on crb1k and on the ECO, each on sign-off's own extracted wires, arc by
# arc, and the parasitics of the nets on it. It reads a finished build and both sign-off runs and builds
# neither, so it has no prerequisites.
METAL1_SIGNOFF := build/signoff
METAL1_COUPLING = $(METAL1)/coupling
METAL1_PATH = PATH_FROM='ahb_hwdata[0]' PATH_TO='u_regs.window_base_q[0]$$_DFFE_PP_/D'

.PHONY: metal1-coupling

metal1-coupling:
	@mkdir -p $(METAL1_COUPLING)
	PROJECT_ROOT=$(PROJECT_ROOT) CORNER=FF DATABASE=$(RESULTS)/6_final.odb SPEF=$(METAL1_SIGNOFF)/crb1k/parasitics/FF.spef \
		SDC=constraints/crb_shift.sdc $(METAL1_PATH) $(LAYOUT_RUN) flow/hold_path.tcl > $(METAL1_COUPLING)/crb1k.log 2>&1
	PROJECT_ROOT=$(PROJECT_ROOT) CORNER=FF DATABASE=$(METAL1_RESULTS)/6_final.odb \
		SPEF=$(METAL1_SIGNOFF)/crb1k-metal1/parasitics/FF.spef SDC=constraints/crb_shift.sdc $(METAL1_PATH) \
		$(LAYOUT_RUN) flow/hold_path.tcl > $(METAL1_COUPLING)/metal1.log 2>&1
	$(PYTHON_EXE) flow/compare_path.py $(METAL1_COUPLING)/crb1k.log $(METAL1_COUPLING)/metal1.log > $(METAL1_COUPLING)/path.txt
	$(PYTHON_EXE) flow/compare_spef.py $(METAL1_SIGNOFF)/crb1k/parasitics/FF.spef \
		$(METAL1_SIGNOFF)/crb1k-metal1/parasitics/FF.spef --path $(METAL1_COUPLING)/crb1k.log \
		--path $(METAL1_COUPLING)/metal1.log --routed $(METAL1_RESULTS)/metal1_nets.txt > $(METAL1_COUPLING)/parasitics.txt
	@cat $(METAL1_COUPLING)/path.txt $(METAL1_COUPLING)/parasitics.txt

# CI
# The patched copy's sources and bench, with mutants.
.PHONY: metal1-test

metal1-test: metal1-source
	signoff run signoff/crb1k_metal1.toml --only lock,design,bench,mutants --out build/signoff/ci-metal1
