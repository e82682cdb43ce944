source flow/scripts/settings.tcl
read_db $flow_build/final/kpd.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# Standard cells as the specification counts them: fill, decap, taps and macros aside.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE AT 53%
set core_area [expr {$cell_area / $utilization_target + $macro_area}]
lassign [outline_for_core_area $core_area] die_width die_height core_width core_height margin
set die [$block getDieArea]
puts [format "outline: cell area %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um (%.0f um2); this die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
