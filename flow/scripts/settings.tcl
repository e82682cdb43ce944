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
# Die at RTL freeze: 53% of the macro-free core from run 5's routed cell area of 11,539 um2 (make outline)
set outline {239.760 199.800}

# OUTLINE
# The die is 1.2:1 with its long side west to east, and the core keeps a margin of four rows for pin
# escape. Both procs give {die_width die_height core_width core_height margin} in um.
set site_width 0.054
set row_height 0.270
proc outline_for_core_area {core_area} {
  global aspect_ratio row_height
  set margin [expr {4 * $row_height}]
  set linear [expr {2 * $margin * ($aspect_ratio + 1)}]
  set constant [expr {4 * $margin * $margin - $core_area}]
  set die_height [expr {($linear + sqrt($linear * $linear - 4 * $aspect_ratio * $constant)) / (2 * $aspect_ratio)}]
  set core_height [expr {ceil(($die_height - 2 * $margin) / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2 * $margin}]
  return [outline_core [list [expr {$aspect_ratio * $die_height}] $die_height]]
}

proc outline_core {die} {
  global row_height site_width
  lassign $die die_width die_height
  set margin [expr {4 * $row_height}]
  set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
  set core_width [expr {round(($die_width - 2 * $margin) / $site_width) * $site_width}]
  return [list [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}] $core_width $core_height $margin]
}

# CELLS THAT STAY OUT
# The kit bars its smallest drives and the scan and gate cells from synthesis. DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set slvt_cells *_ASAP7_75t_SL
