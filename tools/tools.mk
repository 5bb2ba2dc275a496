# TOOLS
# Synthesis, layout and equivalence checking, by step. The versions are in tools/README.rst.
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# SYNTHESIS
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(SYNTH_LIB_DIR)/fakeram7_256x256.lib $(SYNTH_LIB_DIR)/fakeram7_256x32.lib
SYNTH_TOOL_FILES = tools/tools.mk tools/synth.tcl
synth_run = SYNTH_LIBS="$(SYNTH_LIBS)" $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) > $(1)/synth.log 2>&1

# LAYOUT
# The stock flow runs every stage on the layout tool, and the project's own scripts run on it too.
LAYOUT_EXE = $(LAYPNR)
LAYOUT_RUN = $(LAYPNR) -exit -no_init -threads $(THREADS)
ORFS_TOOL_ARGS = OPENROAD_EXE=$(LAYPNR) EXTRACT_RUN='$(EXTRACT_RUN)'

# EXTRACTION
# The routed block's wires, for the ECO, the finish and the views read-back, are extracted by OpenROAD as
# sign-off extracts them, since the layout tool's own extraction read clock nets with about a sixth more
# capacitance (tools/README.rst).
EXTRACT_RUN = openroad -no_init -no_splash -exit

# EQUIVALENCE
equivalence_run = SYNTH_LIBS="$(SYNTH_LIBS)" tools/eqcheck.sh $(1) $(2) $(3) $(4) $(5)

# METAL-ONLY ECO
# The router's own command keeps the two new output nets of release 1.3 on the upper layers.
METAL1_TOOL_FILES = tools/metal1_routing.tcl
METAL1_TOOL_ARGS = METAL1_ROUTING_HOOK=$(PROJECT_ROOT)/tools/metal1_routing.tcl
