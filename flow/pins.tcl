source $::env(FLOW_DIR)/setup.tcl

set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# ingress on the north edge over the west half, egress on the south edge over the east half
set ingress [port_names {ing_*}]
set egress [port_names {egr_*}]
set west [port_names {ahb_* clk_* rst_* scan_*}]
if {[llength $ingress] + [llength $egress] + [llength $west] != [llength [get_ports *]]} {
  stage_fail "some ports have no edge"
}
set_io_pin_constraint -pin_names $ingress -region [format "top:%.1f-%.1f" [expr {0.05 * $die_width}] [expr {0.55 * $die_width}]]
set_io_pin_constraint -pin_names $egress -region [format "bottom:%.1f-%.1f" [expr {0.45 * $die_width}] [expr {0.95 * $die_width}]]
set_io_pin_constraint -pin_names $west -region left:*

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

check_stage 0
write_db $::env(STAGE_OUT)
