proc check_fail {text} {
  puts "SLVT SHARE FAIL: $text"
  exit 1
}

if {![file exists $::env(CHECK_DB)]} {
  check_fail "no database $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# taps, fill and decap are left out, because no step picks their flavour, and would only dilute the share
set cells 0
set slvt 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    check_fail "cell [$inst getName] has the unknown master $name"
  }
  incr cells
  if {$flavour eq "SL"} {
    incr slvt
  }
}
if {$cells == 0} {
  check_fail "no standard cell in the database"
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT cells %d of %d, share %.1f%%, limit %.0f%% (%d taps, fill and decap left out)" $slvt $cells $share $::env(SLVT_LIMIT_PCT) $left_out]
if {$share > $::env(SLVT_LIMIT_PCT)} {
  puts "SLVT SHARE FAIL"
  exit 1
}
puts "SLVT SHARE PASS"
