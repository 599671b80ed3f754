read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/units.tcl
trace_units $::env(UNIT_TRACE_FANOUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(PICTURE_CELLS) w]
set die [$block getDieArea]
puts $file [format "die %.3f %.3f %.3f %.3f" 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} continue
  if {[$master isBlock]} {
    set kind macro
  } elseif {[info exists unit([$inst getId])]} {
    set kind $unit([$inst getId])
  } else {
    set kind other
  }
  set box [$inst getBBox]
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $file
