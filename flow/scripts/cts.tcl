source flow/scripts/setup.tcl
read_db $db_dir/4_4_place.odb
source flow/scripts/rc.tcl
read_sdc $sdc_file
source flow/scripts/clock_report.tcl
set_dont_use $dont_use_cells
set_dont_use $slvt_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, far from the registers and up to 150 ps after
# them. Their clock pins are taken off the clock nets here and hung on the register tree once it is built.
set sram_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  dict set sram_nets [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}

# RESET SYNCHRONIZER
# The placer can leave the first stage beside the rst_n pin and the second in the middle of the die, 92 um
# apart on one clock leaf, which gave 64 ps of clock slew at TT in run 10's first tree against sign-off's 60 ps. The
# first stage moves beside the second, which also keeps the wire between the stages short. Detailed
# placement legalizes it after the timing repair.
set sync_first [$block findInst {u_reset_sync.stage_1$_DFF_P_}]
set sync_second [$block findInst {u_reset_sync.stage_2$_DFF_P_}]
if {$sync_first eq "NULL" || $sync_second eq "NULL"} {
  error "cts: reset synchronizer stages not found"
}
lassign [$sync_second getLocation] sync_x sync_y
$sync_first setLocation [expr {$sync_x + [[$sync_second getMaster] getWidth]}] $sync_y
puts [format "cts: reset synchronizer's first stage moved to (%.2f, %.2f)" \
  [expr {($sync_x + [[$sync_second getMaster] getWidth]) / double($dbu)}] [expr {$sync_y / double($dbu)}]]

# CLOCK TREE
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# LEAF DRIVERS
# For a small gated clock the tree builder leaves the leaf buffers where its branches split, up to 60 um
# from the registers they drive: a trial on run 6's placement had 18 softmax registers at 59 ps of clock
# slew at TT, against sign-off's 60 ps, on a leaf whose driver lay 50 um south-west of all of them. Each
# leaf driver more than 10 um from the median of its registers moves there; the median, not the centre,
# so that one stray register (below) does not pull its leaf away from the rest. Legalization follows the
# timing repair.
set leaf_offset 10.0
set moved_drivers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master]} {
      set leaf 0
      break
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$leaf || ![llength $xs]} continue
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  set inst [$driver getInst]
  lassign [$inst getLocation] driver_x driver_y
  set offset [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  if {$offset <= $leaf_offset} continue
  $inst setLocation $x $y
  incr moved_drivers
  puts [format "cts: %s moves %.0f um to the median of its %d registers" [$inst getName] $offset [llength $xs]]
}
puts "cts: $moved_drivers leaf drivers moved"

# STRAY SINKS
# The tree builder can hang a register on a leaf whose driver lies far away: run 6 had one 130 um from
# its leaf and 117.6 ps of clock slew at TT, against sign-off's 60 ps. Each register more than 40 um
# from its leaf driver moves to the nearest leaf below the same clock gate, if one lies within 40 um.
proc clock_source_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set stray_distance 40.0
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  if {!$leaf} continue
  lassign [[$driver getInst] getLocation] x y
  dict lappend leaves [[clock_source_net $net] getName] [list $net $x $y]
}
set moved 0
foreach source [dict keys $leaves] {
  set candidates [dict get $leaves $source]
  foreach candidate $candidates {
    lassign $candidate net driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set inst [$iterm getInst]
      if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      if {$distance <= $stray_distance} continue
      set best $net
      set best_distance $distance
      foreach other $candidates {
        lassign $other other_net other_x other_y
        set other_distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($dbu)}]
        if {$other_distance < $best_distance} {
          set best $other_net
          set best_distance $other_distance
        }
      }
      if {$best ne $net && $best_distance <= $stray_distance} {
        $iterm disconnect
        $iterm connect $best
        incr moved
        puts [format "cts: %s moves from %s (%.0f um) to %s (%.0f um)" [$inst getName] [$net getName] $distance [$best getName] $best_distance]
      }
    }
  }
}
puts "cts: $moved stray registers moved"
estimate_parasitics -placement
report_clock_arrivals cts_built

# BALANCE AND SCAN ORDER
# Early subtrees are delayed to the registers' 95th percentile at SS, in steps of one tree buffer, and the
# scan chains are then ordered by clock leaf (see the two scripts).
source flow/scripts/clock_balance.tcl
source flow/scripts/scan_restitch.tcl
set balance_buffers [::clock_balance::balance clk ss BUFx8_ASAP7_75t_L 20e-12 0.95 12]
puts "cts: $balance_buffers balancing buffers"
::scan_restitch::restitch 8
estimate_parasitics -placement
report_clock_arrivals cts_balanced

# SRAM OFFSET
# An SRAM input needs 50 ps of hold. The SRAMs' clock is set that far ahead of the registers' mean at ff,
# plus the hold uncertainty, so that their inputs need no hold buffers. The offset grows at the slower
# corners, where it gives the 218 ps read more of the cycle. Run 5 lost 6 ps of it to routing, and run 6
# lost another 6 ps to the repair below, so the target carries 22 ps for both. Setup into the SRAM inputs
# had 50 ps to spare at SS with a 70 ps target.
set sram_offset 80e-12
set chain_buffer BUFx8_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set stage_length 40.0
set stage_delay 22e-12
set arrival_tolerance 6e-12
set register_mean [lindex [dict get [clock_arrivals] clk registers ff] 2]
set sram_target [expr {$register_mean - $sram_offset}]

proc arrival_ff {pin_name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk ff]
}

# A new buffer at x y (in DBU) takes the pin's place on its net
set buffer_count 0
proc buffer_pin {pin master x y} {
  global block buffer_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] sram_clock_buffer_$buffer_count]
  set output [odb::dbNet_create $block sram_clock_net_$buffer_count]
  incr buffer_count
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [$pin getNet]
  $output setSigType CLOCK
  $pin disconnect
  $pin connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Just outside the SRAM's keep-out, on its pin side
proc beside_sram {pin} {
  global block macro_halo
  set dbu [$block getDbUnitsPerMicron]
  set box [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] found x y
  if {$x - [$box xMin] < [$box xMax] - $x} {
    return [list [expr {[$box xMin] - int(($macro_halo + 1.0) * $dbu)}] $y]
  }
  return [list [expr {[$box xMax] + int(($macro_halo + 0.5) * $dbu)}] $y]
}

# Each SRAM taps a buffer of its own gated tree. A clock gate or the port would be slowed for its whole
# tree by the SRAM's wire, so only buffers serve as taps. A chain of buffers, one every 40 um, carries the
# clock from the tap to the SRAM, and the tap is the one whose arrival plus the chain's comes nearest the
# target from below.
foreach sram [dict keys $sram_nets] {
  set clock_pin [[$block findInst $sram] findITerm clk]
  lassign [beside_sram $clock_pin] pin_x pin_y
  set best {}
  set best_error 1e9
  set queue [list [$block findNet [dict get $sram_nets $sram]]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sram_clock_buffer_* [[$driver getInst] getName]]} continue
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set stages [expr {max(1, int(ceil($distance / $stage_length)))}]
      set arrival [expr {[arrival_ff [[$driver getInst] getName]/[[$driver getMTerm] getName]] + $stages * $stage_delay}]
      set error [expr {$arrival <= $sram_target ? $sram_target - $arrival : 4 * ($arrival - $sram_target)}]
      if {$error < $best_error} {
        set best [list $net $x $y $stages]
        set best_error $error
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  lassign $best net tap_x tap_y stages
  $clock_pin connect $net
  set pin $clock_pin
  for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {$pin_x + ($tap_x - $pin_x) * $stage / double($stages)}]
    set y [expr {$pin_y + ($tap_y - $pin_y) * $stage / double($stages)}]
    set pin [[buffer_pin $pin $chain_buffer $x $y] findITerm A]
  }
  puts [format "cts: %s taps %s with %d buffers" $sram [$net getName] $stages]
}
estimate_parasitics -placement

# Delay buffers beside the SRAM close what is left
for {set round 0} {$round < 12} {incr round} {
  set early {}
  foreach sram [dict keys $sram_nets] {
    if {[arrival_ff $sram/clk] < $sram_target - $arrival_tolerance} {
      set clock_pin [[$block findInst $sram] findITerm clk]
      buffer_pin $clock_pin $delay_buffer {*}[beside_sram $clock_pin]
      lappend early $sram
    }
  }
  if {![llength $early]} break
  estimate_parasitics -placement
}
foreach sram [dict keys $sram_nets] {
  puts [format "cts: %s clock at %.1f ps at ff, target %.1f ps" $sram [expr {1e12 * [arrival_ff $sram/clk]}] [expr {1e12 * $sram_target}]]
}

# PORT BUDGETS
# The SDC is read again so that the port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals cts_tree

# TIMING REPAIR
# Setup is repaired with SLVT allowed, hold with LVT and RVT buffers only and a margin for routing.
repair_design
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 0 -repair_tns 100
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 14
detailed_placement
check_placement -verbose

# New buffers and resized cells join the supplies
global_connect

estimate_parasitics -placement
report_stage_timing cts
report_clock_arrivals cts
report_clock_pin_slew cts

write_db $db_dir/5_1_cts.odb
