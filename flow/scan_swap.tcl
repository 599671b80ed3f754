source $::env(FLOW_DIR)/setup.tcl

set scan_enable [[$block findBTerm scan_en] getNet]
set kept 0
set swapped 0

# plain flops become SDFH of the same drive and threshold. Scan flops have no asynchronous reset, so
# the reset synchronizers stay as they are, and the dividers and the synchronizer of scan_mode stay off the chains.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavor]} continue
  set name [$inst getName]
  set path [string map {\\ {}} $name]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $path]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_$flavor] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable

  # each flop shifts into itself until the chains are stitched
  set output [$scan findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[string map {\\ {}} $name]_scan"]
  }
  [$scan findITerm SI] connect [$output getNet]
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept kept plain"
if {$swapped == 0} {
  stage_fail "no flop was swapped"
}

global_connect
check_stage
write_db $::env(STAGE_OUT)
