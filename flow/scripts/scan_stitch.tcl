# SCAN CHAINS
# Eight chains of equal length, cut from the scan flops in strips west to east. Each chain climbs the west
# half of its strip and comes back down the east half, so that it starts and ends at the south edge.
# SDFH has only QN, so every link inverts.
set chain_count 8
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {($length + 1) / 2}]
  set order [concat \
    [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set link [$scan_in getNet]
  if {$link eq "NULL"} {
    set link [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $link
  }
  foreach entry $order {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $link
    set output [$flop findITerm QN]
    set link [$output getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "scan_link_[$flop getId]"]
      $output connect $link
    }
  }

  # scan_out is tied low in the RTL, directly or through a port buffer, until the chain takes it over.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set tie_net NULL
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      set tie_net $port_net
      $scan_out disconnect
      $scan_out connect $link
    } elseif {[string match BUF* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set tied 0
      foreach source [[$input getNet] getITerms] {
        if {[$source isOutputSignal] && [string match TIE* [[[$source getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} continue
      set tie_net [$input getNet]
      $input disconnect
      $input connect $link
    }
  }
  if {$tie_net eq "NULL"} {
    error "scan_stitch: scan_out\[$chain\] is not tied low"
  }
  if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "scan_stitch: chain $chain has $length flops"
}
