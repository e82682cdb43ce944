source flow/scripts/setup.tcl
read_db $db_dir/5_1_cts.odb
source flow/scripts/rc.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/scripts/clock_report.tcl
set_dont_use $dont_use_cells
set_dont_use $slvt_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# LAYER ADJUSTMENTS
# M2 and M3 carry the cells' pin access, so less of them is offered to global routing, which keeps detailed
# routing short.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.20

# GLOBAL ROUTE
# Without -allow_congestion any overflow stops the stage.
pin_access
global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# ANTENNAS
# The kit's LEF has no antenna rules and no diode cell, so the check should find nothing.
set antenna_nets [check_antennas -report_file $report_dir/grt_antennas.rpt]
if {$antenna_nets > 0} {
  error "global_route: $antenna_nets nets break the antenna rules"
}

# TIMING REPAIR
# Global-route parasitics see the long nets that placement estimates miss. Setup is repaired with SLVT
# allowed and hold with LVT and RVT buffers, each followed by legalization and an incremental route of
# the nets that changed. Run 5 lost 6 ps of hold from here to its final views, and sign-off read 2.6 ps
# less than the flow there, so the hold margin covers both.
estimate_parasitics -global_routing
report_stage_timing grt_before_repair
global_route -start_incremental
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 5 -repair_tns 100
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt
global_connect

set antenna_nets [check_antennas -report_file $report_dir/grt_antennas.rpt]
if {$antenna_nets > 0} {
  error "global_route: $antenna_nets nets break the antenna rules after repair"
}

# TIMING
estimate_parasitics -global_routing
report_stage_timing grt
report_clock_arrivals grt
report_clock_pin_slew grt

write_db $db_dir/5_2_grt.odb
