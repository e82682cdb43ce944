source flow/scripts/setup.tcl
read_db $db_dir/5_2_grt.odb
source flow/scripts/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# DETAILED ROUTE
# The database is written whatever the router leaves, and the ECO stage reports its markers. A marker
# report after every pass shows where they gather.
detailed_route \
  -output_drc $report_dir/drt_drc.rpt \
  -drc_report_iter_step 1 \
  -verbose 1

set report [open $report_dir/drt_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "detail_route: $violations violations"
check_antennas -report_file $report_dir/drt_antennas.rpt
write_db $db_dir/5_3_route.odb
