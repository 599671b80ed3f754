set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
# the constraints are read again on the routed wires, extracted and read back, so that the port budgets that
# they set from the mean clock arrival follow the routed tree as in the sign-off, which reads its SPEF before
# the constraints: read before any parasitics, they left the first flop of scan chain 1 10.97 ps short of
# hold from scan_in[1] in shift at the fast corner (r29)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/constraints.spef
read_spef $::env(STAGE_DIR)/constraints.spef
if {[info exists ::env(STAGE_SDC)] && $::env(STAGE_SDC) ne ""} {
  read_sdc $::env(STAGE_SDC)
} else {
  read_sdc $::env(FUNC_SDC)
}
# ports freed of their case analysis for the repair, as pairs of port and held value
set free_ports [expr {[info exists ::env(ECO_FREE_PORTS)] ? $::env(ECO_FREE_PORTS) : {}}]
foreach {port value} $free_ports {
  unset_case_analysis [get_ports $port]
}

# registers whose hold this extraction reads better than the sign-off's get that gap on top of their clock's
# hold uncertainty, given as pairs of a name pattern and a figure in ps (flow/hold_gap.tcl)
source $::env(FLOW_DIR)/hold_gap.tcl
if {[info exists ::env(ECO_HOLD_GAP)]} {
  foreach {pattern gap} $::env(ECO_HOLD_GAP) {
    apply_hold_gap $pattern $gap
  }
}
# registers whose hold buffers and clock nets a round in another mode must leave as they are, given as the
# same pairs
set kept {}
if {[info exists ::env(ECO_KEEP_HOLD)]} {
  foreach {pattern gap} $::env(ECO_KEEP_HOLD) {
    lappend kept [keep_hold_gap $pattern]
  }
}

# hold and setup on extracted wires, where the clock arrivals have moved from the estimates; the router
# follows each round, and a round that loses is taken back
# the last round, in the functional mode at the slow corner, routes a round for any gain: on r46 the rounds
# stopped at -110.7 ps, with setup too far from its target for new wires to pay, and with every gain taken
# the first round closed at +1.1 ps
set gain_flags [expr {[info exists ::env(ECO_ALL_GAINS)] && $::env(ECO_ALL_GAINS) ? {-all_gains} : {}}]
repair_routed_timing {*}$gain_flags -hold_margin $::env(HOLD_MARGIN) -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
foreach guard $kept {
  release_hold_gap $guard
}
foreach {port value} $free_ports {
  set_case_analysis $value [get_ports $port]
}

check_stage
write_db $::env(STAGE_OUT)
