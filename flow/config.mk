# DESIGN
# The Makefile names the top module of each level. Every level keeps its results under results/asap7/crb.
DESIGN_TOP ?= crb
export DESIGN_NAME = $(DESIGN_TOP)
export DESIGN_NICKNAME = crb
export PLATFORM = asap7
export FLOW_VARIANT ?= base

export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/$(DESIGN_TOP).v
export SDC_FILE = $(PROJECT_ROOT)/constraints/crb_flow.sdc

# LIBRARIES
# Slow corner, all three thresholds. RVT comes first, so flops, clock buffers and taps are RVT.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/setrc.tcl

# FLOORPLAN
export CORE_UTILIZATION_TARGET = 0.52
export CORE_ASPECT = 1.5
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/outline.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
# A level built on another layout's outline names that layout's die, core and signal pins in FROZEN_OUTLINE,
# a table of flow/frozen_read.tcl, and takes them in place of its own.
export FROZEN_OUTLINE ?=
ifneq ($(FROZEN_OUTLINE),)
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/frozen_outline.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/frozen_pins.tcl
endif
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/pdn_open.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
# Spare cells as a share of the standard-cell area, placed after global placement. The crb base has none.
export SPARE_AREA_PCT ?= 0
ifneq ($(SPARE_AREA_PCT),0)
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/spares.tcl
endif
# Port buffers further than this from their pins after global placement are moved to them.
export PORT_BUFFER_MAX_UM ?= 40
# The ECO's extraction (flow/extract.tcl) runs on the tool that tools/tools.mk names.
export EXTRACT_RUN
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/port_buffers.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# CORNERS
# Repairs see the slow corner for setup and the fast one for hold. The SRAMs have one view, which both take.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The tree stage reads the constraints again once SDC_FILE is unset, from this name.
export FLOW_SDC = $(PROJECT_ROOT)/constraints/crb_flow.sdc

# CLOCK TREE
# LVT buffers keep the insertion delay under 350 ps at SS, where RVT ones gave 406 ps.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 8

# FINISH
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_report.tcl
