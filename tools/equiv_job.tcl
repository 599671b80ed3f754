set work $::env(EQUIV_DIR)

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# placed netlist, taps left out
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $work/in/srs.v

# The reference ties the scan outputs, while the netlist drives them from the chains, so the copy to be
# proved goes without them. The database on disk is not written back.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $work/in/srs_proved.v

proc quoted {items} {
  return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

# job file
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $job {  - ['in/srs_proved.v', 'in/ref.v.boxes']}
puts $job "verilog_design1_top: 'srs'"
puts $job "verilog_design2_top: 'srs'"
puts $job "liberty_files: [quoted $::env(SLOW_LIBS)]"
puts $job "mode: replace"
# the reference holds x where reads can pass the end of an array, and any value may stand for it there
puts $job "golden_x: dont_care"
puts $job "coarse_cells: true"
puts $job "clock: [quoted {clk_line clk_fabric clk_scan}]"
# several clocks: no check of pulses or crossings
puts $job "control_rule: off"
# functional mode only
puts $job {constants: {scan_en: 0, scan_mode: 0}}
# held long enough to flush the scan mode synchronizer ahead of the dividers
puts $job {reset: {rst_line_n: 0, rst_fabric_n: 0}}
puts $job "reset_cycles: 4"
puts $job "hints: [quoted [list $::env(EQUIV_STAGES)]]"
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_BUDGET)"
puts $job {report_json: 'report.json'}
puts $job {log_file: 'eqcheck.log'}
close $job
