set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

# fill every gap in the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

check_stage
write_db $::env(STAGE_OUT)
set stem [file rootname $::env(STAGE_OUT)]
write_def $stem.def
write_verilog -remove_cells $::env(FILL_CELLS) $stem.v

# figures of the routed layout, on extracted wires
# the reports read the written SPEF back, because the session's own annotation leaves the clock latencies short
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stem.spef
read_spef $stem.spef
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_failing_paths -format tsv -max_count 200 -file $::env(STAGE_DIR)/failing_paths.tsv
