set share_pct 30.0
set db_file build/flow/final/kpd.odb
if {[info exists ::env(FAULT_DB)]} {
  set db_file $::env(FAULT_DB)
}
read_db $db_file

# CELLS
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  lappend cells $inst
}

# SWAP
# RVT and LVT cells take their SLVT twins until the SLVT share reaches 30%, just over the limit.
set wanted [expr {int(ceil($share_pct / 100.0 * [llength $cells]))}]
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set swapped 0
foreach inst $cells {
  if {$slvt >= $wanted} break
  if {![regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} continue
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr slvt
    incr swapped
  }
}
write_db $db_file
puts "$swapped cells swapped to SLVT, $slvt of [llength $cells] now SLVT in $db_file"
