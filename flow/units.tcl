# unit of every cell, in ::unit by cell id
# registers and macros carry their unit in their names; the logic between registers takes the unit of the
# nearest register, found breadth first over nets of small fanout
proc trace_units {fanout} {
  global unit
  array unset unit
  set block [ord::get_db_block]
  set frontier {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    set slash [string first / $name]
    if {$slash < 0} continue
    set unit([$inst getId]) [string range $name 0 [expr {$slash - 1}]]
    lappend frontier $inst
  }
  array set visited {}
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      set own $unit([$inst getId])
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set id [$net getId]
        if {[info exists visited($id)]} continue
        set visited($id) 1
        set pins [$net getITerms]
        if {[llength $pins] > $fanout} continue
        foreach pin $pins {
          set other [$pin getInst]
          if {[info exists unit([$other getId])]} continue
          set unit([$other getId]) $own
          lappend next $other
        }
      }
    }
    set frontier $next
  }
}
