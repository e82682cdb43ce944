source flow/scripts/setup.tcl

# HOLD ECO, LAST SESSION
# Reads the database into which eco_route.py copied the routed nets, fills the rows again, checks
# placement and antennas, and writes 5_5_hold.odb. The summary of eco_hold.tcl gets the route's figures.
read_db $db_dir/5_5_hold_routed.odb
set block [ord::get_db_block]

set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

set antenna_nets [check_antennas -report_file $report_dir/hold_eco_antennas.rpt]
puts "hold_eco: $antenna_nets nets break the antenna rules after the route"
if {$antenna_nets} {
  error "hold_eco: $antenna_nets nets break the antenna rules after the route"
}

set route [open $report_dir/hold_eco_route.txt]
set figures [read $route]
close $route
set summary [open $report_dir/hold_eco_summary.txt a]
puts -nonewline $summary $figures
puts $summary "antenna_nets $antenna_nets"
close $summary

write_db $db_dir/5_5_hold.odb
