# TIMING VIEWS
# The models and their read-back time the layout tool's joint inputs as sign-off does. Kept apart from
# tools.mk, whose changes run every layout stage again.
VIEWS_TOOL_FILES = tools/views.mk tools/views_timing.tcl
VIEWS_TOOL_ARGS = VIEWS_TIMING_HOOK=$(PROJECT_ROOT)/tools/views_timing.tcl
