source $::env(FLOW_DIR)/setup.tcl

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

source $::env(FLOW_DIR)/units.tcl
trace_units $::env(UNIT_TRACE_FANOUT)

# encapsulator region
# from the bank row's east end to the east edge of the core, over the egress pins; it holds the rings, their
# copy, the fill registers and the output pipeline together, and is only a fence for global placement
set row_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set row_east [expr {max($row_east, [[$inst getBBox] xMax])}]
  }
}
set region_west [expr {$row_east + round($::env(MACRO_HALO) * $dbu)}]
set region [odb::dbRegion_create $block encapsulator]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $region_west [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region encapsulator]

set members 0
set area 0.0
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {![info exists unit($id)] || $unit($id) ne "u_encapsulator" || [$inst isFixed]} continue
  $group addInst $inst
  incr members
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set region_area [expr {([$core xMax] - $region_west) * double([$core yMax] - [$core yMin]) / ($dbu * $dbu)}]
puts [format "encapsulator region: x from %.2f um, %d cells, %.0f um2 of %.0f um2" \
  [expr {$region_west / double($dbu)}] $members $area $region_area]

# the placer's own buffering is left out, since its new buffers join no region and would be pushed out of
# the fence; repair follows in the next stage, after the region is gone
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0

# the region ends here, so that later repair and legalization move cells freely
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

estimate_parasitics -placement
report_worst_slack -max
report_tns
check_stage
write_db $::env(STAGE_OUT)
