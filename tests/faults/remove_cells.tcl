set removed_pct 10.0
set db_file build/flow/final/kpd.odb
if {[info exists ::env(FAULT_DB)]} {
  set db_file $::env(FAULT_DB)
}
read_db $db_file

# LOGIC GATES
# Only gates go, not flops, clock gates, buffers or inverters, so that the scan chains stay whole and
# utilization is the one check to fail.
set cell_area 0.0
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^(SDF|DFF|ICG|BUF|INV|CKINV|HB|TIE)} [$master getName]]} {
    lappend gates $inst $area
  }
}

# REMOVE
set removed_area 0.0
set removed 0
foreach {inst area} $gates {
  if {$removed_area >= $removed_pct / 100.0 * $cell_area} break
  odb::dbInst_destroy $inst
  set removed_area [expr {$removed_area + $area}]
  incr removed
}
write_db $db_file
puts [format "%d gates removed, %.1f%% of the cell area, from %s" $removed [expr {100.0 * $removed_area / $cell_area}] $db_file]
