source $::env(FLOW_DIR)/setup.tcl

# buffers at the ports and a tree on scan_en
estimate_parasitics -placement
buffer_ports -inputs -outputs
# buffer_ports passes over the ports that case analysis holds in this mode: the scan ports
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port -buffer_name ${port}_port -net_name ${port}_buffered
}
# each scan input meets its chain's first flip-flop through a buffer (r15: scan_in[0] had none)
foreach port [get_ports {scan_in[*]}] {
  set name [get_full_name $port]
  set index [string map {scan_in {} [ {} ] {}} $name]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $name -buffer_name scan_in_${index}_port \
    -net_name scan_in_${index}_buffered
}
# the fanout bound also shapes the scan_en tree
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design -case_ports
repair_timing -setup -setup_margin 0
# setup repair can rebuffer a net of the scan_en tree past the fanout bound (r41: 65 pins), and this
# second repair splits it again
repair_design -case_ports

detailed_placement
improve_placement
check_placement -verbose

# figures of the placed database
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_failing_paths -format tsv -max_count 200 -file $::env(STAGE_DIR)/failing_paths.tsv

check_stage
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
