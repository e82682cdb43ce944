source flow/scripts/setup.tcl
read_db $db_dir/5_2_grt.odb
source flow/scripts/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# DETAILED ROUTE
detailed_route \
  -output_drc $report_dir/drt_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

set report [open $report_dir/drt_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "detail_route: $violations violations"
if {$violations > 0} {
  error "detail_route: $violations DRC violations remain, see $report_dir/drt_drc.rpt"
}
check_antennas -report_file $report_dir/drt_antennas.rpt

# FILL
# Every free site gets a decap or filler cell of the taps' threshold.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

write_db $db_dir/5_3_route.odb
