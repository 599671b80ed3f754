set result_dir $env(SYNTH_DIR)
set_thread_count $env(SYNTH_THREADS)

# slow corner, flops from the first threshold
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, and the rest of the list is the kit's own
foreach pattern $env(DONT_USE_CELLS) {
  set_dont_use -quiet $pattern
}

set_flatten_separator /
read_rtl -top srs {*}$env(RTL_FILES)

# registers pair by name with the RTL, and store the true value
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $env(SDC_FILE)

synthesize -effort $env(SYNTH_EFFORT) -stages $result_dir/stages
report_results
report_estimate -path_count 4
write_netlist $result_dir/srs.v
write_register_record $result_dir/registers.txt
report_cell_usage > $result_dir/cells.txt
