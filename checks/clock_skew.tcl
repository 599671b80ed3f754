set check_name "CLOCK SKEW"
source [file join [file dirname [info script]] clock_setup.tcl]

set limit $::env(SKEW_LIMIT_PS)
set synchronous {clk_line clk_queue clk_sched}
set faults 0

proc register_clock_pin {pin} {
  set instance [get_cells -of_objects $pin]
  set clock_pins [get_pins -of_objects $instance -filter is_register_clock]
  if {[llength $clock_pins] != 1} {
    return ""
  }
  return [get_full_name [lindex $clock_pins 0]]
}

# in shift every register is on clk_scan, so the trees and crossings are those found in functional mode at
# the same corner
set domain_file [file join $::env(CHECK_DIR) clock_domains_$corner.txt]
set crossing_file [file join $::env(CHECK_DIR) clock_crossings_$corner.txt]
if {$mode eq "func"} {
  set trees $domains
  set crossings {}
  foreach launch $synchronous {
    foreach capture $synchronous {
      if {$launch eq $capture} continue
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min_max \
        -group_path_count 10000000 -endpoint_path_count 1]
      set captured {}
      foreach end $ends {
        set endpoint [get_property $end endpoint]
        if {[get_property $endpoint is_port]} continue
        set capture_pin [register_clock_pin $endpoint]
        if {$capture_pin eq "" || ![dict exists $domains $capture_pin]} {
          check_fail $check_name "no register clock pin behind [get_full_name $endpoint]"
        }
        foreach start [get_fanin -to $endpoint -startpoints_only] {
          set start_name [get_full_name $start]
          if {[dict exists $domains $start_name] && [dict get $domains $start_name] eq $launch} {
            dict set captured $capture_pin $start_name 1
          }
        }
      }
      dict for {capture_pin launches} $captured {
        dict set crossings "$launch $capture" $capture_pin [dict keys $launches]
      }
    }
  }
  set file [open $domain_file w]
  dict for {pin clock} $domains {
    puts $file "$pin $clock"
  }
  close $file
  set file [open $crossing_file w]
  dict for {pair captured} $crossings {
    dict for {capture_pin launches} $captured {
      puts $file [list {*}$pair $capture_pin $launches]
    }
  }
  close $file
} else {
  foreach path [list $domain_file $crossing_file] {
    if {![file exists $path]} {
      check_fail $check_name "$path is missing: run the functional mode at the $corner corner first"
    }
  }
  set trees {}
  set file [open $domain_file]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 2} {
      check_fail $check_name "unparsed line in [file tail $domain_file]: $line"
    }
    lassign $line pin clock
    if {[dict exists $arrivals $pin]} {
      dict set trees $pin $clock
    }
  }
  close $file
  set crossings {}
  set file [open $crossing_file]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 4} {
      check_fail $check_name "unparsed line in [file tail $crossing_file]: $line"
    }
    lassign $line launch capture capture_pin launches
    dict set crossings "$launch $capture" $capture_pin $launches
  }
  close $file
  if {[dict size $trees] != [dict size $arrivals]} {
    check_fail $check_name "[expr {[dict size $arrivals] - [dict size $trees]}] register clock pins of this mode have no functional clock"
  }
}

# skew within each tree, as the spread of late arrivals over its register clock pins. The dividers are
# the sources of clk_queue and clk_sched and stand at the hub by design, so they are listed apart; their
# own paths are timed by the sign-off.
set spread {}
set sources 0
dict for {pin clock} $trees {
  set arrival [dict get $arrivals $pin]
  set source 0
  foreach pattern $::env(CLOCK_SOURCE_REGISTERS) {
    if {[string match $pattern $pin]} {
      set source 1
    }
  }
  if {$source} {
    puts [format "clock source %s on %s: arrival %.1f ps, not counted" $pin $clock $arrival]
    incr sources
    continue
  }
  if {![dict exists $spread $clock]} {
    dict set spread $clock [list $arrival $pin $arrival $pin]
    continue
  }
  lassign [dict get $spread $clock] early early_pin late late_pin
  if {$arrival < $early} {
    set early $arrival
    set early_pin $pin
  }
  if {$arrival > $late} {
    set late $arrival
    set late_pin $pin
  }
  dict set spread $clock [list $early $early_pin $late $late_pin]
}
if {$sources != [llength $::env(CLOCK_SOURCE_REGISTERS)]} {
  check_fail $check_name "found $sources clock source registers for the patterns $::env(CLOCK_SOURCE_REGISTERS)"
}
set worst 0.0
foreach clock [lsort [dict keys $spread]] {
  lassign [dict get $spread $clock] early early_pin late late_pin
  set skew [expr {$late - $early}]
  set worst [expr {max($worst, $skew)}]
  set tree [expr {$mode eq "func" ? $clock : "clk_scan through the $clock tree"}]
  puts [format "%s: skew %.1f ps, arrivals %.1f to %.1f ps" $tree $skew $early $late]
  if {$skew > $limit} {
    incr faults
    puts "  earliest $early_pin"
    puts "  latest   $late_pin"
  }
}
foreach clock $synchronous {
  if {![dict exists $spread $clock]} {
    check_fail $check_name "no register on $clock"
  }
}

# crossings: capture arrival less launch arrival for every register pair joined by a path
foreach launch $synchronous {
  foreach capture $synchronous {
    if {$launch ne $capture && ![dict exists $crossings "$launch $capture"]} {
      puts "$launch to $capture: no register pairs"
    }
  }
}
set report_pairs 5
set report {}
set total 0
set crossing_worst 0.0
foreach pair [lsort [dict keys $crossings]] {
  set skews {}
  dict for {capture_pin launches} [dict get $crossings $pair] {
    if {![dict exists $arrivals $capture_pin]} {
      check_fail $check_name "$capture_pin is not clocked in $mode mode"
    }
    set capture_arrival [dict get $arrivals $capture_pin]
    foreach launch_pin $launches {
      if {![dict exists $arrivals $launch_pin]} {
        check_fail $check_name "$launch_pin is not clocked in $mode mode"
      }
      lappend skews [list [expr {$capture_arrival - [dict get $arrivals $launch_pin]}] $launch_pin $capture_pin]
    }
  }
  set skews [lsort -real -index 0 $skews]
  set least [lindex $skews 0]
  set most [lindex $skews end]
  set count [llength $skews]
  incr total $count
  lassign $pair launch capture
  puts [format "%s to %s: %d register pairs, skew %.1f to %.1f ps" $launch $capture $count [lindex $least 0] [lindex $most 0]]
  foreach extreme [list $least $most] {
    lassign $extreme skew launch_pin capture_pin
    set worst [expr {max($worst, abs($skew))}]
    if {abs($skew) > $limit} {
      incr faults
      puts [format "  %.1f ps from %s to %s" $skew $launch_pin $capture_pin]
    }
  }

  set crossing_worst [expr {max($crossing_worst, abs([lindex $least 0]), abs([lindex $most 0]))}]

  # the pairs furthest from zero skew, either way
  set ranked [lsort -real -decreasing -index 0 [lmap entry $skews {linsert $entry 0 [expr {abs([lindex $entry 0])}]}]]
  dict set report $pair [list $count [lindex $least 0] [lindex $most 0] [lrange $ranked 0 [expr {$report_pairs - 1}]]]
}
if {![dict size $crossings]} {
  check_fail $check_name "no register pair crosses between [join $synchronous {, }]"
}

# crossing report of this mode and corner
set file [open [file join $::env(CHECK_DIR) crossing_skew_${mode}_$corner.rpt] w]
puts $file [format "Crossing skew, %s mode, %s corner: %d register pairs, worst %.1f ps, limit %.0f ps" \
  $mode $corner $total $crossing_worst $limit]
puts $file "database $::env(CHECK_DB), parasitics: $parasitics"
puts $file "skew is the capture clock pin's late arrival less the launch clock pin's"
puts $file ""
puts $file [format "%-10s %-10s %8s %10s %10s" launch capture pairs "least ps" "most ps"]
foreach launch $synchronous {
  foreach capture $synchronous {
    if {$launch eq $capture} continue
    if {![dict exists $report "$launch $capture"]} {
      puts $file [format "%-10s %-10s %8d %10s %10s" $launch $capture 0 - -]
      continue
    }
    lassign [dict get $report "$launch $capture"] count least most
    puts $file [format "%-10s %-10s %8d %10.1f %10.1f" $launch $capture $count $least $most]
  }
}
dict for {pair item} $report {
  lassign $pair launch capture
  puts $file ""
  puts $file "$launch to $capture, the $report_pairs pairs of largest skew:"
  foreach entry [lindex $item 3] {
    lassign $entry size skew launch_pin capture_pin
    puts $file [format "  %7.1f ps  %s  ->  %s" $skew $launch_pin $capture_pin]
  }
}
puts $file ""
close $file

puts [format "clock skew (%s, %s corner): worst %.1f ps, limit %.0f ps" $mode $corner $worst $limit]
if {$faults} {
  puts "CLOCK SKEW FAIL: $faults over the limit"
  exit 1
}
puts "CLOCK SKEW PASS"
