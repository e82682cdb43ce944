set db_file build/flow/db/4_4_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set db_file $::env(CHECK_DB)
}
source flow/scripts/settings.tcl
read_db $db_file

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failures
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - $aspect_ratio) < 0.005}] \
  [format "die %.2f x %.2f um, ratio %.3f (1.2 west to east)" [um [$die dx]] [um [$die dy]] $ratio]

# UTILIZATION
# Standard cells without fill, decap and taps, over the core area that the macro footprints leave free.
# The die is sized for the area after the clock tree and hold repair, so before the tree the target is
# the specification's figure less the floorplan's growth allowance. Clock tree buffers mark the later
# stages, which are held to the specification's figure itself.
set cell_area 0.0
set macro_area 0.0
set macros {}
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match clkbuf_* [$inst getName]]} {
    incr clock_buffers
  }
}
if {$clock_buffers > 0} {
  set target [expr {100.0 * $utilization_target}]
  set tolerance 2.0
  set stage "after the clock tree"
} else {
  set target [expr {100.0 * $utilization_target / (1.0 + $growth_allowance)}]
  set tolerance 2.5
  set stage "before the clock tree, which is to add [expr {round(100 * $growth_allowance)}]%"
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
verdict utilization [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.1f%% (%.0f um2 over %.0f um2), target %.1f +/- %.1f %s" $utilization $cell_area $free_area \
    $target $tolerance $stage]

# MACROS
# Column, row and the edge that the pins face, west to east.
set macro_plan {
  u_head_array.u_weight_sram_0. 1 north east
  u_head_array.u_weight_sram_1. 1 south east
  u_head_array.u_weight_sram_2. 2 north west
  u_select.u_score_sram_0.      3 north west
  u_select.u_score_sram_1.      3 south west
  u_descriptor.u_desc_sram_0.   4 north east
  u_descriptor.u_desc_sram_1.   4 south east
  u_descriptor.u_desc_sram_2.   5 north west
  u_descriptor.u_desc_sram_3.   5 south west
}
verdict macro_count [expr {[llength $macros] == 9}] "[llength $macros] macros"
set edge_slack [expr {0.05 * $dbu}]
array set column_left {}
array set column_right {}
foreach {prefix column row side} $macro_plan {
  set matches {}
  foreach inst $macros {
    if {[string first $prefix [$inst getName]] >= 0} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    verdict "macro $prefix" 0 "[llength $matches] instances match"
    continue
  }
  set inst [lindex $matches 0]
  set box [$inst getBBox]
  set problems {}
  if {[$box getDX] >= [$box getDY]} {
    lappend problems "not upright"
  }
  if {$row eq "north" && [$core yMax] - [$box yMax] > $edge_slack} {
    lappend problems [format "%.3f um below the core's north edge" [um [expr {[$core yMax] - [$box yMax]}]]]
  }
  if {$row eq "south" && [$box yMin] - [$core yMin] > $edge_slack} {
    lappend problems [format "%.3f um above the core's south edge" [um [expr {[$box yMin] - [$core yMin]}]]]
  }
  set pin_box [[$inst findITerm {rd_out[0]}] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
  if {$pin_side ne $side} {
    lappend problems "pins face $pin_side"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  lappend column_left($column) [$box xMin]
  lappend column_right($column) [$box xMax]
  verdict "macro [$inst getName]" [expr {[llength $problems] == 0}] \
    [format "column %d %s at %.3f %.3f %s, pins %s%s" $column $row [um [$box xMin]] [um [$box yMin]] \
      [$inst getOrient] $pin_side [expr {[llength $problems] ? ": [join $problems {, }]" : ""}]]
}

# COLUMNS
set problems {}
for {set column 1} {$column <= 5} {incr column} {
  if {![info exists column_left($column)] || [llength [lsort -unique $column_left($column)]] != 1} {
    lappend problems "column $column not aligned"
  }
}
if {![llength $problems]} {
  if {abs([lindex $column_left(1) 0] - [$core xMin]) > $edge_slack} {
    lappend problems "column 1 off the core's west edge"
  }
  if {abs([$core xMax] - [lindex $column_right(5) 0]) > $edge_slack} {
    lappend problems "column 5 off the core's east edge"
  }
  if {[lindex $column_right(3) 0] != [lindex $column_left(4) 0]} {
    lappend problems "columns 3 and 4 not back to back"
  }
  for {set column 1} {$column < 5} {incr column} {
    if {[lindex $column_right($column) 0] > [lindex $column_left([expr {$column + 1}]) 0]} {
      lappend problems "column $column not west of column [expr {$column + 1}]"
    }
  }
}
verdict columns [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems {, }] : "five columns in order"}]

# KEEP-OUTS
# No row and no placed cell comes within the keep-out of a macro.
set halo [expr {round(($macro_halo - 0.01) * $dbu)}]
set intrusions {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo
        && [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
      lappend intrusions "row [$row getName] at [$inst getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMin] < [$box xMax] + $halo && [$cell xMax] > [$box xMin] - $halo
        && [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo} {
      lappend intrusions "[$inst getName] at [$macro getName]"
    }
  }
}
verdict keep_outs [expr {[llength $intrusions] == 0}] \
  [expr {[llength $intrusions] ? "[llength $intrusions] intrusions, first [lrange $intrusions 0 4]" : "none within $macro_halo um"}]

# PINS
set side_rules {
  {s_axis_*} west
  {m_axis_*} east
  {clk rst_n scan_en scan_in* scan_out*} south
}
set gap_bottom [$core yMin]
set gap_top [$core yMax]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] <= $edge_slack} {
    set gap_bottom [expr {max($gap_bottom, [$box yMax])}]
  } else {
    set gap_top [expr {min($gap_top, [$box yMin])}]
  }
}
set misplaced {}
set layers {}
set routing_layers {}
set level [[[$block getTech] findLayer $min_routing_layer] getRoutingLevel]
while {[set layer [[$block getTech] findRoutingLayer $level]] ne "NULL"} {
  lappend routing_layers [$layer getName]
  if {[$layer getName] eq $max_routing_layer} break
  incr level
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {patterns expected} $side_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $expected
      }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      dict set layers $layer 1
      if {$layer ni $routing_layers} {
        lappend misplaced "$name on $layer"
      }
      set at [expr {[$shape xMin] <= [$die xMin] ? "west" : [$shape xMax] >= [$die xMax] ? "east"
        : [$shape yMin] <= [$die yMin] ? "south" : [$shape yMax] >= [$die yMax] ? "north" : "inside"}]
      if {$at ne $side} {
        lappend misplaced "$name on the $at edge"
      } elseif {$side in {west east} && ([$shape yMin] < $gap_bottom || [$shape yMax] > $gap_top)} {
        lappend misplaced "$name outside the stream gap"
      }
    }
  }
}
verdict pins [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [lrange $misplaced 0 5]" : "all on their edges, layers [lsort [dict keys $layers]]"}]

# ROUTING LAYERS
set settings_ok [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7" && $min_clock_routing_layer in {M2 M3 M4 M5 M6 M7}}]
verdict routing_layers $settings_ok "signals $min_routing_layer-$max_routing_layer, clock $min_clock_routing_layer-$max_routing_layer"

# SCAN CHAINS
# Each chain is traced back from scan_out through buffers and inverters to scan_in. The two reset
# synchronizer stages stay out.
proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell [$iterm getInst]]
    }
  }
  return {}
}
set chain_lengths {}
set chained [dict create]
set broken {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set driver [driver_of [$bterm getNet]]
  set length 0
  while {1} {
    lassign $driver kind object
    if {$kind eq "port"} {
      if {$object ne "scan_in\[$chain\]"} {
        lappend broken "chain $chain starts at $object"
      }
      break
    }
    if {$kind ne "cell"} {
      lappend broken "chain $chain is open after $length flops"
      break
    }
    set master [[$object getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[dict exists $chained [$object getName]]} {
        lappend broken "chain $chain meets [$object getName] twice"
        break
      }
      dict set chained [$object getName] $chain
      incr length
      set driver [driver_of [[$object findITerm SI] getNet]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set inputs {}
      foreach iterm [$object getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      set driver [driver_of [[lindex $inputs 0] getNet]]
    } else {
      lappend broken "chain $chain passes $master [$object getName]"
      break
    }
  }
  lappend chain_lengths $length
}
set plain {}
set unchained 0
set synchronizer_scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set synchronizer [string match *u_reset_sync* [$inst getName]]
  if {[string match DFF* $master] && !$synchronizer} {
    lappend plain [$inst getName]
  }
  if {[string match SDFH* $master]} {
    if {$synchronizer} {
      incr synchronizer_scan
    } elseif {![dict exists $chained [$inst getName]]} {
      incr unchained
    }
  }
}
set spread [expr {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths]}]
verdict scan_chains [expr {![llength $broken] && ![llength $plain] && !$unchained && !$synchronizer_scan
  && $spread <= 1 && [tcl::mathfunc::min {*}$chain_lengths] > 0}] \
  "lengths $chain_lengths, [llength $plain] plain flops, $unchained scan flops off chain, $synchronizer_scan in the synchronizer[expr {[llength $broken] ? ", [join $broken {; }]" : ""}]"

if {$failures} {
  puts "check_floorplan: $failures checks failed on $db_file"
  exit 1
}
puts "check_floorplan: all checks passed on $db_file"
