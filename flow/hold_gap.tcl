# hold padding for registers whose hold the flow's extraction reads better than the sign-off's, and the
# guard that keeps their padding through a later round that repairs setup in another mode
#
# hold_gap_pins PATTERN: the clock pins of the registers whose full name matches PATTERN
proc hold_gap_pins {pattern} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    stage_fail "no register clock pin matches $pattern"
  }
  return $pins
}

proc hold_gap_worst {cells} {
  set paths [find_timing_paths -path_delay min -to $cells -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    stage_fail "no hold path ends at the padded registers"
  }
  return [get_property [lindex $paths 0] slack]
}

# apply_hold_gap PATTERN GAP: GAP ps more hold uncertainty at the clock pins that match PATTERN. An
# uncertainty set on a pin takes the place of its clock's, not adds to it (a probe of r48's placement in
# shift: 20 ps on the request synchronizer of the register bridge moved its slack by 10 ps, since clk_scan
# has 10 ps of hold uncertainty), so the clock's own figure is read from a path and added back; the slack
# must then move by the gap, or the stage fails
proc apply_hold_gap {pattern gap} {
  set pins [hold_gap_pins $pattern]
  set cells [get_cells -of_objects $pins]
  set before [hold_gap_worst $cells]
  set_clock_uncertainty -hold 0 $pins
  set bare [hold_gap_worst $cells]
  set base [expr {$bare - $before}]
  set_clock_uncertainty -hold [expr {$base + $gap}] $pins
  set after [hold_gap_worst $cells]
  if {abs($before - $after - $gap) > 0.01} {
    stage_fail [format "hold gap: the worst slack moved from %.2f to %.2f ps, not by %.2f" $before $after $gap]
  }
  puts [format "hold gap: %.1f ps over the clock's %.1f ps at %d clock pins matching %s (worst hold %.2f -> %.2f ps)" \
    $gap $base [llength $pins] $pattern $before $after]
}

# keep_hold_gap PATTERN: the hold buffers in front of the data pins of the matching registers, and the nets
# at their clock pins, are not touched by the repair that follows. On r46 the last round, which repairs setup
# in the functional mode at the slow corner and takes every gain, worked on the register bridge's captures,
# whose paths from the line reset run through the shift repair's hold buffers, and hold in shift at the fast
# corner fell from a met repair stage to -8.9 ps at sign-off; on r41, without that round, it held
proc keep_hold_gap {pattern} {
  set block [ord::get_db_block]
  set kept_insts {}
  set kept_nets {}
  foreach pin [hold_gap_pins $pattern] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} {
      stage_fail "no instance for [get_full_name $pin]"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend kept_nets $net
        continue
      }
      # the chain of hold buffers that drives this pin
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![string match hold* [$buffer getName]]} break
        lappend kept_insts $buffer
        set net "NULL"
        foreach input [$buffer getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set net [$input getNet]
          }
        }
      }
    }
  }
  set kept_insts [lsort -unique $kept_insts]
  set kept_nets [lsort -unique $kept_nets]
  foreach inst $kept_insts {
    $inst setDoNotTouch 1
  }
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
  set masters {}
  foreach inst $kept_insts {
    lappend masters [[$inst getMaster] getName]
  }
  puts "hold gap kept: [llength $kept_insts] hold buffers and [llength $kept_nets] clock nets at registers matching $pattern"
  return [list $kept_insts $masters $kept_nets]
}

# release_hold_gap KEPT: takes the guard off, and fails the stage if a kept buffer changed its cell
proc release_hold_gap {kept} {
  lassign $kept insts masters nets
  set changed 0
  foreach inst $insts master $masters {
    if {[[$inst getMaster] getName] ne $master} {
      incr changed
    }
    $inst setDoNotTouch 0
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
  if {$changed} {
    stage_fail "hold gap: $changed kept hold buffers changed their cell"
  }
  puts "hold gap released: [llength $insts] hold buffers unchanged"
}
