source flow/scripts/setup.tcl
read_db $db_dir/4_4_place.odb
source flow/scripts/rc.tcl
read_sdc $sdc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
estimate_parasitics -placement
set stage place
set summary [open $report_dir/${stage}_summary.txt w]

# TIMING
# Setup is reported at ss and hold at all three corners, with clocks still ideal.
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_setup_ss.rpt
foreach corner {ss tt ff} {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $report_dir/${stage}_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
puts $summary [format "setup_wns_ss_ps %.1f" [expr {1e12 * [sta::worst_slack_scene ss max]}]]
puts $summary [format "setup_tns_ss_ps %.0f" [expr {1e12 * [sta::total_negative_slack_scene_cmd ss max]}]]
foreach corner {ss tt ff} {
  puts $summary [format "hold_wns_${corner}_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $corner min]}]]
}
puts $summary "slew_violations [sta::max_slew_violation_count]"
puts $summary "capacitance_violations [sta::max_capacitance_violation_count]"

# AREA
# Utilization counts standard cells, without fill, decap and taps, over the core area that the macro
# footprints leave free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set macro_area 0.0
set cell_area 0.0
set cells 0
array set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr vt_count($vt)
  }
}
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
foreach vt {L R SL} {
  puts $summary [format "vt_${vt}_pct %.1f" [expr {100.0 * $vt_count($vt) / $cells}]]
}

# CONGESTION
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -allow_congestion -congestion_report_file $report_dir/${stage}_congestion.rpt -verbose

close $summary
puts [exec cat $report_dir/${stage}_summary.txt]

# LAYOUT IMAGE
# The image is drawn without a display.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.25 $report_dir/${stage}.png
