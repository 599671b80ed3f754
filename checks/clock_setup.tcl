set_thread_count $::env(CHECK_THREADS)

proc check_fail {name text} {
  puts "$name FAIL: $text"
  exit 1
}

foreach name {CHECK_DB CHECK_MODE CHECK_CORNER CHECK_LIBS CHECK_DIR FUNC_SDC SHIFT_SDC PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_fail $check_name "$name is not set"
  }
}
set corner $::env(CHECK_CORNER)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {![file exists $::env(CHECK_DB)]} {
  check_fail $check_name "no database $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)

set mode $::env(CHECK_MODE)
switch $mode {
  func { set sdc $::env(FUNC_SDC) }
  shift { set sdc $::env(SHIFT_SDC) }
  default { check_fail $check_name "unknown mode $mode" }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics: extracted where given, else the global routes, else the placement
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    check_fail $check_name "no SPEF $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate (no global routes)"
}
puts "mode $mode, $corner corner, [file tail $sdc], parasitics: $parasitics"

# the late rising arrival at every register clock pin, with the one clock that reaches it
set arrivals {}
set domains {}
set unclocked 0
set sinks {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  set name [get_full_name $pin]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  if {[llength $clocks] > 1} {
    check_fail $check_name "$name is reached by [lmap clock $clocks {get_name $clock}]"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    check_fail $check_name "no arrival at $name"
  }
  dict set arrivals $name $arrival
  dict set domains $name [get_name [lindex $clocks 0]]
  dict incr sinks [get_full_name [get_nets -of_objects $pin]]
}
if {[dict size $arrivals] == 0} {
  check_fail $check_name "no clocked register in $mode mode"
}

# without a tree a root net drives thousands of clock pins, and the leaf nets of a built one at most some tens
set widest [tcl::mathfunc::max {*}[dict values $sinks]]
puts "[dict size $arrivals] register clock pins timed, $unclocked without a clock, at most $widest on one net"
if {$widest > 128} {
  check_fail $check_name "no clock tree: one net drives $widest register clock pins"
}
