source $::env(FLOW_DIR)/setup.tcl

set dbu [$block getDbUnitsPerMicron]

# chains as stitched
# each scan input is followed from flop to flop through the buffers that the placement repair put on
# longer hops, and through inverter pairs, since timing repair can move a scan input behind an inverter
# that the logic already has and add one of its own; an odd count would invert the hop and fails. A hop
# onto a net of wide fan-out can sit 18 stages deep in its repair tree, where the repair can also pick the
# clock inverter CKINVDC.
proc hop_kind {master} {
  if {[string match INV* $master] || [string match CKINV* $master]} {
    return INV
  }
  if {[string match BUF* $master]} {
    return BUF
  }
  return ""
}

proc scan_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set source [list port [lindex [$net getBTerms] 0]]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set source [list flop $inst]
      break
    }
    set kind [hop_kind $master]
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    } elseif {$kind ne "BUF"} {
      stage_fail "scan path into [[$iterm getInst] getName] passes through $master"
    }
    set net [[$inst findITerm A] getNet]
  }
  if {![info exists source]} {
    return ""
  }
  if {$inverted} {
    stage_fail "scan path into [[$iterm getInst] getName] passes through an odd number of inverters"
  }
  return $source
}

set flops {}
set next [dict create]
set heads [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops $inst
  set source [scan_source [$inst findITerm SI]]
  if {$source eq ""} {
    stage_fail "scan input of [$inst getName] has no source"
  }
  lassign $source kind object
  if {$kind eq "port"} {
    dict set heads [$object getName] $inst
  } else {
    dict set next $object $inst
  }
}

set chains [dict create]
set chained 0
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set port "scan_in\[$index\]"
  if {![dict exists $heads $port]} {
    stage_fail "$port reaches no scan flop"
  }
  set chain [list [dict get $heads $port]]
  while {[dict exists $next [lindex $chain end]]} {
    lappend chain [dict get $next [lindex $chain end]]
  }
  dict set chains $index $chain
  incr chained [llength $chain]
}
if {$chained != [llength $flops]} {
  stage_fail "the chains hold $chained of [llength $flops] scan flops"
}

# order by clock leaf
# on a hop between flops of one clock leaf the timer's early and late derates cancel over the whole clock
# path, and between leaves only down to their branch point, so stitched by location alone the scan inputs
# were 5,900 of the 7,020 hold misses at the fast corner after the tree (r30). Each chain keeps its flops,
# takes its leaves in the order of their centres up and down the columns from west to east, and within a
# leaf goes each time to the nearest flop left.
set column [expr {round($::env(SCAN_COLUMN) * $dbu)}]
proc order_key {x y} {
  upvar column column
  set index [expr {int($x / $column)}]
  set y [expr {round($y)}]
  return [list $index [expr {$index % 2 ? -$y : $y}]]
}
proc by_key {items} {
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $items]] { lindex $item 2 }]
}

# within a leaf, each next flop is the nearest one left to the last
proc nearest_walk {insts from} {
  set walk {}
  set left $insts
  lassign $from x0 y0
  while {[llength $left]} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [[lindex $left $index] getLocation] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set inst [lindex $left $best]
    lappend walk $inst
    set left [lreplace $left $best $best]
    lassign [$inst getLocation] x0 y0
  }
  return $walk
}

set ordered [dict create]
dict for {index chain} $chains {
  set leaves [dict create]
  foreach inst $chain {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set groups {}
  dict for {leaf insts} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend groups [list {*}[order_key [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]] $insts]
  }
  set chain {}
  set from [[dict get $heads "scan_in\[$index\]"] getLocation]
  foreach insts [by_key $groups] {
    set walk [nearest_walk $insts $from]
    lappend chain {*}$walk
    set from [[lindex $walk end] getLocation]
  }

  # a chain must not end on the first stage of a synchronizer, so its last other flop moves to the end
  set tail [llength $chain]
  while {$tail > 0 && [string match $::env(SCAN_NO_TAIL) [string map {\\ {}} [[lindex $chain $tail-1] getName]]]} {
    incr tail -1
  }
  if {$tail > 0 && $tail < [llength $chain]} {
    set chain [concat [lreplace $chain $tail-1 $tail-1] [list [lindex $chain $tail-1]]]
  }
  dict set ordered $index $chain
}

# restitch
# the buffers and inverters left without a load once the scan inputs are free carried only scan hops, and go
set feeds [dict create]
set kept [dict create]
dict for {index chain} $chains {
  set net [[[dict get $heads "scan_in\[$index\]"] findITerm SI] getNet]
  dict set feeds $index $net
  dict set kept [$net getName] 1
}

# each scan output must be driven from the last flop of its chain, through buffers and inverter pairs
# only, before the port moves to the new last flop
dict for {index chain} $chains {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set inverted 0
  while {[set driver [$net getFirstOutput]] ne "NULL" && [set kind [hop_kind [[[$driver getInst] getMaster] getName]]] ne ""} {
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq "NULL" || [$driver getInst] ne [lindex $chain end] || $inverted} {
    stage_fail "scan_out\[$index\] is not driven from the last flop of its chain through buffers and inverter pairs"
  }
}
set freed {}
foreach inst $flops {
  set iterm [$inst findITerm SI]
  lappend freed [[$iterm getNet] getName]
  $iterm disconnect
}

# the path to each scan output can share a repair inverter with the logic, so the port leaves it whole
# and is joined to the new last flop's output directly
dict for {index chain} $chains {
  set port [$block findBTerm "scan_out\[$index\]"]
  lappend freed [[$port getNet] getName]
  $port disconnect
}
set removed 0
while {[llength $freed]} {
  # by name, since a net can be listed twice and be gone the second time
  set name [lindex $freed end]
  set freed [lrange $freed 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $kept $name]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[hop_kind [[$inst getMaster] getName]] eq ""} continue
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend freed [$input getName]
  incr removed
}

set record [open $::env(STAGE_DIR)/chains.txt w]
set length 0.0
dict for {index chain} $ordered {
  set previous [dict get $feeds $index]
  set last ""
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    if {$last ne ""} {
      lassign [$last getLocation] x1 y1
      lassign [$inst getLocation] x2 y2
      set length [expr {$length + (abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
    }
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[string map {\\ {}} [$inst getName]]_scan"]
      $output connect $previous
    }
    set last $inst
  }

  # the scan output moves to the new last flop
  [$block findBTerm "scan_out\[$index\]"] connect $previous
  puts $record [format "%d %d %s %s" $index [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $record
puts [format "scan order: %d chains, %d flops by clock leaf, %d hop buffers and inverters removed, %.0f um of hops" \
  [dict size $ordered] [llength $flops] $removed $length]

check_stage
write_db $::env(STAGE_OUT)
