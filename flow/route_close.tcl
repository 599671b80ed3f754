set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

# The router can end a call with violations left where wires crowd (r58: 82 after four rounds, in one spot at the
# south edge under x 350 to 450 um, on about twenty nets, most of them end-of-line keep-outs on M6), and a further
# call that went on from those wires only moved them about (60 left after two). So while the last call's report
# names a violation, the wires of the nets that it names go, and the router is called again, up to
# ROUTE_CLOSE_CALLS times; the stage fails if one is left, since the extraction of the clock stage refuses a
# layout with shorts.
proc violation_lines {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set lines [llength [regexp -all -inline -line {^.*\S.*$} [read $handle]]]
  close $handle
  return $lines
}

set report [file join [file dirname $::env(STAGE_IN)] drc.rpt]
set lines [violation_lines $report]
set call 0
while {$lines && $call < $::env(ROUTE_CLOSE_CALLS)} {
  incr call
  set handle [open $report]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
  close $handle
  set cleared 0
  foreach name $names {
    set net [[ord::get_db_block] findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "route close: call $call, the last report has $lines lines; wires of $cleared of its [llength $names] nets go"
  if {![grt::have_routes]} {
    global_route
  }
  set report $::env(STAGE_DIR)/drc_$call.rpt
  file delete $report
  detailed_route -output_drc $report -verbose 1
  set lines [violation_lines $report]
}
if {$lines} {
  stage_fail "the router left a violation report of $lines lines after $call further calls"
}
puts "route close: no violation after $call further calls"
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

check_stage
write_db $::env(STAGE_OUT)
