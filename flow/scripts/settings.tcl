set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set flow_build build/flow
if {[info exists ::env(KPD_BUILD)]} {
  set flow_build $::env(KPD_BUILD)
}
set db_dir $flow_build/db
set report_dir $flow_build/report
set sdc_file flow/constraints/kpd.sdc
file mkdir $db_dir $report_dir

# LAYERS
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
set pin_layer_horizontal M4
set pin_layer_vertical M5

# FLOOR PLAN TARGETS
set utilization_target 0.53
# Clock tree, hold and repair growth after synthesis and scan, 15% in run 3
set growth_allowance 0.15
set aspect_ratio 1.2
set macro_halo 1.0
set tap_distance 25

# CELLS THAT STAY OUT
# The kit bars its smallest drives and the scan and gate cells from synthesis. DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set slvt_cells *_ASAP7_75t_SL
