# ----------------------------------------------------------------------------
# top.mk : checks of the top level beyond the common layout stages
# ----------------------------------------------------------------------------

# The stages of the top run through flow.mk with the scripts of flow/top.
# The power grid stage checks its nets before any cell is placed, and this
# check repeats it on the placed layout, where every cell must reach them.
.PHONY: top-grid
top-grid: $(BUILD)/amf_top/db/place.odb
	$(call run_stage,top,amf_top,grid_check,flow/top/grid_check.tcl)
	@grep -h "^grid:" $(BUILD)/amf_top/logs/grid_check.log
