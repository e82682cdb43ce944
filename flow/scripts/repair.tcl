source flow/scripts/setup.tcl
read_db $db_dir/4_2_global_place.odb
source flow/scripts/rc.tcl
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
estimate_parasitics -placement

# ELECTRICAL REPAIR
# SLVT is kept for timing repair, which may turn at most 28% of the cells into it.
set_dont_use $slvt_cells
buffer_ports -inputs -outputs
repair_design

# SETUP REPAIR
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 0 -repair_tns 100
report_worst_slack -max -digits 1
report_tns -digits 1

# New buffers and resized cells join the supplies
global_connect

write_db $db_dir/4_3_repair.odb
