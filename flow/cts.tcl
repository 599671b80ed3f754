source $::env(FLOW_DIR)/setup.tcl

set dbu [$block getDbUnitsPerMicron]

# clock wires are estimated on M5, not at the platform's clock value
set_wire_rc -clock -layer M5

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cells_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    stage_fail "no cell matches $pattern"
  }
  return $found
}

# the fabric root mux drives the fabric registers directly
set fabric_net [[sta::sta_to_db_pin [lindex [all_registers -clock clk_fabric -clock_pins] 0]] getNet]

# SRAM clock pins
# the tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers, so
# their clock pins leave the net here and join a register leaf of their clock after the tree is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [get_property $pin direction] ne "input"} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend sram_pins [list $iterm [get_name [lindex $clocks 0]]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off their nets: [llength $sram_pins]"

# line trunk
# the root mux drives a chain of buffers on a wide rule to the dividers, where the hub net clocks the
# dividers, the shift delay cells and the root of the line tree.
set ::dividers [concat [cells_matching u_clock_reset/queue_divider*] [cells_matching u_clock_reset/sched_divider*]]
set dividers $::dividers

# hub position
# the hub moves along the trunk's row to the middle of the span of the queue and scheduler registers. A hub
# west of that middle gives the same way from the root to the farthest divided register, and a hub east of
# it a longer one, so the middle keeps the most of that way on the trunk, which is its fastest part.
set divided_x {}
foreach clock {clk_queue clk_sched} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend divided_x [lindex [inst_center [sta::sta_to_db_inst [get_cells -of_objects $pin]]] 0]
  }
}
set hub_target [expr {([tcl::mathfunc::min {*}$divided_x] + [tcl::mathfunc::max {*}$divided_x]) / 2}]
set shift_x [expr {$hub_target - [lindex [inst_center [lindex $dividers 0]] 0]}]
foreach clock {queue sched} {
  foreach inst [concat [cells_matching u_clock_reset/u_${clock}_delay/*] [cells_matching u_clock_reset/${clock}_divider*] \
    [cells_matching u_clock_reset/u_${clock}_bypass_mux/*]] {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift_x}] $y
  }
}
puts [format "hub moved by %.1f um to the middle of the divided registers" [expr {$shift_x / double($dbu)}]]

set root_net [[[lindex $dividers 0] findITerm CLK] getNet]
set root_driver [$root_net getFirstOutput]
set root_mux [$root_driver getInst]
set hub_loads {}
set tree_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[lsearch -exact $dividers $inst] >= 0 || [string match u_clock_reset/u_*_delay/* [string map {\\ {}} [$inst getName]]]} {
    lappend hub_loads $iterm
  } else {
    lappend tree_loads $iterm
  }
}
if {[llength $hub_loads] != 4} {
  stage_fail "expected the two dividers and two delay cells on the line root, found [llength $hub_loads]"
}
foreach iterm [concat $hub_loads $tree_loads] {
  $iterm disconnect
}

set trunk_buffer [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
lassign [inst_center $root_mux] root_x root_y
lassign [inst_center [lindex $dividers 0]] hub_x hub_y
set trunk_count [expr {max(1, int(ceil(($hub_x - $root_x) / ($::env(CLOCK_TRUNK_STEP) * double($dbu)))))}]
set trunk_nets [list $root_net]
set trunk_cells {}
set input_net $root_net
# the first buffer stands beside the root mux, the others along the hub's row, the last at the hub
for {set index 0} {$index <= $trunk_count + 1} {incr index} {
  set name [expr {$index <= $trunk_count ? "clock_trunk_$index" : "clock_line_tree"}]
  set inst [odb::dbInst_create $block $trunk_buffer ${name}_buffer]
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  set x [expr {$root_x + ($hub_x - $root_x) * min($index, $trunk_count) / $trunk_count}]
  set y [expr {$index ? $hub_y : $root_y}]
  $inst setLocation [expr {$x - [$trunk_buffer getWidth] / 2}] [expr {$y - [$trunk_buffer getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend trunk_cells $inst
  if {$index <= $trunk_count} {
    lappend trunk_nets $output_net
    set input_net $output_net
  }
}
set hub_net $input_net
set tree_root [lindex $trunk_cells end]
set line_tree_net $output_net
foreach iterm $hub_loads {
  $iterm connect $hub_net
}
foreach iterm $tree_loads {
  $iterm connect $line_tree_net
}
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

create_ndr -name clock_trunk -width *$::env(CLOCK_TRUNK_WIDTH) -spacing *$::env(CLOCK_TRUNK_SPACING)
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers M6-M7 [lmap net $trunk_nets { get_nets [$net getName] }]
set_dont_touch [lmap inst $trunk_cells { get_cells [$inst getName] }]
set_dont_touch [lmap net $trunk_nets { get_nets [$net getName] }]
puts [format "line trunk: %d buffers from %.1f %.1f to the hub at %.1f %.1f" [llength $trunk_cells] \
  [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] [expr {$hub_x / double($dbu)}] [expr {$hub_y / double($dbu)}]]

# hub cells
# the dividers, the inverters behind them and the four muxes are sized up, because every register of the
# queue and scheduler trees waits for them.
set strong_cells [dict create DFFHQNx1 DFFHQNx3 DFFHQNx2 DFFHQNx3 INVx1 INVx4 INVx2 INVx4 AO22x1 AO22x2]
proc strengthen {inst} {
  upvar strong_cells strong_cells
  set master [[$inst getMaster] getName]
  regexp {^(\w+?)_ASAP7_75t_\w+$} $master -> function
  if {[dict exists $strong_cells $function]} {
    set function [dict get $strong_cells $function]
  }
  $inst swapMaster [[ord::get_db] findMaster ${function}_ASAP7_75t_SL]
  $inst setPlacementStatus PLACED
  upvar hub_cells hub_cells
  lappend hub_cells $inst
}
set hub_cells {}
set muxes [list $root_mux]
foreach clock {clk_queue clk_sched} {
  lappend muxes [[sta::sta_to_db_pin [get_property [get_clocks $clock] sources]] getInst]
}
foreach mux $muxes {
  strengthen $mux
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      set source [[$inst findITerm A] getNet]
      set source_driver [$source getFirstOutput]
      if {$source_driver eq "NULL" || [lsearch -exact $dividers [$source_driver getInst]] < 0} continue
      # the divider's inverted output also feeds logic, so the mux gets an inverter of its own
      set own [odb::dbInst_create $block [$inst getMaster] [$mux getName]_inverter]
      set own_net [odb::dbNet_create $block [$mux getName]_inverted]
      [$own findITerm A] connect $source
      [$own findITerm Y] connect $own_net
      $iterm disconnect
      $iterm connect $own_net
      $own setLocation {*}[$mux getLocation]
      $own setOrient [$mux getOrient]
      strengthen $own
      set inst [$source_driver getInst]
    }
    if {[lsearch -exact $dividers $inst] >= 0} {
      strengthen $inst
    }
  }
}
strengthen [[$fabric_net getFirstOutput] getInst]

# divider logic loads
# the logic that a divider output feeds stays where placement put it, away from the moved hub, so it hangs
# behind a buffer beside the divider and the divider drives only its bypass mux inverter.
set logic_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach divider $dividers {
  foreach output [$divider getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal] && [lsearch -exact $hub_cells [$iterm getInst]] < 0} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} continue
    set name [string map {\\ {} / _ $ _} [$divider getName]]_logic
    set inst [odb::dbInst_create $block $logic_buffer ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$inst findITerm A] connect [$output getNet]
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    $inst setLocation {*}[$divider getLocation]
    $inst setPlacementStatus PLACED
  }
}

# shift legs
# in shift the bypass muxes take the hub through the delay cells, which are faster than the sized dividers,
# so a chain of buffers behind each delay cell brings its mux input to the time of the divider's.
set delay_cell [[ord::get_db] findMaster $::env(SHIFT_DELAY_CELL)]
foreach mux [lrange $muxes 1 end] {
  set delayed ""
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} continue
    if {[string match u_clock_reset/u_*_delay/* [string map {\\ {}} [[[[$iterm getNet] getFirstOutput] getInst] getName]]]} {
      set delayed $iterm
    }
  }
  if {$delayed eq ""} {
    stage_fail "no delay cell before [$mux getName]"
  }
  set name [string map {\\ {} / _} [$mux getName]]
  for {set index 0} {$index < $::env(SHIFT_DELAY_COUNT)} {incr index} {
    set inst [odb::dbInst_create $block $delay_cell ${name}_shift_${index}_buffer]
    set net [odb::dbNet_create $block ${name}_shift_$index]
    set feed [$delayed getNet]
    $delayed disconnect
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    $delayed connect $net
    $inst setLocation {*}[$mux getLocation]
    $inst setPlacementStatus PLACED
    lappend hub_cells $inst
  }
}

# scan leg of the fabric tree
# in shift the fabric registers share clk_scan with the line tree, whose registers stand some 400 ps later,
# so the scan input of the fabric root mux waits behind a chain of buffers and the fabric tree keeps its
# short functional insertion.
set fabric_mux [[$fabric_net getFirstOutput] getInst]
set scan_net [[$block findBTerm clk_scan] getNet]
set scan_input ""
foreach iterm [$fabric_mux getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq $scan_net} {
    set scan_input $iterm
  }
}
if {$scan_input eq ""} {
  stage_fail "clk_scan does not reach [$fabric_mux getName]"
}
# a port far from the mux reaches the delay chain over trunk buffers, one a trunk step, each inserted
# next to the mux, so the first stands at the port
set port_box [[$block findBTerm clk_scan] getBBox]
lassign [$fabric_mux getLocation] mux_x mux_y
set scan_steps [expr {int(ceil(abs([$port_box xMin] - $mux_x) / ($::env(CLOCK_TRUNK_STEP) * double($dbu)) - 0.5))}]
for {set index 0} {$index < $scan_steps} {incr index} {
  set inst [odb::dbInst_create $block $trunk_buffer clock_scan_trunk_${index}_buffer]
  set net [odb::dbNet_create $block clock_scan_trunk_$index]
  set feed [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  $scan_input connect $net
  $inst setLocation [expr {round([$port_box xMin] + ($mux_x - [$port_box xMin]) * double($index) / $scan_steps)}] \
    [expr {round([$port_box yMin] + ($mux_y - [$port_box yMin]) * double($index) / $scan_steps)}]
  $inst setPlacementStatus PLACED
  lappend hub_cells $inst
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers M6-M7 [get_nets [$net getName]]
}
for {set index 0} {$index < $::env(FABRIC_SCAN_DELAY_COUNT)} {incr index} {
  set inst [odb::dbInst_create $block $delay_cell clock_fabric_scan_${index}_buffer]
  set net [odb::dbNet_create $block clock_fabric_scan_$index]
  set feed [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  $scan_input connect $net
  $inst setLocation {*}[$fabric_mux getLocation]
  $inst setPlacementStatus PLACED
  lappend hub_cells $inst
}

# clock gate copies
# a gate with more registers than a leaf cluster gets a copy for each cluster of them, split by halves
# across the longer side and placed at the cluster's centre, so that every gate is the last cell before
# its registers and no tree is built behind it.
proc split_cluster {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ranked [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]]
  set clusters [expr {int(ceil([llength $iterms] / double($limit)))}]
  set first [expr {int(round([llength $iterms] * double($clusters / 2) / $clusters))}]
  return [concat [split_cluster [lmap entry [lrange $ranked 0 [expr {$first - 1}]] {lindex $entry 1}] $limit] \
    [split_cluster [lmap entry [lrange $ranked $first end] {lindex $entry 1}] $limit]]
}
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [$gate findITerm GCLK]
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set clusters [split_cluster $sinks $::env(CLOCK_GATE_FANOUT)]
  # the copies take the gate's name as the database holds it, with the escapes of its hierarchy dividers and
  # brackets: with these stripped (r17 to r27), the copies and their clock nets carried a bare '/' and '[' in
  # the DEF, the sign-off's timer could not find them in its SPEF, and their parasitics were left out
  set name [$gate getName]
  set index 0
  foreach cluster $clusters {
    if {$index == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] ${name}_copy_$index]
      set net [odb::dbNet_create $block ${name}_copy_${index}_clock]
      foreach pin {CLK ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$inst findITerm GCLK] connect $net
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap iterm $cluster {lindex [[$iterm getInst] getLocation] 0}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap iterm $cluster {lindex [[$iterm getInst] getLocation] 1}]] / double([llength $cluster]))}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    incr index
  }
}
puts "clock gate copies: $gate_copies"

# spines
# with CLOCK_SPINE each synchronous clock drives a chain of buffers along the hub's row, with a tap every
# step as far as its registers reach, and the tree builder builds only the local trees below the taps
set spine_nets {}
set spine_cells {}
set spine_buffer [[ord::get_db] findMaster $::env(CLOCK_SPINE_CELL)]
proc build_spine {name root_net} {
  upvar block block dbu dbu hub_x hub_x hub_y hub_y spine_buffer spine_buffer spine_nets spine_nets spine_cells spine_cells
  set step [expr {round($::env(CLOCK_SPINE_STEP) * $dbu)}]
  set width [$spine_buffer getWidth]
  set height [$spine_buffer getHeight]
  set taps {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    dict lappend taps [expr {round(([lindex [inst_center [$iterm getInst]] 0] - $hub_x) / double($step))}] $iterm
  }
  set feeds [dict create 0 $root_net]
  foreach direction {1 -1} side {east west} {
    set reach [tcl::mathfunc::max 0 {*}[lmap tap [dict keys $taps] {expr {$tap * $direction}}]]
    for {set index 1} {$index <= $reach} {incr index} {
      set inst [odb::dbInst_create $block $spine_buffer clock_spine_${name}_${side}_${index}_buffer]
      set net [odb::dbNet_create $block clock_spine_${name}_${side}_$index]
      $net setSigType CLOCK
      [$inst findITerm A] connect [dict get $feeds [expr {($index - 1) * $direction}]]
      [$inst findITerm Y] connect $net
      $inst setLocation [expr {$hub_x + $direction * ($index - 1) * $step - $width / 2}] [expr {$hub_y - $height / 2}]
      $inst setPlacementStatus PLACED
      lappend spine_cells $inst
      lappend spine_nets $net
      dict set feeds [expr {$index * $direction}] $net
    }
  }
  dict for {tap iterms} $taps {
    set side [expr {$tap < 0 ? "west" : "east"}]
    set inst [odb::dbInst_create $block $spine_buffer clock_tap_${name}_${side}_[expr {abs($tap)}]_buffer]
    set net [odb::dbNet_create $block clock_tap_${name}_${side}_[expr {abs($tap)}]]
    $net setSigType CLOCK
    [$inst findITerm A] connect [dict get $feeds $tap]
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {$hub_x + $tap * $step - $width / 2}] [expr {$hub_y - $height / 2}]
    $inst setPlacementStatus PLACED
    lappend spine_cells $inst
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "$name spine: taps [lsort -integer [dict keys $taps]] steps from the hub, [expr {[dict size $feeds] - 1}] spine buffers"
}
if {$::env(CLOCK_SPINE)} {
  build_spine line $line_tree_net
  foreach clock {queue sched} mux [lrange $muxes 1 end] {
    build_spine $clock [[$mux findITerm Y] getNet]
  }
  foreach inst $spine_cells {
    lappend hub_cells $inst
  }
  foreach net $spine_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  set_net_routing -layers M6-M7 [lmap net $spine_nets { get_nets [$net getName] }]
  set_dont_touch [lmap net $spine_nets { get_nets [$net getName] }]
}

# the sized cells stay where they are legal, and the tree builder keeps them
detailed_placement
foreach inst $hub_cells {
  $inst setPlacementStatus FIRM
  if {[lsearch -exact $dividers $inst] < 0} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# trees
# the tree builder starts from the clock sources, keeps the trunk and balances the gated branches, the
# dividers and the SRAM-free trees below the bypass muxes against the line tree.
set roots [list $line_tree_net]
foreach mux [lrange $muxes 1 end] {
  lappend roots [[$mux findITerm Y] getNet]
}
lappend roots $fabric_net
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -buf_list $::env(CTS_BUFFERS) \
  -no_gate_clones

# whether a clock net hangs below a clock gate, up to one of the roots
proc behind_gate {net roots} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[lsearch -exact $roots $net] >= 0} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 1
    }
    set net [$input getNet]
  }
  return 1
}

# SRAMs on the register tree
# each SRAM gets a buffer of its own beside its clock pin, fed from the net two levels above the leaf of
# the nearest free register of its clock, so that it stands in for the two buffers before that register
# and no leaf takes its load. Fed one level above the leaf, the SRAM pins came 6 to 14 ps after the latest
# register of their clock.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match ICG* [$master getName]]} continue
  lappend flops $inst
}
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_CELL)]
set sram_clock_pins {}
foreach entry $sram_pins {
  lassign $entry iterm clock
  dict lappend sram_clock_pins [list [$iterm getInst] $clock] $iterm
}
dict for {key iterms} $sram_clock_pins {
  lassign $key sram clock
  set box [[lindex $iterms 0] getBBox]
  set sram_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set sram_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend ranked [list [expr {abs($x - $sram_x) + abs($y - $sram_y)}] $inst]
  }
  set leaf ""
  foreach candidate [lsort -integer -index 0 $ranked] {
    set inst [lindex $candidate 1]
    set net [[$inst findITerm CLK] getNet]
    set flop_clocks [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks]
    if {[lsearch -exact [lmap one $flop_clocks {get_name $one}] $clock] < 0 || [behind_gate $net $roots]} continue
    set leaf $net
    break
  }
  if {$leaf eq ""} {
    stage_fail "no leaf of $clock for [$sram getName]"
  }
  set parent $leaf
  for {set level 0} {$level < 2 && [lsearch -exact $roots $parent] < 0} {incr level} {
    set above [[[[$parent getFirstOutput] getInst] findITerm A] getNet]
    if {[$above isDoNotTouch]} break
    set parent $above
  }
  set name [string map {\\ {} / _ . _ \[ _ \] _} [$sram getName]]_clock
  set buffer [odb::dbInst_create $block $sram_buffer ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {$sram_x - [$sram_buffer getWidth] / 2}] [expr {$sram_y - [$sram_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts "[$sram getName]: [llength $iterms] clock pins below $name, fed from [$parent getName]"
}

detailed_placement
check_placement -verbose
global_connect

# figures of the tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# line tree against the divided trees
# the tree builder leaves the divided trees later than the line tree, and every register pair that
# crosses from line to queue would need hold cells, so the line tree's root waits behind buffers at the
# hub until its mean arrival stands LINE_WAIT_BIAS past theirs, by which extracted wires put the divided
# trees later than the placement estimate does.
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [lsearch -exact $::dividers $inst] >= 0} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
set line_mean [mean_arrival clk_line]
set divided_mean [expr {([mean_arrival clk_queue] + [mean_arrival clk_sched]) / 2}]
set target [expr {$divided_mean + $::env(LINE_WAIT_BIAS)}]
puts [format "line tree mean %.1f ps, divided trees %.1f ps, target %.1f ps" $line_mean $divided_mean $target]
set tree_input [$tree_root findITerm A]
set held [list [get_cells [$tree_root getName]] [get_nets [$hub_net getName]]]
unset_dont_touch $held
set index 0
while {$line_mean < $target - 5.0 && $index < 8} {
  set inst [odb::dbInst_create $block $trunk_buffer clock_line_wait_${index}_buffer]
  set net [odb::dbNet_create $block clock_line_wait_$index]
  $net setSigType CLOCK
  set feed [$tree_input getNet]
  $tree_input disconnect
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  $tree_input connect $net
  $inst setLocation {*}[$tree_root getLocation]
  $inst setPlacementStatus PLACED
  set_dont_touch [get_cells [$inst getName]]
  estimate_parasitics -placement
  set line_mean [mean_arrival clk_line]
  puts [format "line tree mean %.1f ps behind %d buffers" $line_mean [incr index]]
}
set_dont_touch $held
detailed_placement
global_connect
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns

check_stage
write_db $::env(STAGE_OUT)
