source $::env(FLOW_DIR)/setup.tcl

set dbu [$block getDbUnitsPerMicron]

# core size
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavor]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_$flavor]
    set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set planned_area [expr {$cell_area * (1.0 + $::env(CELL_GROWTH)) + $scan_growth + $macro_area}]
set core_area [expr {$planned_area / $::env(UTILIZATION)}]

set row_height 0.270
set site_width 0.054
set core_height [expr {ceil(sqrt($core_area / $::env(ASPECT)) / $row_height) * $row_height}]
set core_width [expr {ceil($core_height * $::env(ASPECT) / $site_width) * $site_width}]
set margin $::env(CORE_MARGIN)

# the strip takes what is left of the die goal in width, since a row more would pass it
set goal_width [expr {floor(($::env(DIE_AREA_GOAL) / ($core_height + 2 * $margin) - 2 * $margin) / $site_width) * $site_width}]
if {$goal_width > $core_width} {
  set core_width $goal_width
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.0f um2, scan %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $scan_growth $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# macros by master
set banks {}
set extractor_files {}
set encapsulator_files {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set path [string map {\\ {}} $name]
  if {$master eq "fakeram_256x128"} {
    lappend banks $name
  } elseif {$master eq "fakeregfile_32x46" && [string match u_extractor/* $path]} {
    lappend extractor_files $name
  } elseif {$master eq "fakeregfile_32x46" && [string match u_encapsulator/* $path]} {
    lappend encapsulator_files $name
  } elseif {[[$inst getMaster] isBlock]} {
    stage_fail "macro $name of $master has no place in the floorplan"
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8 || [llength $extractor_files] != 3 || [llength $encapsulator_files] != 3} {
  stage_fail "expected 8 banks and 3 + 3 register files, found [llength $banks], [llength $extractor_files] and [llength $encapsulator_files]"
}

# bank row: facing pairs with a pin channel, flush with the south edge
set bank_width [expr {ceil(16.72 / $site_width) * $site_width}]
set channel [expr {round($::env(BANK_CHANNEL) / $site_width) * $site_width}]
set row_width [expr {4 * (2 * $bank_width + $channel) + 3 * $site_width}]
set bank_center [expr {$core_lx + $core_width * $::env(BANK_CENTER)}]
set x [expr {round(($bank_center - $row_width / 2) / $site_width) * $site_width}]
set bank_west $x
foreach {left right} $banks {
  place_macro -macro_name $left -location [list $x $core_ly] -orientation MY
  set x [expr {$x + $bank_width + $channel}]
  place_macro -macro_name $right -location [list $x $core_ly] -orientation R0
  # back-to-back banks stand one site apart, because their M4 obstructions 20 nm apart break the M4 spacing rule
  set x [expr {$x + $bank_width + $site_width}]
}
set bank_east $x
set bank_top [expr {$core_ly + 84.0}]

# register files: a column under the ingress edge west of the banks with its pins towards the extractor, and
# one over the egress edge just east of the banks, mirrored so that its pins face the encapsulator
set file_width [expr {ceil(6.08 / $site_width) * $site_width}]
set file_x [expr {round(($bank_west - $::env(FILE_GAP) - $file_width) / $site_width) * $site_width}]
# one M4 pitch down, since place_macro moves pins up onto their tracks
set y [expr {$core_uy - 16.8 - 0.048}]
foreach name [lsort -dictionary $extractor_files] {
  place_macro -macro_name $name -location [list $file_x $y] -orientation R0
  set y [expr {$y - 16.8}]
}
set file_x [expr {round(($bank_east + $::env(EGRESS_FILE_GAP)) / $site_width) * $site_width}]
set y $core_ly
foreach name [lsort -dictionary $encapsulator_files] {
  place_macro -macro_name $name -location [list $file_x $y] -orientation MY
  set y [expr {$y + 16.8}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# keep-outs: hard placement blockages over the macros' halos, so that global placement already keeps out
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# pin a group of cells along one row from x on, beside whatever the row already holds.
proc pin_cells {names x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$py >= [$box yMin] && $py < [$box yMax] && $px >= [$box xMin] && $px < [$box xMax]} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    stage_fail "no row at $x $y for [lindex $names 0]"
  }
  set box [$row getBBox]
  set step [$row getSpacing]
  set px [expr {[$box xMin] + (($px - [$box xMin]) / $step) * $step}]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set ibox [$inst getBBox]
    if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin]} {
      lappend taken [list [$ibox xMin] [$ibox xMax]]
    }
  }
  foreach name $names {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $taken {
        if {$px < [lindex $span 1] && $px + $width > [lindex $span 0]} {
          set px [expr {[$box xMin] + (([lindex $span 1] - [$box xMin] + $step - 1) / $step) * $step}]
          set moved 1
        }
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $px [$box yMin]
    $inst setPlacementStatus FIRM
    lappend taken [list $px [expr {$px + $width}]]
    set px [expr {$px + $width}]
  }
}

proc cells_matching {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    stage_fail "no cell matches $pattern"
  }
  return [lsort -dictionary $names]
}

# dividers and bypass muxes above the middle of the bank row, root muxes at the west end
set divider_cells [concat \
  [cells_matching u_clock_reset/u_queue_delay/*] [cells_matching u_clock_reset/queue_divider*] \
  [cells_matching u_clock_reset/u_queue_bypass_mux/*]]
pin_cells $divider_cells [expr {$bank_center - 4.0}] [expr {$bank_top + 3.0}]
set divider_cells [concat \
  [cells_matching u_clock_reset/u_sched_delay/*] [cells_matching u_clock_reset/sched_divider*] \
  [cells_matching u_clock_reset/u_sched_bypass_mux/*]]
pin_cells $divider_cells [expr {$bank_center - 4.0}] [expr {$bank_top + 3.3}]
set middle [expr {($core_ly + $core_uy) / 2}]
# with CLOCK_PORT_HUB the line and scan clocks enter on the north edge above the dividers, and their root
# mux stands below the ports
if {$::env(CLOCK_PORT_HUB)} {
  pin_cells [cells_matching u_clock_reset/u_line_root_mux/*] [expr {$bank_center - 4.0}] [expr {$core_uy - 4.0}]
} else {
  pin_cells [cells_matching u_clock_reset/u_line_root_mux/*] [expr {$core_lx + 4.0}] $middle
}
pin_cells [cells_matching u_clock_reset/u_fabric_root_mux/*] [expr {$core_lx + 4.0}] [expr {$middle - 3.0}]

check_stage 0
report_design_area
write_db $::env(STAGE_OUT)
