set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

# Clock nets whose wires the router made long and slow: on r55 the first net below the clock gate of one
# store entry (u_encapsulator/u_store/g_trib[10].g_entry[0]) ran 310 um of wire from a BUFx8 to eight leaf
# buffers over 94 x 55 um, read a slew of 178 ps at its far leaf where the placement estimate had 78 ps, and
# put that leaf's registers 605 ps late, 88 ps after the earliest register of clk_line; a stronger driver
# alone took 11 ps off (BUFx16f, a trial on r55's extracted wires), since the wire's resistance sets most of
# the delay. So the clock nets whose slew at a load passes CLOCK_ECO_SLEW_PS on the extracted wires are
# routed again on the upper layers CLOCK_ECO_LAYERS, whose resistance per micron is about 60% of M4's and
# M5's, and their drivers take the strongest clock buffer, legalized with every other cell held; the nets of
# any cell that legalizing moves are routed again too. The stage fails if the route leaves a violation, and
# reports the nets still over the limit, which the skew check then judges.

proc extract_here {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(STAGE_DIR)/$name.spef
  read_spef $::env(STAGE_DIR)/$name.spef
}

# the worst rising or falling slew at an input of each clock net, with the net's driving instance
proc slow_clock_nets {limit} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::db_to_sta_pin $iterm]
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$worst > $limit} {
      lappend found [list $net $inst $worst]
    }
  }
  return $found
}

set limit $::env(CLOCK_ECO_SLEW_PS)
set strong [[ord::get_db] findMaster $::env(CLOCK_ECO_CELL)]
if {$strong eq "NULL"} {
  stage_fail "no cell $::env(CLOCK_ECO_CELL)"
}

extract_here before
report_worst_slack -max
report_worst_slack -min
set slow [slow_clock_nets $limit]
puts "clock eco: [llength $slow] clock nets over $limit ps of slew"

set changed {}
set slow_nets {}
foreach entry $slow {
  lassign $entry net inst slew
  puts [format "clock eco: %s, %.1f ps, driven by %s (%s)" [$net getName] $slew [$inst getName] [[$inst getMaster] getName]]
  lappend slow_nets $net
  if {[[$inst getMaster] getName] ne [$strong getName]} {
    lappend changed $inst
  }
}

# a clock gate that drives a resized buffer takes the CLOCK_ECO_GATE function in its own threshold voltage: on
# the first trial of this stage on r55 an ICGx1 in front of a buffer raised to BUFx16f took 56 ps in place of
# 22, and its branch of clk_line became the latest at 602 ps
set gate_function $::env(CLOCK_ECO_GATE)
set gates {}
foreach inst $changed {
  set feed [[$inst findITerm A] getNet]
  if {$feed eq "NULL"} continue
  set driver [$feed getFirstOutput]
  if {$driver eq "NULL"} continue
  set gate [$driver getInst]
  set master [[$gate getMaster] getName]
  if {![regexp {^ICG(x[0-9p]+)(DC)?_ASAP7_75t_(\w+)$} $master -> size dc vt]} continue
  regexp {^x([0-9]+)} $size -> strength
  regexp {^ICGx([0-9]+)} $gate_function -> wanted
  if {$strength >= $wanted} continue
  set stronger [[ord::get_db] findMaster ${gate_function}_ASAP7_75t_$vt]
  if {$stronger eq "NULL"} {
    stage_fail "no cell ${gate_function}_ASAP7_75t_$vt"
  }
  if {[lsearch -exact [lmap entry $gates {lindex $entry 0}] $gate] < 0} {
    puts "clock eco: gate [$gate getName] ($master) to [$stronger getName]"
    lappend gates [list $gate $stronger]
  }
}

if {[llength $slow_nets]} {
  set_net_routing -layers $::env(CLOCK_ECO_LAYERS) [lmap net $slow_nets { get_nets [$net getName] }]
  # every other cell is held where it is, so that only the resized drivers and the cells they overlap move
  set block [ord::get_db_block]
  set held {}
  set places {}
  set edited [concat $changed [lmap entry $gates {lindex $entry 0}]]
  foreach inst [$block getInsts] {
    dict set places $inst [$inst getLocation]
    if {[lsearch -exact $edited $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach inst $changed {
    $inst swapMaster $strong
  }
  foreach entry $gates {
    lassign $entry gate stronger
    $gate swapMaster $stronger
    lappend changed $gate
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # the wires of every net at a resized or moved cell go, and the router lays them again
  set nets $slow_nets
  set moved 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getLocation] eq [dict get $places $inst]} continue
    if {[lsearch -exact $changed $inst] < 0} {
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
  puts "clock eco: [expr {[llength $changed] - [llength $gates]}] drivers resized to [$strong getName], [llength $gates] gates to $gate_function, $moved other cells moved, [llength $nets] nets routed again"
  global_connect
  global_route
  detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
  check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
  # the router writes its report only with violations left, so any line in it fails the stage
  set drc [open $::env(STAGE_DIR)/drc.rpt]
  set lines [llength [regexp -all -inline -line {^.*\S.*$} [read $drc]]]
  close $drc
  if {$lines} {
    stage_fail "the route after the clock eco left a violation report of $lines lines"
  }

  extract_here after
  report_worst_slack -max
  report_worst_slack -min
  foreach entry $slow {
    lassign $entry net inst before
    set after 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property [sta::db_to_sta_pin $iterm] $property]
        if {$slew ne "" && $slew > $after} {
          set after $slew
        }
      }
    }
    puts [format "clock eco: %s from %.1f to %.1f ps" [$net getName] $before $after]
  }
  foreach entry [slow_clock_nets $limit] {
    lassign $entry net inst slew
    puts [format "clock eco: %s still over the limit at %.1f ps" [$net getName] $slew]
  }
}

check_stage
write_db $::env(STAGE_OUT)
