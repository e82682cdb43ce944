# SCAN CHAINS BY CLOCK LEAF
# Placement stitches each chain by location (scan_stitch.tcl), so that neighbours in a chain often hang on
# different leaves of the clock tree, and every such link needs hold buffers at FF. Once the tree is
# built, each chain keeps its flops, its first and its last, and its interior is reordered so that the
# flops of one leaf net follow each other: leaves in the order of their first flop in the placed chain,
# flops within a leaf in their placed order. A link then crosses leaves about once a leaf.

namespace eval ::scan_restitch {}

# The scan flop whose SI the net reaches, directly or through buffers; NULL at the chain's end
proc ::scan_restitch::next_flop {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
  }
  return NULL
}

proc ::scan_restitch::chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set seen {}
  while {1} {
    set flop [next_flop $net]
    if {$flop eq "NULL"} break
    if {[dict exists $seen [$flop getName]]} {
      error "scan_restitch: chain $index loops at [$flop getName]"
    }
    dict set seen [$flop getName] 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

# Buffers left driving nothing by the new links go, and their nets with them
proc ::scan_restitch::sweep {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

proc ::scan_restitch::restitch {chain_count} {
  set block [ord::get_db_block]
  set crossings_before 0
  set crossings_after 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set flops [chain $block $index]
    set count [llength $flops]
    if {$count < 3} {
      error "scan_restitch: chain $index has $count flops"
    }
    set leaves {}
    set previous ""
    foreach flop [lrange $flops 1 end-1] {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      dict lappend leaves $leaf $flop
    }
    set order [concat [list [lindex $flops 0]] {*}[dict values $leaves] [list [lindex $flops end]]]
    if {[llength $order] != $count} {
      error "scan_restitch: chain $index lost flops"
    }
    foreach list [list $flops $order] counter {crossings_before crossings_after} {
      set previous ""
      foreach flop $list {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} { incr $counter }
        set previous $leaf
      }
    }
    for {set position 1} {$position < $count} {incr position} {
      set flop [lindex $order $position]
      set link [[[lindex $order [expr {$position - 1}]] findITerm QN] getNet]
      set input [$flop findITerm SI]
      if {[$input getNet] ne $link} {
        $input disconnect
        $input connect $link
      }
    }
    set check [chain $block $index]
    if {[llength $check] != $count} {
      error "scan_restitch: chain $index has [llength $check] flops after restitching, $count before"
    }
  }
  set removed [sweep $block]
  puts "scan_restitch: links across clock leaves $crossings_before before, $crossings_after after; $removed buffers removed"
}
