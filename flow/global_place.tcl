source $::env(FLOW_DIR)/setup.tcl

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_tns
check_stage
write_db $::env(STAGE_OUT)
