source flow/scripts/setup.tcl
read_db $db_dir/5_3_route.odb
source flow/scripts/rc.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/scripts/clock_report.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# ECO ON THE ROUTED DATABASE
# Timing comes from extracted parasitics. Setup misses are mended by threshold swaps alone: the LVT, RVT
# and SLVT masters of a cell share footprint and pins, so the routing stands and no net is routed again.
# Run 5's first ECO also inserted buffers, after which the router took every net as unrouted and laid
# 954,000 markers in its first pass, so the stage adds no cell. Hold is reported, not repaired.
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

# THRESHOLD SWAPS
# Each round takes the worst path to every failing endpoint and moves its LVT and RVT data cells to SLVT.
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set swapped {}
for {set round 0} {$round < 6} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  if {![llength $ends]} break
  set changed 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || $inst eq ""} continue
      set net [$pin net]
      if {$net eq "NULL" || $net eq ""} continue
      set db_net [sta::sta_to_db_net $net]
      if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} continue
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL target]} continue
      set target_master [[ord::get_db] findMaster $target]
      if {$target_master eq "NULL"} continue
      $inst swapMaster $target_master
      dict set swapped [$inst getName] $master
      incr changed
    }
  }
  puts "eco: round $round, [llength $ends] failing endpoints, $changed cells swapped to SLVT"
  if {!$changed} break
}
# HOLD SWAPS
# Hold misses within the margin are mended the same way, with the cells of the worst path moved one
# threshold slower (SLVT to LVT, LVT to RVT), so no wire changes. A swap stays only if setup keeps
# its margin over the cell. Run 6's hold ECO with a buffer sent the router through every net again.
set hold_margin 3.0
set setup_keep 20.0
set hold_swapped 0
for {set round 0} {$round < 4} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack]
  if {![llength $ends]} break
  set changed 0
  set moved {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || $inst eq ""} continue
      if {[$inst getName] in $moved} continue
      set net [$pin net]
      if {$net eq "NULL" || $net eq ""} continue
      set db_net [sta::sta_to_db_net $net]
      if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} continue
      if {[regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L target] == 0 && [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R target] == 0} continue
      set target_master [[ord::get_db] findMaster $target]
      if {$target_master eq "NULL"} continue
      set setup_slack [get_property $pin slack_max]
      if {$setup_slack < $setup_keep} continue
      $inst swapMaster $target_master
      lappend moved [$inst getName]
      if {![dict exists $swapped [$inst getName]]} {
        dict set swapped [$inst getName] $master
      }
      incr changed
      incr hold_swapped
    }
  }
  puts "eco: hold round $round, [llength $ends] endpoints under $hold_margin ps, $changed cells moved to a slower threshold"
  if {!$changed} break
}
puts "eco: $hold_swapped hold swaps"

if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the cell count changed, so the routing no longer holds"
}
puts "eco: [dict size $swapped] cells swapped in all"
report_stage_timing eco

# The extractor drops the router's patches from the database it runs on, so this session writes only
# the swaps and the parasitics. eco_apply.tcl applies the swaps to the routed database and fills it.
set list [open $report_dir/eco_swaps.txt w]
dict for {name master} $swapped {
  puts $list "$name [[[$block findInst $name] getMaster] getName]"
}
close $list
