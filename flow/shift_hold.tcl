set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

# hold in shift at the fast corner, with a margin for the routes to come
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -min
# hold may use the kit's delay cells, which the dont-use list bars elsewhere as weak cells
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(FAST_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 1 -format end
report_worst_slack -min
report_design_area

check_stage
write_db $::env(STAGE_OUT)
