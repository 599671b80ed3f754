set_thread_count $::env(PNR_THREADS)

# libraries and views
if {$::env(STAGE_IN) eq ""} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
# a stage that repairs hold at the fast corner reads that corner alone, since with both corners in one
# session the divided clocks take the slow latency up to their dividers at the fast corner too
if {[info exists ::env(STAGE_LIBS)] && $::env(STAGE_LIBS) ne ""} {
  set stage_libs $::env(STAGE_LIBS)
} else {
  set stage_libs $::env(SLOW_LIBS)
}
foreach lib $stage_libs {
  read_liberty $lib
}

if {$::env(STAGE_IN) eq ""} {
  read_verilog $::env(NETLIST)
  link_design srs
} else {
  read_db $::env(STAGE_IN)
}

# a stage that repairs the shift mode reads its constraints in place of the functional ones
if {[info exists ::env(STAGE_SDC)] && $::env(STAGE_SDC) ne ""} {
  read_sdc $::env(STAGE_SDC)
} else {
  read_sdc $::env(FUNC_SDC)
}

# signal slew is repaired to a limit below the library's 320 ps, because the sign-off extraction and its
# net derate read slews up to 10% above the flow's own on long nets
set_max_transition $::env(MAX_SLEW_PS) [current_design]

source $::env(PLATFORM_DIR)/setRC.tcl
# the platform gives the supply layers no resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set_dont_use $::env(PNR_DONT_USE_CELLS)
if {$::env(STAGE_IN) ne ""} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}
# tracks that the global router keeps back on each layer, as pairs of layer and share; the routability
# passes of global placement read them too (flow.mk, GR_LAYER_ADJUSTMENT)
if {[info exists ::env(GR_LAYER_ADJUSTMENT)]} {
  foreach {layer share} $::env(GR_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $share
  }
}

set block [ord::get_db_block]

proc stage_fail {message} {
  puts "STAGE FAIL: $message"
  exit 1
}

# every endpoint timed, every macro legal, every supply pin on its net
proc check_stage {{supplies 1}} {
  set block [ord::get_db_block]

  set report $::env(STAGE_DIR)/check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set file [open $report]
  set gaps [string trim [read $file]]
  close $file
  # once port delays follow the tree, inputs that drive nothing are listed as unconstrained endpoints
  set unread {}
  foreach port [get_ports -quiet -filter "direction == input" *] {
    set net [[[ord::get_db_block] findBTerm [get_name $port]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend unread [get_name $port]
    }
  }
  set kept {}
  set dropped 0
  foreach line [split $gaps "\n"] {
    if {[lsearch -exact $unread [string trim $line]] >= 0} {
      incr dropped
    } elseif {![regexp {^Warning: There are \d+ unconstrained endpoints\.$|^\[WARNING EST-0329\]} $line]} {
      lappend kept $line
    }
  }
  if {[llength $kept] && $dropped} {
    set kept [linsert $kept 0 "Warning: unconstrained endpoints, unread inputs aside:"]
  }
  set gaps [string trim [join $kept "\n"]]
  if {$gaps ne ""} {
    puts $gaps
    stage_fail "unconstrained endpoints, unclocked registers, loops or unconnected clocks"
  }

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    if {![$inst isFixed]} {
      stage_fail "macro $name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      stage_fail "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      stage_fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set box2 [$other getBBox]
      if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
        stage_fail "macros $name and [string map {\\ {}} [$other getName]] overlap"
      }
    }
  }

  if {!$supplies} return
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        stage_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
