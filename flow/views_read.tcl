set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

proc read_fail {text} {
  puts "VIEWS READ FAIL: $text"
  exit 1
}

read_lef $::env(TECH_LEF)
read_lef $views/srs.lef
read_liberty $views/srs_$corner.lib

set master [[ord::get_db] findMaster srs]
if {$master eq "NULL"} {
  read_fail "srs.lef has no macro srs"
}

# one-instance wrapper whose ports are the abstract's signal pins
set widths {}
set directions {}
set supplies 0
set signals 0
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    incr supplies
    continue
  }
  incr signals
  set name [$mterm getName]
  set bit -1
  regexp {^(.+)\[(\d+)\]$} $name -> name bit
  if {![dict exists $widths $name] || $bit > [dict get $widths $name]} {
    dict set widths $name $bit
  }
  dict set directions $name [string tolower [$mterm getIoType]]
}
if {$supplies != 2} {
  read_fail "srs.lef has $supplies supply pins, not VDD and VSS"
}
set wrapper $views/read_back_$corner.v
set file [open $wrapper w]
puts $file "module srs_chip ([join [dict keys $widths] {, }]);"
dict for {name top} $widths {
  set range [expr {$top < 0 ? "" : "\[$top:0\] "}]
  puts $file "  [dict get $directions $name] $range$name;"
}
set connections [lmap name [dict keys $widths] {string cat ".$name" "($name)"}]
puts $file "  srs u_srs ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design srs_chip

set pins [llength [get_pins -quiet u_srs/*]]
if {$pins != $signals} {
  read_fail "the model links $pins of the abstract's $signals signal pins"
}

# the block's two functional clocks, and the ports at zero outside delay on their own clock
create_clock -name clk_line -period 941.176 [get_ports clk_line]
create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]
foreach direction {input output} {
  foreach port [get_ports -filter "direction == $direction" *] {
    if {[get_name $port] in {clk_line clk_fabric clk_scan}} continue
    set clock [expr {[string match ahb_* [get_name $port]] ? "clk_fabric" : "clk_line"}]
    set_${direction}_delay 0 -clock $clock $port
  }
}
report_checks -path_delay min_max -format end -group_path_count 3

set slacks {}
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    read_fail "the $corner model gives no $delay path"
  }
  dict set slacks $delay [get_property [lindex $paths 0] slack]
}
puts [format "read back srs_%s: %d signal pins linked, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  $corner $pins [dict get $slacks max] [dict get $slacks min]]
puts "VIEWS READ PASS"
