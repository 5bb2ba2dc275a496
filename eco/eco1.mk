# RELEASE 1.1
# Poisoned completions, as a functional ECO on the routed database of release 1.0. The patch is applied to a
# copy of the RTL, bench and model, the copy's RTL is synthesized as the reference, and flow/eco1.tcl changes
# the release database to match it.
ECO1 := build/eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_RTL = $(addprefix $(ECO1_SOURCE)/,$(RTL_FILES))
ECO1_SYNTH := $(ECO1)/synth
ECO1_RESULTS := $(ORFS_HOME)/results/asap7/crb/eco1
ECO1_VIEWS := $(ECO1)/views
ECO1_ORFS = $(ORFS) FLOW_VARIANT=eco1

# The register whose clock leaf each added one joins. The registers whose next state changes are patched by
# hand in flow/eco1.tcl.
ECO1_RELEASE_FLOPS := done_current error_busy skip_current drain_state[0] drain_state[1] \
	$(foreach bit,0 1 2 3 4 5 6 7,drain_pending[$(bit)])
ECO1_CLOCKS := u_cpl_parse.a_poisoned[0]=u_cpl_parse.a_status[0] u_cpl_parse.a_poisoned[1]=u_cpl_parse.a_status[3] \
	u_cpl_parse.b_poisoned[0]=u_cpl_parse.b_status[0] u_cpl_parse.b_poisoned[1]=u_cpl_parse.b_status[3] \
	$(foreach flop,$(ECO1_RELEASE_FLOPS),u_release.$(flop)=u_release.error_current)

ECO1_SOURCE_INPUTS = eco/eco1.patch $(RTL_FILES) $(wildcard tb/*.sv tb/cells/*.sv model/*) design.json
ECO1_SYNTH_INPUTS = $(ECO1_SOURCE)/stamp constraints/crb_func.sdc $(SYNTH_TOOL_FILES)
ECO1_INPUTS = $(ORFS_HOME)/finish.stamp $(ECO1_SYNTH)/stamp eco/eco1.mk flow/eco1.tcl scripts/eco_patch.py \
	scripts/netlist.py
ECO1_FINISH_INPUTS = $(ECO1)/eco.stamp flow/final_report.tcl flow/clock_report.tcl flow/clock_util.tcl flow/gds_pins.py
ECO1_VIEWS_INPUTS = $(ECO1)/finish.stamp flow/views.tcl constraints/crb_func.sdc constraints/crb_shift.sdc

.PHONY: eco1-source eco1-synth eco1 eco1-finish eco1-views

eco1-source:
	$(call stage,$(ECO1_SOURCE_INPUTS),$(ECO1_SOURCE)/stamp,eco1-source,\
		rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE) && cp -r rtl tb model design.json $(ECO1_SOURCE)/ && \
		patch -s -p1 -d $(ECO1_SOURCE) < eco/eco1.patch)

eco1-synth: eco1-source
	$(call stage,$(ECO1_SYNTH_INPUTS) <(echo $(TAG_WINDOW)),$(ECO1_SYNTH)/stamp,eco1-synth,\
		rm -rf $(ECO1_SYNTH)/stages && $(call synth_run,$(ECO1_SYNTH),constraints/crb_func.sdc,$(TAG_WINDOW),$(ECO1_RTL)))

# The gate change is written from the release's final netlist and the reference, then applied to a copy of
# the release's routed database.
eco1: finish eco1-synth
	$(call stage,$(ECO1_INPUTS),$(ECO1)/eco.stamp,eco1,\
		mkdir -p $(ECO1_RESULTS) && cp $(RESULTS)/5_route.odb $(ECO1_RESULTS)/start.odb && \
		cp $(RESULTS)/5_route.sdc $(ECO1_RESULTS)/start.sdc && \
		python3 scripts/eco_patch.py $(RESULTS)/6_final.v $(SYNTH_NETLIST) $(ECO1_SYNTH)/$(DESIGN_TOP).v \
			--clock $(ECO1_CLOCKS) --tcl $(ECO1)/patch.tcl > $(ECO1)/patch.log && cat $(ECO1)/patch.log && \
		$(ECO1_ORFS) START_SPEF=$(PROJECT_ROOT)/$(RESULTS)/6_final.spef ECO_PATCH=$(PROJECT_ROOT)/$(ECO1)/patch.tcl \
			run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco1.tcl > $(ECO1)/eco.log 2>&1 && grep '^eco1:' $(ECO1)/eco.log)

eco1-finish: eco1
	$(call stage,$(ECO1_FINISH_INPUTS),$(ECO1)/finish.stamp,eco1-finish,\
		rm -f $(ECO1_RESULTS)/6_* && $(ECO1_ORFS) do-finish do-gds > $(ECO1)/finish.log 2>&1 && \
		$(PYTHON_EXE) flow/gds_pins.py $(ECO1_RESULTS)/6_final.gds >> $(ECO1)/finish.log 2>&1 && \
		grep '^final:\|^clock:\|^gds_pins:' $(ECO1)/finish.log)

# HAND-OFF VIEWS
# Those of release 1.0, and the shift-mode timing models at SS and FF.
eco1-views: eco1-finish
	$(call stage,$(ECO1_VIEWS_INPUTS),$(ECO1_VIEWS)/stamp,eco1-views,\
		mkdir -p $(ECO1_VIEWS) && sed '/set_driving_cell/d' constraints/crb_func.sdc > $(ECO1_VIEWS)/$(DESIGN_TOP)_model.sdc && \
		sed '/set_driving_cell/d' constraints/crb_shift.sdc > $(ECO1_VIEWS)/$(DESIGN_TOP)_shift_model.sdc && \
		for view in slow fast func shift shift_slow shift_fast; do \
			VIEW=$$view VIEWS_DIR=$(PROJECT_ROOT)/$(ECO1_VIEWS) $(ECO1_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/views.tcl \
				> $(ECO1_VIEWS)/$$view.log 2>&1 && grep '^views:' $(ECO1_VIEWS)/$$view.log || exit 1; done && \
		cp $(ECO1_RESULTS)/6_final.gds $(ECO1_VIEWS)/$(DESIGN_TOP).gds)

# PROJECT CHECKS
# The checks of release 1.0 on the ECO's database, reference netlist and views, with the shift models read back.
ECO1_CHECK_VARIABLES = RESULTS=$(ECO1_RESULTS) VIEWS=$(ECO1_VIEWS) SYNTH_DIR=$(ECO1_SYNTH) CHECK_BUILD=$(ECO1)/checks \
	SCHEDULE_RUN="the release 1.1 build in build/eco1"

.PHONY: eco1-checks eco1-test

eco1-checks:
	$(MAKE) checks views-readback-shift $(ECO1_CHECK_VARIABLES)

# CI
# The patched copy's sources and bench, with mutants.
eco1-test: eco1-source
	signoff run signoff/crb_eco1.toml --only lock,design,bench,mutants --out build/signoff/ci-eco1

# PROTOCOL MODELS
# The models of the patched copy, outside CI like those of release 1.0.
.PHONY: eco1-model

eco1-model: eco1-source
	$(MAKE) -C $(ECO1_SOURCE)/model
