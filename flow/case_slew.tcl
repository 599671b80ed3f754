set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

# Both constraint files hold scan_mode constant, and the timer gives a constant net no slew, so no repair
# round ever saw the nets behind that port. The sign-off times them anyway: on r60 it read 332.1 ps at the
# first stage of the scan_mode synchronizer at the slow corner, behind a BUFx3 that also drives the select
# inverters of the bypass muxes. This stage frees the ports of CASE_SLEW_PORTS (pairs of port and held value), repairs slew and load on the
# extracted wires, legalizes the new and resized cells with every other cell held, and routes their nets again.

proc extract_here {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(STAGE_DIR)/$name.spef
  read_spef $::env(STAGE_DIR)/$name.spef
}

set block [ord::get_db_block]

extract_here before
foreach {port value} $::env(CASE_SLEW_PORTS) {
  unset_case_analysis [get_ports $port]
}
puts "case slew: limits before the repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells as they stand, to find what the repair adds, resizes or moves
set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
  dict set places $inst [$inst getLocation]
}

repair_design

set changed {}
foreach inst [$block getInsts] {
  if {![dict exists $masters $inst] || [dict get $masters $inst] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "case slew: [llength $changed] cells added or resized"

if {[llength $changed]} {
  # only the added and resized cells move
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # the wires of every net at an added, resized or moved cell go, and the router lays them again
  set nets {}
  set moved 0
  foreach inst [$block getInsts] {
    set added [expr {![dict exists $places $inst]}]
    if {!$added && [lsearch -exact $changed $inst] < 0 && [$inst getLocation] eq [dict get $places $inst]} continue
    if {!$added && [lsearch -exact $changed $inst] < 0} {
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "case slew: $moved other cells moved, [llength $nets] nets routed again"
  global_connect
  global_route
  detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
  check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
  # the router writes its report only with violations left, so any line in it fails the stage
  set drc [open $::env(STAGE_DIR)/drc.rpt]
  set lines [llength [regexp -all -inline -line {^.*\S.*$} [read $drc]]]
  close $drc
  if {$lines} {
    stage_fail "the route after the slew repair left a violation report of $lines lines"
  }
  extract_here after
}

puts "case slew: limits after the repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach {port value} $::env(CASE_SLEW_PORTS) {
  set_case_analysis $value [get_ports $port]
}
report_worst_slack -max
report_worst_slack -min

check_stage
write_db $::env(STAGE_OUT)
