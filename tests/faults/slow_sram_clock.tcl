set slow_master HB1xp67_ASAP7_75t_R
set db_file build/flow/final/kpd.odb
if {[info exists ::env(FAULT_DB)]} {
  set db_file $::env(FAULT_DB)
}
read_db $db_file

# SRAM CLOCK CHAINS
# From each SRAM's clock pin back through the buffers that drive nothing else, which are the chain
# that sets the SRAM's clock ahead of the registers. Each becomes a hold delay cell.
set slow [[ord::get_db] findMaster $slow_master]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm clk] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} break
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set net [[$buffer findITerm A] getNet]
    $buffer swapMaster $slow
    incr swapped
  }
}
if {$swapped == 0} {
  puts "no SRAM clock buffer found in $db_file"
  exit 1
}
write_db $db_file
puts "$swapped SRAM clock buffers swapped to $slow_master in $db_file"
