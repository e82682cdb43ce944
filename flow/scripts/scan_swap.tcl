source flow/scripts/setup.tcl
read_db $db_dir/3_pdn.odb

# SCAN FLOPS
# scan_replace fails on this kit, so each DFFHQN becomes the SDFH of the same drive and threshold here.
# The reset synchronizer keeps its plain flops, as a chain through it would break the crossing.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  if {[string match *u_reset_sync* $name]} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped, [llength $kept] kept: [join $kept {, }]"
if {[llength $kept] != 2} {
  error "scan_swap: expected the two reset synchronizer stages to stay plain, found [llength $kept]"
}

write_db $db_dir/4_1_scan.odb
