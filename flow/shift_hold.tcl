set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

# hold in shift at the fast corner, with a margin for the routes to come
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -min
# the registers that the sign-off reads worse than this extraction get that gap already here, so that their
# delay cells are placed before routing (flow/hold_gap.tcl)
source $::env(FLOW_DIR)/hold_gap.tcl
foreach {pattern gap} $::env(SHIFT_HOLD_GAP) {
  apply_hold_gap $pattern $gap
}
# hold may use the kit's delay cells, which the dont-use list bars elsewhere as weak cells
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(FAST_HOLD_MARGIN)
# the hold repair leaves removal alone: a reset release that reaches its pin within REMOVAL_MARGIN of the
# clock gets a delay cell ahead of that pin (r15: rst_line_n at the root reset synchronizer, -2.8 ps)
for {set round 0} {$round < 3} {incr round} {
  set ends [find_timing_paths -path_delay min -path_group asynchronous -group_path_count 1000 \
    -slack_max $::env(REMOVAL_MARGIN)]
  puts "removal round $round: [llength $ends] ends under $::env(REMOVAL_MARGIN) ps"
  if {![llength $ends]} break
  foreach end $ends {
    set pin [get_property $end endpoint]
    puts "removal [get_full_name $pin] [get_property $end slack]"
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] -buffer_name removal_delay \
      -net_name removal_delay
  }
  estimate_parasitics -placement
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 1 -format end
report_worst_slack -min
report_design_area

check_stage
write_db $::env(STAGE_OUT)
