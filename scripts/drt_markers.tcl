read_db $::env(MARKER_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# PLACES
# A macro's pin band is the 4 um in front of its pin edge. The stream band is the gap between the rows.
set pin_bands {}
set macro_boxes {}
set south_top 0.0
set north_bottom 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]] x0 y0 x1 y1
  lappend macro_boxes [list $x0 $y0 $x1 $y1]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set pin_x [expr {$pin_x / $dbu}]
  if {$pin_x - $x0 < $x1 - $pin_x} {
    lappend pin_bands [list [expr {$x0 - 4.0}] $y0 $x0 $y1]
  } else {
    lappend pin_bands [list $x1 $y0 [expr {$x1 + 4.0}] $y1]
  }
  if {$y0 < 50.0} {
    set south_top [expr {max($south_top, $y1)}]
  } else {
    set north_bottom [expr {min($north_bottom, $y0)}]
  }
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc place_of {x y} {
  global pin_bands macro_boxes south_top north_bottom
  if {[inside $x $y $pin_bands]} {
    return sram_pin_band
  }
  if {[inside $x $y $macro_boxes]} {
    return over_sram
  }
  if {$y > $south_top && $y < $north_bottom} {
    return stream_band
  }
  return channel
}

# REPORTS
foreach report $::env(MARKER_REPORTS) {
  if {![file exists $report]} {
    error "drt_markers: no report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  array unset count
  set type ""
  set total 0
  foreach line [split $text \n] {
    if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} continue
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      set place [place_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      incr count(place,$place)
      incr count(type,$type)
      incr count(layer,$layer)
      incr count(cell,$place,$layer,$type)
      incr count(tile,[expr {int(($x0 + $x1) / 20.0) * 10}],[expr {int(($y0 + $y1) / 20.0) * 10}])
      incr total
      continue
    }
  }
  if {$total == 0 && [regexp -all {violation type} $text] > 0} {
    error "drt_markers: $report has markers whose boxes were not read"
  }
  puts "markers: $report $total"
  foreach kind {place layer type} {
    set items {}
    foreach key [array names count $kind,*] {
      lappend items [list [string range $key [string length $kind,] end] $count($key)]
    }
    foreach item [lsort -integer -decreasing -index 1 $items] {
      puts [format "markers:   %-6s %-22s %7d" $kind [lindex $item 0] [lindex $item 1]]
    }
  }
  set items {}
  foreach key [array names count cell,*] {
    lappend items [list [string range $key 5 end] $count($key)]
  }
  foreach item [lrange [lsort -integer -decreasing -index 1 $items] 0 11] {
    puts [format "markers:   top    %-40s %7d" [lindex $item 0] [lindex $item 1]]
  }

  # Densest 10 um tiles, by their lower-left corner
  set items {}
  foreach key [array names count tile,*] {
    lappend items [list [string range $key 5 end] $count($key)]
  }
  foreach item [lrange [lsort -integer -decreasing -index 1 $items] 0 11] {
    lassign [split [lindex $item 0] ,] x y
    puts [format "markers:   tile   %-22s %7d  %s" "$x,$y" [lindex $item 1] [place_of [expr {$x + 5.0}] [expr {$y + 5.0}]]]
  }
}
