set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
estimate_parasitics -placement

# the input of a clock cell that carries its clock
proc clock_input {inst} {
  # a scan mux passes its functional input in this mode
  if {[string match *_mux/u_cell [string map {\\ {}} [$inst getName]]]} {
    return [$inst findITerm B1]
  }
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::db_to_sta_pin $iterm]
    if {[llength [get_property $pin clocks]]} {
      return $iterm
    }
  }
  return ""
}

proc stage_kind {inst} {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  switch -glob -- $name {
    *_root_mux/u_cell { return "root mux" }
    *bypass_mux/u_cell { return "bypass mux" }
    *bypass_mux/u_cell_inverter { return "inverter" }
    clock_trunk_* { return "trunk" }
    clock_spine_* { return "spine" }
    clock_tap_* { return "tap" }
    clock_line_tree_buffer { return "hub" }
    clock_line_wait_* { return "line wait" }
    *queue_divider* - *sched_divider* { return "divider" }
    *_clock_buffer { return "sram buffer" }
  }
  if {[string match ICG* $master]} {
    return "clock gate"
  }
  if {[string match INV* $master]} {
    return "inverter"
  }
  return "tree"
}

proc pin_time {iterm edge} {
  set pin [sta::db_to_sta_pin $iterm]
  return [list [get_property $pin arrival_max_$edge] [get_property $pin slew_max_$edge]]
}

# walk from a register clock pin back to the clock port; every inverter flips the edge, a register's
# clock pin takes the rising edge
proc clock_stages {sink} {
  set rows {}
  set iterm $sink
  set edge rise
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [pin_time $iterm $edge] in_arrival in_slew
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend rows [list port [[lindex [$net getBTerms] 0] getName] "" 0.0 $in_arrival $in_arrival $in_slew [llength [$net getITerms]]]
      break
    }
    set inst [$driver getInst]
    lassign [pin_time $driver $edge] out_arrival out_slew
    set input [clock_input $inst]
    if {$input eq ""} {
      error "no clock input on [$inst getName]"
    }
    set kind [stage_kind $inst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    } elseif {[string match *DFF* $master]} {
      set edge rise
    }
    lassign [pin_time $input $edge] cell_in
    lappend rows [list $kind [string map {\\ {}} [$inst getName]] $master [expr {$in_arrival - $out_arrival}] \
      [expr {$out_arrival - $cell_in}] $in_arrival $in_slew [expr {[llength [$net getITerms]] - 1}]]
    set iterm $input
  }
  return [lreverse $rows]
}

# latest register of each clock, as the insertion check finds it
foreach clock {clk_line clk_queue clk_sched clk_fabric} {
  set latest ""
  set latest_arrival -1
  set slowest 0.0
  set slowest_pin ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest_arrival} {
      set latest_arrival $arrival
      set latest $pin
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin $pin
    }
  }
  puts [format "\n%s: latest %.1f ps at %s, slowest edge %.1f ps at %s" $clock $latest_arrival \
    [get_full_name $latest] $slowest [get_full_name $slowest_pin]]
  puts [format "%-12s %8s %8s %8s %7s %5s  %s" stage cell net arrival slew loads cell]
  set totals {}
  foreach row [clock_stages [sta::sta_to_db_pin $latest]] {
    lassign $row kind name master wire cell arrival slew loads
    puts [format "%-12s %8.1f %8.1f %8.1f %7.1f %5d  %s (%s)" $kind $cell $wire $arrival $slew $loads $name $master]
    dict set totals $kind [expr {([dict exists $totals $kind] ? [dict get $totals $kind] : 0.0) + $wire + $cell}]
  }
  puts "by stage: [join [lmap {kind value} $totals {format "%s %.1f" $kind $value}] {, }]"
}

# slowest register clock edges, by clock
puts "\nclock pins with the slowest edges"
set ranked {}
foreach pin [all_registers -clock_pins] {
  lappend ranked [list [get_property $pin slew_max_rise] [get_full_name $pin]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
  puts [format "%7.1f  %s" {*}$entry]
}
