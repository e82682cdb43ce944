# PIN REGIONS
# Streams use the gap between the macro rows on the west and east edges. Clock, reset and scan pins use
# the widest stretch of the south edge that no macro covers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gap_bottom [expr {[$core yMin] / double($dbu)}]
set gap_top [expr {[$core yMax] / double($dbu)}]
set south_covers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set low [expr {[$box yMin] / double($dbu)}]
  set high [expr {[$box yMax] / double($dbu)}]
  if {$low - [$core yMin] / double($dbu) < 1.0} {
    set gap_bottom [expr {max($gap_bottom, $high + 2.0)}]
    lappend south_covers [list [expr {[$box xMin] / double($dbu) - 2.0}] [expr {[$box xMax] / double($dbu) + 2.0}]]
  } else {
    set gap_top [expr {min($gap_top, $low - 2.0)}]
  }
}
set south_left 0.0
set south_right 0.0
set edge [expr {[$core xMin] / double($dbu)}]
foreach cover [concat [lsort -real -index 0 $south_covers] [list [list [expr {[$core xMax] / double($dbu)}] 0]]] {
  lassign $cover low high
  if {$low - $edge > $south_right - $south_left} {
    set south_left $edge
    set south_right $low
  }
  set edge [expr {max($edge, $high)}]
}
if {$gap_top - $gap_bottom < 5.0 || $south_right - $south_left < 5.0} {
  error "pins: no room for pins (gap $gap_bottom-$gap_top, south $south_left-$south_right)"
}
set_io_pin_constraint -region left:$gap_bottom-$gap_top \
  -pin_names [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*] s_axis_tready}]
set_io_pin_constraint -region right:$gap_bottom-$gap_top \
  -pin_names [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tready}]
set_io_pin_constraint -region bottom:$south_left-$south_right \
  -pin_names [get_ports {clk rst_n scan_en scan_in[*] scan_out[*]}]
