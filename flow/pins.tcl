source $::env(FLOW_DIR)/setup.tcl

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# bank row span
set row_west ""
set row_east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  set west [expr {[$box xMin] / double($dbu)}]
  set east [expr {[$box xMax] / double($dbu)}]
  if {$row_west eq "" || $west < $row_west} {
    set row_west $west
  }
  if {$row_east eq "" || $east > $row_east} {
    set row_east $east
  }
}
if {$row_west eq ""} {
  stage_fail "no bank row"
}

# bits of a bus from the highest index down
proc bus_bits {name width} {
  set bits {}
  for {set index [expr {$width - 1}]} {$index >= 0} {incr index -1} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

# pins in ascending x, evenly spread over a span of one edge; first bit of a word first
proc spread_pins {names edge_y first last layer} {
  set count [llength $names]
  set step [expr {($last - $first) / ($count - 1)}]
  set x $first
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $edge_y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  puts [format "pins: %d on %s from %.1f to %.1f um, %.2f um apart" $count $layer $first $last $step]
}

# ingress over the delineator and extractor, west of the bank row
set ingress [concat ing_valid [bus_bits ing_trib 5] [bus_bits ing_data 128]]
set span [expr {$::env(INGRESS_PIN_SHARE) * ($row_west - $core_west)}]
set middle [expr {($core_west + $row_west) / 2}]
spread_pins $ingress $die_top [expr {$middle - $span / 2}] [expr {$middle + $span / 2}] M5

# egress over the encapsulator, east of the bank row, requests first
set egress [concat egr_req_valid [bus_bits egr_req_trib 5] egr_valid [bus_bits egr_trib 5] [bus_bits egr_data 128]]
set span [expr {$::env(EGRESS_PIN_SHARE) * ($core_east - $row_east)}]
set middle [expr {($row_east + $core_east) / 2}]
spread_pins $egress 0.0 [expr {$middle - $span / 2}] [expr {$middle + $span / 2}] M5

set placed [concat $ingress $egress]
if {$::env(CLOCK_PORT_HUB)} {
  set middle [expr {($row_west + $row_east) / 2}]
  spread_pins {clk_line clk_scan} $die_top [expr {$middle - 2.0}] [expr {$middle + 2.0}] M5
  lappend placed clk_line clk_scan
  set west [port_names {ahb_* clk_fabric rst_* scan_*}]
} else {
  set west [port_names {ahb_* clk_* rst_* scan_*}]
}
if {[llength $placed] + [llength $west] != [llength [get_ports *]]} {
  stage_fail "some ports have no edge"
}
set_io_pin_constraint -pin_names $west -region left:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

check_stage 0
write_db $::env(STAGE_OUT)
