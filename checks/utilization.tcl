proc check_fail {text} {
  puts "UTILIZATION FAIL: $text"
  exit 1
}

if {![file exists $::env(CHECK_DB)]} {
  check_fail "no database $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
if {$core_area <= 0} {
  check_fail "the core has no area"
}

# standard cells with taps and tree and repair buffers, and the macros; fill and decap left out
set cell_area 0.0
set macro_area 0.0
set cells 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    incr left_out
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0} {
  check_fail "no standard cell in the database"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {[$core dx] / double([$core dy])}]
puts [format "core %.2f x %.2f um, %.0f um2, aspect %.2f" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}] $core_area $aspect]
puts [format "standard cells %d, %.0f um2; macros %.0f um2; fill and decap left out: %d" $cells $cell_area $macro_area $left_out]
puts [format "utilization %.1f%%, limit %.0f%%" $utilization $::env(UTILIZATION_LIMIT_PCT)]
if {$utilization > $::env(UTILIZATION_LIMIT_PCT)} {
  puts "UTILIZATION FAIL"
  exit 1
}
puts "UTILIZATION PASS"
