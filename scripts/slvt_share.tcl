set limit_pct 28.0
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "SLVT SHARE FAIL no database in CHECK_DB"
  exit 1
}
read_db $::env(CHECK_DB)

# COUNT
# Fill, decap, taps and macros are not cells here.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "SLVT SHARE FAIL the database has no standard cells"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set figure [format "%d of %d cells SLVT, %.2f%% (limit %.0f%%)" $slvt $cells $share $limit_pct]
if {$share > $limit_pct} {
  puts "SLVT SHARE FAIL $figure"
  exit 1
}
puts "SLVT SHARE PASS $figure"
