source flow/scripts/setup.tcl
read_db $db_dir/5_4_eco.odb
source flow/scripts/rc.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/scripts/clock_report.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# HOLD ECO ON THE ROUTED DATABASE
# The stage works in two steps. First, each LVT or SLVT cell on the path of an endpoint whose hold slack
# lies under the swap margin goes to its RVT twin. The twins share footprint and pins, so no wire moves,
# the router's patches stay, and the parasitics that the swap session extracted from the same wires
# still hold: the session runs no extraction. Second, a buffer goes in front of each endpoint that still
# misses hold by less than the buffer margin, and the nets it touches are routed again.
# The swap margin of 10 ps covers the 2.6 ps by which sign-off read hold worse than the flow on run 5's
# final views, and leaves the rest for the chip's flat timing, where the block's clock arrives through
# the chip's own tree. KPD_HOLD_ECO_MARGIN_PS sets another.
# The buffer margin is the swap margin, 10 ps, so every endpoint that the swaps leave under it gets a
# buffer. The buffers' nets are routed in a session of their own with every other net held as special
# wires (eco_route.py): with all nets loaded, the router took 35 to 37 minutes a pass on run 7's routed
# database for 28 buffers and stopped twice on pins without an access point (runs/12_run8.rst).
# KPD_HOLD_ECO_BUFFER_MARGIN_PS sets another margin.
set hold_margin 10e-12
if {[info exists ::env(KPD_HOLD_ECO_MARGIN_PS)]} {
  set hold_margin [expr {$::env(KPD_HOLD_ECO_MARGIN_PS) * 1e-12}]
}
set buffer_margin 10e-12
if {[info exists ::env(KPD_HOLD_ECO_BUFFER_MARGIN_PS)]} {
  set buffer_margin [expr {$::env(KPD_HOLD_ECO_BUFFER_MARGIN_PS) * 1e-12}]
}
# An RVT twin adds up to about 10 ps at SS and a hold buffer about 30 ps, so a cell or an endpoint with
# less setup slack than this keeps its path as it is and is listed instead.
set setup_guard 40e-12
set hold_buffer BUFx2_ASAP7_75t_R
set max_buffers 400
foreach corner {ss tt ff} {
  read_spef -corner $corner $report_dir/eco_before.spef
}
report_stage_timing hold_eco_before

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ENDPOINTS
# Data pins of registers and SRAMs whose worst hold slack over the corners lies under the margin. Output
# ports and the clock network are left alone. The command takes its slack bound in ps.
proc hold_endpoints {margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max [expr {$margin * 1e12}] -sort_by_slack] {
    set pin [$path pin]
    if {[$pin is_top_level_port]} continue
    set name [get_full_name $pin]
    if {$name ni $pins} {
      lappend pins $name
    }
  }
  return $pins
}

proc worst_hold_ps {} {
  set path [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
  return [format %.2f [get_property $path slack]]
}

# THRESHOLD SWAPS
# The cells of each path, the launching register among them, are collected first, since a timing
# query after a swap invalidates the paths found before it. A cell is swapped only if the worst setup
# path through its output at SS keeps the guard.
set hold_before [worst_hold_ps]
set swap_endpoints [hold_endpoints $hold_margin]
puts "hold_eco: [llength $swap_endpoints] endpoints under a hold margin of [expr {$hold_margin * 1e12}] ps, worst $hold_before ps"
set path_cells {}
foreach name $swap_endpoints {
  set path [lindex [find_timing_paths -path_delay min -to [get_pins $name]] 0]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {[regexp {_ASAP7_75t_(L|SL)$} [get_property $cell ref_name]]} {
      lappend path_cells [get_full_name $cell]
    }
  }
}
set swaps {}
set swaps_kept {}
foreach name [lsort -unique $path_cells] {
  set cell [get_cells $name]
  set master_name [get_property $cell ref_name]
  regsub {_ASAP7_75t_(L|SL)$} $master_name {_ASAP7_75t_R} twin_name
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "hold_eco: $master_name has no RVT twin"
  }
  set worst_setup 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set path [lindex [find_timing_paths -path_delay max -through $pin -corner ss] 0]
    if {$path ne ""} {
      set worst_setup [expr {min($worst_setup, [get_property $path slack])}]
    }
  }
  if {$worst_setup < $setup_guard * 1e12} {
    lappend swaps_kept [list $name $worst_setup]
    continue
  }
  [sta::sta_to_db_inst $cell] swapMaster $twin
  lappend swaps [list $name $master_name $twin_name]
}
set hold_after_swaps [worst_hold_ps]
puts "hold_eco: [llength $swaps] cells swapped to RVT, worst hold $hold_before ps before and $hold_after_swaps ps after"
foreach entry $swaps_kept {
  puts "hold_eco: [lindex $entry 0] keeps its threshold, with [format %.1f [lindex $entry 1]] ps of setup slack at ss"
}
set list [open $report_dir/hold_eco_swaps.txt w]
foreach entry $swaps {
  puts $list [join $entry " "]
}
close $list
report_stage_timing hold_eco_swaps

set candidates [hold_endpoints $buffer_margin]
puts "hold_eco: [llength $candidates] endpoints under a buffer margin of [expr {$buffer_margin * 1e12}] ps"
set endpoints {}
set kept {}
foreach name $candidates {
  set path [lindex [find_timing_paths -path_delay max -to [get_pins $name] -corner ss] 0]
  if {$path ne "" && [get_property $path slack] < $setup_guard * 1e12} {
    lappend kept [list $name [get_property $path slack]]
  } else {
    lappend endpoints $name
  }
}
foreach entry $kept {
  puts "hold_eco: [lindex $entry 0] keeps its path, with [format %.1f [lindex $entry 1]] ps of setup slack at ss"
}
if {[llength $endpoints] > $max_buffers} {
  puts "hold_eco: more endpoints than the $max_buffers buffers that an ECO should carry, so only the worst are taken"
  set endpoints [lrange $endpoints 0 [expr {$max_buffers - 1}]]
}

# BUFFERS
# The placer may move only the new buffers, so the other cells are locked around it.
set touched_nets {}
set new_insts {}
if {[llength $endpoints]} {
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  set count 0
  foreach name $endpoints {
    set pin [get_pins $name]
    set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    lappend touched_nets [$db_net getName]
    insert_buffer -load_pins $pin -buffer_cell $hold_buffer \
      -buffer_name hold_eco_buffer_$count -net_name hold_eco_net_$count
    lappend new_insts hold_eco_buffer_$count
    incr count
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # The old wire of each split net still reaches the endpoint, so it is destroyed and routed again.
  set destroyed 0
  foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  global_route -end_incremental
  global_connect

  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "hold_eco: $count buffers, [llength [lsort -unique $touched_nets]] split nets, $destroyed wires destroyed, $unrouted nets to route"
  if {$unrouted > 3 * $count + 10} {
    error "hold_eco: $unrouted nets lost their wires, so the router would lay the block again"
  }

  # HAND-OFF TO THE ROUTE SESSION
  # The nets to route are those that lost their wires: the split nets and the buffers' new nets. The
  # route session (eco_route.py) reads the DEF, holds every other net as special wires, routes these
  # with the guides of the incremental global route above, and copies their wires into this database.
  # eco_hold_finish.tcl then fills the rows again.
  set nets_file [open $report_dir/hold_eco_nets.txt w]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      puts $nets_file [$net getName]
    }
  }
  close $nets_file
  write_guides $report_dir/hold_eco.guide
  write_def $report_dir/hold_eco_placed.def
}

set summary [open $report_dir/hold_eco_summary.txt w]
puts $summary "swap_margin_ps [expr {$hold_margin * 1e12}]"
puts $summary "buffer_margin_ps [expr {$buffer_margin * 1e12}]"
puts $summary "setup_guard_ps [expr {$setup_guard * 1e12}]"
puts $summary "worst_hold_before_ps $hold_before"
puts $summary "endpoints_under_swap_margin [llength $swap_endpoints]"
puts $summary "rvt_swaps [llength $swaps]"
puts $summary "cells_kept_for_setup [llength $swaps_kept]"
puts $summary "worst_hold_after_swaps_ps $hold_after_swaps"
puts $summary "endpoints_under_buffer_margin [llength $candidates]"
puts $summary "endpoints_kept_for_setup [llength $kept]"
puts $summary "buffers [llength $new_insts]"
close $summary
if {[llength $new_insts]} {
  write_db $db_dir/5_5_hold_placed.odb
} else {
  write_db $db_dir/5_5_hold.odb
}
