set check_name "INSERTION DELAY"
source [file join [file dirname [info script]] clock_setup.tcl]

# limits by clock, in ps
set limits $::env(INSERTION_LIMITS_PS)
set clocks [expr {$mode eq "func" ? {clk_line clk_queue clk_sched clk_fabric} : {clk_scan}}]

# latest arrival from the source port, which for a divided clock includes the way through its divider
set latest {}
dict for {pin clock} $domains {
  set arrival [dict get $arrivals $pin]
  if {![dict exists $latest $clock] || $arrival > [lindex [dict get $latest $clock] 0]} {
    dict set latest $clock [list $arrival $pin]
  }
}

set faults 0
foreach clock $clocks {
  if {![dict exists $limits $clock]} {
    check_fail $check_name "no limit for $clock"
  }
  if {![dict exists $latest $clock]} {
    check_fail $check_name "no register on $clock"
  }
  lassign [dict get $latest $clock] arrival pin
  set limit [dict get $limits $clock]
  puts [format "%s: insertion %.1f ps, limit %.0f ps, at %s" $clock $arrival $limit $pin]
  if {$arrival > $limit} {
    incr faults
  }
}
foreach clock [dict keys $latest] {
  if {$clock ni $clocks} {
    check_fail $check_name "$clock is not expected in $mode mode"
  }
}

if {$faults} {
  puts "INSERTION DELAY FAIL: $faults over the limit"
  exit 1
}
puts "INSERTION DELAY PASS"
