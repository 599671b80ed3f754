read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# physical cells carry no logic and have no simulation model
set physical {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] && $name ni $physical} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
