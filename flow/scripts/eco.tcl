source flow/scripts/setup.tcl
read_db $db_dir/5_3_route.odb
source flow/scripts/rc.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/scripts/clock_report.tcl
set_dont_use $dont_use_cells
set_dont_use $slvt_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# ECO ON THE ROUTED DATABASE
# One round: timing from extracted parasitics, slew, setup and hold repair, legalization of the new and resized
# cells only, the wires of every touched net destroyed and routed again, then fill. The database is written
# whatever is left; eco_summary.txt gives the DRC count and the slack, and final reports them.
define_process_corner -ext_model_index 0 X
proc read_extracted {name} {
  global platform_dir report_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $report_dir/$name.spef
  foreach corner {ss tt ff} {
    read_spef -corner $corner $report_dir/$name.spef
  }
}
read_extracted eco_before
report_stage_timing eco_before

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_design
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 0 -repair_tns 100
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 4

# Cells unchanged by repair stay where they are; only new and resized cells are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets on a new, resized or moved cell lose their wires, so that the router lays them again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets touched, $destroyed wires destroyed"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
global_connect

# The router runs again unless repair changed nothing and the routed database was clean.
proc drc_count {file} {
  set report [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $count
}
set violations [drc_count $report_dir/drt_drc.rpt]
# The router is held to ten passes: run 5's route spent over 20 minutes a pass on its last six markers.
if {[dict size $touched] > 0 || $violations > 0} {
  detailed_route \
    -output_drc $report_dir/eco_drc.rpt \
    -droute_end_iter 10 \
    -verbose 1
  set violations [drc_count $report_dir/eco_drc.rpt]
} else {
  puts "eco: nothing to route again"
}
check_antennas -report_file $report_dir/eco_antennas.rpt

# FILL
# Every free site gets a decap or filler cell.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

read_extracted eco_after
report_stage_timing eco
set summary [open $report_dir/eco_summary.txt a]
puts $summary "drc_violations $violations"
close $summary
puts "eco: $violations DRC violations"
write_db $db_dir/5_4_eco.odb
