set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

# Early leaf nets of the routed trees are made later. On r57's extracted wires at the slow corner the
# registers of clk_line arrived from 504.7 to 600.4 ps, but only 467 of 52,961 arrived more than 80 ps before
# the latest, the delineator's registers near the root among them, and the clk_queue tree's spread of 86.4 ps
# came from the clock pins of two banks (499.0 and 499.3 ps) against the next at 507.6 ps. The tree builder
# balanced these leaves on its estimate, and the denser routing of the gated branches made the rest later. So
# every leaf net that drives a register clock pin more than CLOCK_BALANCE_SPREAD_PS before the latest one of its
# clock gets a buffer in front of its loads, in a chain of as many buffers as its earliest pin needs, and the
# nets are routed again. A net whose latest pin the chain would take past the latest of its clock is left and
# named. The clock's own source registers, the dividers, are not counted, as in the skew check. A later leaf
# launches later, so a net is left too where a register on it launches a path whose setup slack would not keep
# CLOCK_BALANCE_SLACK_PS after the chain: on the first trial of this stage on the layout of the eight-word write
# queues, the fetch lanes' choice registers, on an early leaf, launched the encapsulator's fetch tags 20.2 ps short
# after the timing rounds. The timing rounds that follow repair the hold that the later leaves move.

proc extract_here {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(STAGE_DIR)/$name.spef
  read_spef $::env(STAGE_DIR)/$name.spef
}

set spread $::env(CLOCK_BALANCE_SPREAD_PS)
set step $::env(CLOCK_BALANCE_STEP_PS)
set cell [[ord::get_db] findMaster $::env(CLOCK_BALANCE_CELL)]
if {$cell eq "NULL"} {
  stage_fail "no cell $::env(CLOCK_BALANCE_CELL)"
}
set sources $::env(CLOCK_SOURCE_REGISTERS)

# register clock pins of each balanced clock with their late rising arrival, and their nets
# the worst setup slack of the paths that the registers on a net launch, from their outputs
proc launch_slack {net} {
  set worst 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc leaf_arrivals {clocks sources} {
  set result {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set skip 0
    foreach pattern $sources {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} continue
    set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $pin_clocks] != 1 || [lsearch -exact $clocks [lindex $pin_clocks 0]] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      stage_fail "no arrival at $name"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict lappend result [lindex $pin_clocks 0] [list $arrival $net]
  }
  return $result
}

proc report_spread {arrivals label} {
  dict for {clock entries} $arrivals {
    set times [lmap entry $entries {lindex $entry 0}]
    puts [format "clock balance, %s: %s from %.1f to %.1f ps, spread %.1f ps" $label $clock \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
}

extract_here before
set arrivals [leaf_arrivals $::env(CLOCK_BALANCE_CLOCKS) $sources]
report_spread $arrivals before

# the earliest and latest pin of each early net
set early {}
dict for {clock entries} $arrivals {
  set latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 0}]]
  set floor [expr {$latest - $spread}]
  set nets {}
  foreach entry $entries {
    lassign $entry arrival net
    if {[dict exists $nets $net]} {
      lassign [dict get $nets $net] first last
      dict set nets $net [list [expr {min($first, $arrival)}] [expr {max($last, $arrival)}]]
    } else {
      dict set nets $net [list $arrival $arrival]
    }
  }
  dict for {net range} $nets {
    lassign $range first last
    if {$first >= $floor} continue
    set count [expr {int(ceil(($floor - $first) / $step))}]
    if {$last + $count * $step > $latest} {
      puts [format "clock balance: %s left, pins %.1f to %.1f ps against %.1f to %.1f" [$net getName] $first $last $floor $latest]
      continue
    }
    set slack [launch_slack $net]
    if {$slack < $count * $step + $::env(CLOCK_BALANCE_SLACK_PS)} {
      puts [format "clock balance: %s left, pins %.1f to %.1f ps, its registers launch paths with %.1f ps of setup slack" \
        [$net getName] $first $last $slack]
      continue
    }
    lappend early [list $net $count $clock $first $last]
  }
}
if {![llength $early]} {
  puts "clock balance: no early leaf net"
} else {

  # the chains stand at the driver of each net, so that the net's own wire to its loads stays as it was
  set block [ord::get_db_block]
  set places {}
  foreach inst [$block getInsts] {
    dict set places $inst [$inst getLocation]
  }
  set added {}
  set touched {}
  set index 0
  foreach entry $early {
    lassign $entry net count clock first last
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      stage_fail "no driver on [$net getName]"
    }
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] x y
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    lappend touched $net
    set feed $net
    for {set link 0} {$link < $count} {incr link} {
      set inst [odb::dbInst_create $block $cell clock_balance_${index}_buffer]
      set out [odb::dbNet_create $block clock_balance_$index]
      $out setSigType CLOCK
      [$inst findITerm A] connect $feed
      [$inst findITerm Y] connect $out
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added $inst
      lappend touched $out
      set feed $out
      incr index
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $feed
    }
    puts [format "clock balance: %s (%s), pins %.1f to %.1f ps, %d buffers" [$net getName] $clock $first $last $count]
  }
  puts "clock balance: [llength $early] leaf nets, [llength $added] buffers of [$cell getName]"

  # every other cell is held where it is while the new ones are legalized
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # the wires of the split nets and of every net at a moved cell go, and the router lays them again
  set nets $touched
  set moved 0
  foreach inst [$block getInsts] {
    if {![dict exists $places $inst] || [$inst getLocation] eq [dict get $places $inst]} continue
    incr moved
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
  puts "clock balance: $moved other cells moved, [llength $nets] nets routed again"
  global_connect
  global_route
  detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
  check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
  # the router writes its report only with violations left, so any line in it fails the stage
  set drc [open $::env(STAGE_DIR)/drc.rpt]
  set lines [llength [regexp -all -inline -line {^.*\S.*$} [read $drc]]]
  close $drc
  if {$lines} {
    stage_fail "the route after the clock balance left a violation report of $lines lines"
  }

  extract_here after
  report_spread [leaf_arrivals $::env(CLOCK_BALANCE_CLOCKS) $sources] after
  report_worst_slack -max
  report_worst_slack -min

}

check_stage
write_db $::env(STAGE_OUT)
