read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fault {text} {
  upvar #0 faults faults
  incr faults
  puts "FAULT: $text"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc um {value} {
  upvar #0 dbu dbu
  return [expr {$value / double($dbu)}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline and utilization
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $::env(ASPECT)) > 0.05 * $::env(ASPECT)} {
  fault [format "core aspect %.2f, not %.1f" $aspect $::env(ASPECT)]
}
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
puts [format "core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height [expr {100 * $utilization}]]
if {abs($utilization - $::env(UTILIZATION)) > $::env(UTILIZATION_TOLERANCE)} {
  fault [format "utilization %.1f%% is not within %.0f points of %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $::env(UTILIZATION_TOLERANCE)}] [expr {100 * $::env(UTILIZATION)}]]
}

# macros: facing bank pairs flush with one long edge, register files beside the row
set banks {}
set files {}
foreach inst $macros {
  set box [$inst getBBox]
  set entry [list [$box xMin] $inst]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend banks $entry }
    fakeregfile_32x46 { lappend files $entry }
    default { fault "macro [plain [$inst getName]] is not planned" }
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
if {[llength $banks] != 8 || [llength $files] != 6} {
  fault "[llength $banks] banks and [llength $files] register files, not 8 and 6"
}
set flush [expr {round(0.1 * $dbu)}]
foreach inst $banks {
  set box [$inst getBBox]
  if {abs([$box yMin] - [$core yMin]) > $flush && abs([$box yMax] - [$core yMax]) > $flush} {
    fault "bank [plain [$inst getName]] is not flush with the north or south core edge"
  }
}
set index 0
foreach inst $banks {
  set wanted [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $wanted} {
    fault "bank [plain [$inst getName]] is [$inst getOrient], not $wanted"
  }
  if {$index > 0} {
    set gap [um [expr {[[$inst getBBox] xMin] - [[[lindex $banks $index-1] getBBox] xMax]}]]
    if {$index % 2 && $gap < 2 * $::env(MACRO_HALO) + 10.0} {
      fault [format "pin channel before bank %s is %.2f um" [plain [$inst getName]] $gap]
    }
    if {!($index % 2) && ($gap < 0 || $gap > 0.1)} {
      fault [format "bank %s does not abut its western neighbour (%.2f um)" [plain [$inst getName]] $gap]
    }
  }
  incr index
}
set row_west [[[lindex $banks 0] getBBox] xMin]
set row_east [[[lindex $banks end] getBBox] xMax]
set columns {}
foreach entry $files {
  set inst [lindex $entry 1]
  set name [plain [$inst getName]]
  # pins towards the unit: the extractor's west of them, the encapsulator's east
  set wanted [expr {[string match u_encapsulator/* $name] ? "MY" : "R0"}]
  if {[$inst getOrient] ne $wanted} {
    fault "register file $name is [$inst getOrient], not $wanted"
  }
  dict lappend columns [lindex [split $name /] 0] [list [[$inst getBBox] yMin] $inst]
}
# each unit's register files stand in one column from its edge, the extractor's west of the banks
foreach {unit edge side} {u_extractor north west u_encapsulator south east} {
  if {![dict exists $columns $unit]} {
    fault "$unit has no register files"
    continue
  }
  set stack [lmap entry [lsort -integer -index 0 [dict get $columns $unit]] { lindex $entry 1 }]
  set bottom [[lindex $stack 0] getBBox]
  set top [[lindex $stack end] getBBox]
  if {$edge eq "north" && abs([$top yMax] - [$core yMax]) > $flush || $edge eq "south" && abs([$bottom yMin] - [$core yMin]) > $flush} {
    fault "the register files of $unit do not start at the $edge core edge"
  }
  if {$side eq "west" && [$top xMax] > $row_west || $side eq "east" && [$top xMin] < $row_east} {
    fault "the register files of $unit are not $side of the banks"
  }
  for {set index 1} {$index < [llength $stack]} {incr index} {
    set below [[lindex $stack $index-1] getBBox]
    set above [[lindex $stack $index] getBBox]
    if {abs([$above yMin] - [$below yMax]) > $flush || [$above xMin] != [$below xMin]} {
      fault "the register files of $unit are not one column"
    }
  }
}

# keep-outs: no cell within the halo of a macro, or before legalization no cell's centre
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
set legalized [expr {![info exists ::env(CHECK_GLOBAL)] || !$::env(CHECK_GLOBAL)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {!$legalized} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set box [odb::Rect]
    $box init $x $y $x $y
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      fault "cell [plain [$inst getName]] lies in the keep-out of [plain [$macro getName]]"
    }
  }
}

# clock cells: dividers and bypass muxes over the middle of the bank row, root muxes at the west end, or
# the line root mux under its ports above the bank row with CLOCK_PORT_HUB
set row_middle [expr {($row_west + $row_east) / 2}]
set port_hub [expr {[info exists ::env(CLOCK_PORT_HUB)] && $::env(CLOCK_PORT_HUB)}]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  if {[regexp {^u_clock_reset/(queue_divider|sched_divider|u_queue_bypass_mux/|u_sched_bypass_mux/)} $name]} {
    if {abs([$box xMin] - $row_middle) > 15 * $dbu} {
      fault "$name is [format %.1f [um [expr {[$box xMin] - $row_middle}]]] um from the middle of the bank row"
    }
  }
  if {$port_hub && [regexp {^u_clock_reset/u_line_root_mux/} $name]} {
    if {abs([$box xMin] - $row_middle) > 15 * $dbu} {
      fault "$name is [format %.1f [um [expr {[$box xMin] - $row_middle}]]] um from the middle of the bank row"
    }
  } elseif {[regexp {^u_clock_reset/u_(line|fabric)_root_mux/} $name] && [$box xMin] - [$core xMin] > 20 * $dbu} {
    fault "$name is not at the west end"
  }
}

# pins: edge and layer
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fault "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fault "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
  } else {
    set edge east
  }
  if {[string match ing_* $name] || $port_hub && $name in {clk_line clk_scan}} {
    set wanted {north {M5 M7}}
  } elseif {[string match egr_* $name]} {
    set wanted {south {M5 M7}}
  } else {
    set wanted {west {M4 M6}}
  }
  if {$edge ne [lindex $wanted 0] || $layer ni [lindex $wanted 1]} {
    fault "port $name is on the $edge edge on $layer, not [lindex $wanted 0] on [join [lindex $wanted 1] /]"
  }
}

# pin spans: ingress west of the bank row, egress east of it, each bus in order from its highest bit
proc pin_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return ""
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc bus_bits {name width} {
  set bits {}
  for {set index [expr {$width - 1}]} {$index >= 0} {incr index -1} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}
set core_west [$core xMin]
set core_east [$core xMax]
foreach {side names first last} [list \
  ingress [concat ing_valid [bus_bits ing_trib 5] [bus_bits ing_data 128]] $core_west $row_west \
  egress [concat egr_req_valid [bus_bits egr_req_trib 5] egr_valid [bus_bits egr_trib 5] [bus_bits egr_data 128]] \
    $row_east $core_east] {
  set previous ""
  set low ""
  set high ""
  foreach name $names {
    set x [pin_x $name]
    if {$x eq ""} continue
    if {$x < $first || $x > $last} {
      fault [format "%s pin %s at x = %.2f um lies outside %.2f to %.2f um" $side $name [um $x] [um $first] [um $last]]
    }
    if {$previous ne "" && $x <= $previous} {
      fault "$side pin $name is out of order"
    }
    set previous $x
    if {$low eq ""} {
      set low $x
    }
    set high $x
  }
  puts [format "%s pins from %.1f to %.1f um, between %.1f and %.1f um" $side [um $low] [um $high] [um $first] [um $last]]
}

# routing layers: signals on M2 to M7 and supply up to M9
if {$::env(SIGNAL_LAYERS) ne "M2-M7"} {
  fault "signal layers are $::env(SIGNAL_LAYERS), not M2-M7"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {M1 M2 M3 M4 M5 M6 M7 M8 M9}} {
        fault "supply wire of [$net getName] on $layer"
      }
    }
  }
}

# scan chains: port to port, one clock each, no divider, reset synchronizer or synchronizer first stage at the end
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[regexp {^u_clock_reset/u_(\w+)_mux/u_cell$} [plain [$source getName]] -> name]} {
      return $name
    }
    set input ""
    foreach pin {CLK A} {
      if {[$source findITerm $pin] ne "NULL"} {
        set input [$source findITerm $pin]
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the scan flop or scan output that a net reaches through buffers and inverter pairs
proc next_stage {net} {
  set nets [list $net]
  set found {}
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    return ""
  }
  return [lindex $found 0]
}

set on_chain {}
set chains 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set stage [next_stage [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set domains {}
  set length 0
  set last ""
  while {$stage ne "" && ![string match scan_out* $stage]} {
    if {[dict exists $on_chain $stage]} {
      fault "chain $index runs into a flop twice"
      break
    }
    dict set on_chain $stage $index
    dict set domains [clock_source $stage] 1
    set last $stage
    incr length
    set stage [next_stage [[$stage findITerm QN] getNet]]
  }
  if {$stage ne "scan_out\[$index\]"} {
    fault "chain $index does not end at scan_out\[$index\]"
    continue
  }
  incr chains
  if {[dict size $domains] != 1 || [dict keys $domains] eq ""} {
    fault "chain $index crosses clocks: [dict keys $domains]"
  }
  if {[string match $::env(SCAN_NO_TAIL) [plain [$last getName]]]} {
    fault "chain $index ends on the synchronizer stage [plain [$last getName]]"
  }
  puts "chain $index: [dict keys $domains], $length flops"
}
if {$chains != $::env(SCAN_CHAINS)} {
  fault "$chains chains, not $::env(SCAN_CHAINS)"
}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  set name [plain [$inst getName]]
  if {[string match SDFH* $cell] && ![dict exists $on_chain $inst]} {
    fault "scan flop $name is on no chain"
  }
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name] && [string match SDFH* $cell]} {
      fault "$name must stay off the chains"
    }
  }
  if {[string match DFFASRHQN* $cell] && [[$inst findITerm QN] getNet] ne "NULL" && [dict exists $on_chain $inst]} {
    fault "reset synchronizer $name is on a chain"
  }
}

# scan enable reaches the flops through a tree
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
# the tree is built by the repair that comes with legalization
if {!$legalized} {
  puts "scan_en tree: not judged before legalization (widest net drives $widest pins)"
} elseif {$widest > $::env(SCAN_ENABLE_FANOUT)} {
  fault "a net of the scan_en tree drives $widest pins"
} else {
  puts "scan_en tree: widest net drives $widest pins"
}

# shift mode: every chain and flop timed against clk_scan
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(SHIFT_SDC)
set report $::env(STAGE_DIR)/check_setup_shift.txt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set file [open $report]
set gaps [string trim [read $file]]
close $file
if {$gaps ne ""} {
  puts $gaps
  fault "shift mode leaves endpoints or registers untimed"
}

if {$faults} {
  puts "FLOORPLAN CHECK FAIL: $faults faults"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
