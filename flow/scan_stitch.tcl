source $::env(FLOW_DIR)/setup.tcl

set dbu [$block getDbUnitsPerMicron]

# the clock of a flop is the clock mux that its clock net leads back to, through buffers and gates.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set path [string map {\\ {}} [$source getName]]
    if {[regexp {^u_clock_reset/u_(\w+)_mux/u_cell$} $path -> name]} {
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

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_source $inst]
  if {$domain eq ""} {
    stage_fail "scan flop [$inst getName] has no clock mux behind it"
  }
  dict lappend flops $domain $inst
}

# one chain a clock, the rest to the clocks with the longest chains
if {[dict size $flops] > $::env(SCAN_CHAINS)} {
  stage_fail "[dict size $flops] clocks need more than $::env(SCAN_CHAINS) chains"
}
set total 0
set chains {}
dict for {domain insts} $flops {
  incr total [llength $insts]
  dict set chains $domain 1
}
for {set given [dict size $flops]} {$given < $::env(SCAN_CHAINS)} {incr given} {
  set best ""
  dict for {domain insts} $flops {
    set load [expr {[llength $insts] / double([dict get $chains $domain])}]
    if {$best eq "" || $load > $best_load} {
      set best $domain
      set best_load $load
    }
  }
  dict incr chains $best
}

# order each clock's flops up and down columns from west to east, then cut the order into its chains.
set column [expr {round($::env(SCAN_COLUMN) * $dbu)}]
proc order_key {inst} {
  upvar column column
  lassign [$inst getLocation] x y
  set index [expr {$x / $column}]
  return [list $index [expr {$index % 2 ? -$y : $y}]]
}

set chain_index 0
set record [open $::env(STAGE_DIR)/chains.txt w]
dict for {domain insts} $flops {
  set keyed [lmap inst $insts { list {*}[order_key $inst] $inst }]
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
  set count [dict get $chains $domain]
  set length [expr {int(ceil([llength $ordered] / double($count)))}]
  for {set piece 0} {$piece < $count} {incr piece} {
    set chain [lrange $ordered [expr {$piece * $length}] [expr {($piece + 1) * $length - 1}]]

    # a chain must not end on the first stage of a synchronizer, so its last other flop moves to the end
    set tail [llength $chain]
    while {$tail > 0 && [string match $::env(SCAN_NO_TAIL) [string map {\\ {}} [[lindex $chain $tail-1] getName]]]} {
      incr tail -1
    }
    if {$tail > 0 && $tail < [llength $chain]} {
      set chain [concat [lreplace $chain $tail-1 $tail-1] [list [lindex $chain $tail-1]]]
    }

    set previous [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[string map {\\ {}} [$inst getName]]_scan"]
        $output connect $previous
      }
    }

    # the scan output leaves its tie cell for the chain's last flop
    set port [$block findBTerm "scan_out\[$chain_index\]"]
    set tied [$port getNet]
    $port connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set tie [[$tied getFirstOutput] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }

    puts $record [format "%d %s %d %s %s" $chain_index $domain [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr chain_index
  }
}
close $record
puts "scan stitch: [dict size $flops] clocks, $total flops, $chain_index chains"
dict for {domain count} $chains {
  puts "  $domain: $count chains of [llength [dict get $flops $domain]] flops"
}

check_stage
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
