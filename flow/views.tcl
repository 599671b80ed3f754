set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

# hand-off views of the routed block, one corner a session, since with several corners loaded the fast
# model takes the slow clock-to-output and hides hold at the top; the platform has one set of extraction
# rules, so the final stage's SPEF serves every corner
read_spef $::env(VIEW_SPEF)
set corner $::env(VIEW_CORNER)
set stem $::env(STAGE_DIR)/srs

# abstract
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stem.lef
}

proc is_sram {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]
}

# clock ports and the clocks that each one drives in this mode
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      dict lappend clock_ports [get_full_name $source] [get_name $clock]
    }
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} continue
    # a divided clock belongs to the port of the clock at its divider
    set masters {}
    foreach start [get_fanin -to $source -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        lappend masters [get_full_name $start]
        continue
      }
      foreach master [get_property $start clocks] {
        foreach master_source [get_property $master sources] {
          lappend masters [get_full_name $master_source]
        }
      }
    }
    foreach name [lsort -unique $masters] {
      if {[dict exists $clock_ports $name]} {
        dict lappend clock_ports $name [get_name $clock]
      }
    }
  }
}
dict for {port clocks} $clock_ports {
  puts "$port drives [join $clocks {, }]"
}

# figures that rest on the SRAMs' typical-only views, as notes by pin name
set notes {}
foreach port [get_ports -filter "direction == input"] {
  if {[dict exists $clock_ports [get_name $port]]} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[is_sram $pin]} {
      dict lappend notes [get_name $port] "estimate: a path from this pin ends at an SRAM"
      break
    }
  }
}
foreach port [get_ports -filter "direction == output"] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[is_sram $pin]} {
      dict lappend notes [get_name $port] "estimate: a path to this pin starts at an SRAM"
      break
    }
  }
}

# the clock tree figures come from the earliest and latest clock pin, and the period from the worst path
dict for {port clocks} $clock_ports {
  set early ""
  set late ""
  foreach pin [all_registers -clock_pins -clock [get_clocks $clocks]] {
    set arrival_min [get_property $pin arrival_min_rise]
    set arrival_max [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival_max]} continue
    if {$early eq "" || $arrival_min < [lindex $early 0]} {
      set early [list $arrival_min $pin]
    }
    if {$late eq "" || $arrival_max > [lindex $late 0]} {
      set late [list $arrival_max $pin]
    }
  }
  puts [format "%s: clock pins from %.1f ps (%s) to %.1f ps (%s)" $port [lindex $early 0] \
    [get_full_name [lindex $early 1]] [lindex $late 0] [get_full_name [lindex $late 1]]]
  if {$early ne "" && [is_sram [lindex $early 1]]} {
    dict lappend notes $port "estimate: the earliest clock pin behind this port is an SRAM's"
  }
  if {$late ne "" && [is_sram [lindex $late 1]]} {
    dict lappend notes $port "estimate: the latest clock pin behind this port is an SRAM's"
  }
  set paths [find_timing_paths -path_delay max -to [get_clocks $clocks] -group_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts [format "%s: worst setup slack %.1f ps to %s" $port [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
    foreach point [get_property $path points] {
      if {[is_sram [get_property $point pin]]} {
        dict lappend notes $port "estimate: the worst path behind this clock's minimum period passes an SRAM"
        break
      }
    }
  }
}

write_timing_model -library_name srs_$corner -cell_name srs $stem\_$corner.lib

# notes go in as Liberty comments at the top of each pin's group
set macro_area 0.0
foreach inst [get_cells -filter "ref_name =~ fake*"] {
  set macro_area [expr {$macro_area + [get_property [get_lib_cells -of_objects $inst] area]}]
}
set file [open $stem\_$corner.lib]
set lines [split [read -nonewline $file] "\n"]
close $file
set marked {}
set out {}
foreach line $lines {
  lappend out $line
  if {[regexp {^(\s*)area : } $line -> indent]} {
    set out [linsert $out end-1 [format "%s/* estimate: the area holds %.1f um2 of SRAMs from their typical-only views */" \
      $indent $macro_area]]
  } elseif {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent name] && [dict exists $notes $name]} {
    foreach note [dict get $notes $name] {
      lappend out "$indent  /* $note */"
    }
    lappend marked $name
  }
}
set file [open $stem\_$corner.lib w]
puts $file [join $out "\n"]
close $file
foreach name [dict keys $notes] {
  if {$name ni $marked} {
    stage_fail "no pin $name in the timing model"
  }
}
puts "$corner model: [llength $marked] pins marked as estimates"
dict for {name pin_notes} $notes {
  foreach note $pin_notes {
    puts "  $name: $note"
  }
}
