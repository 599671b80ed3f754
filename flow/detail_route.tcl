set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

# the guides of the global route do not travel in the database
if {![grt::have_routes]} {
  global_route
}
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

check_stage
write_db $::env(STAGE_OUT)
