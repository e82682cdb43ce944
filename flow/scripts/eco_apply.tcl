source flow/scripts/setup.tcl
read_db $db_dir/5_3_route.odb
source flow/scripts/rc.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/scripts/clock_report.tcl

# SWAPS
set block [ord::get_db_block]
set list [open $report_dir/eco_swaps.txt]
set count 0
foreach line [split [read $list] \n] {
  if {$line eq ""} continue
  lassign [regexp -inline -all {\S+} $line] name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apply: no instance $name"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr count
}
close $list
puts "eco_apply: $count cells swapped"

# FILL
# Every free site gets a decap or filler cell. The filler placer matches each gap to its neighbours'
# threshold, so all three flavours are offered.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# TIMING
# The swaps keep every wire, so the parasitics extracted before them still hold.
foreach corner {ss tt ff} {
  read_spef -corner $corner $report_dir/eco_before.spef
}
report_stage_timing eco
set report [open $report_dir/drt_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set summary [open $report_dir/eco_summary.txt a]
puts $summary "drc_violations $violations"
puts $summary "slvt_swaps $count"
close $summary
write_db $db_dir/5_4_eco.odb
