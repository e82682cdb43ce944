# CLOCK TREE BALANCING
# The tree builder balances each clock gate's subtree on its own and the subtrees against each other only
# coarsely: run 3's unit means lay up to 60 ps apart at SS. This pass walks the built tree from the clock
# port and delays whole subtrees that arrive early. At each net it takes the latest register below it; if
# even that one is early by more than a buffer's delay, a buffer is put between the net's driver and all
# of its loads, and the walk goes no deeper this round. Nets whose subtree holds an on-time register are
# descended into. Each round times the tree again, so a buffer's real delay is what the next round sees.
# Only buffers are added; no clock gate, register or tree buffer is moved or removed.

namespace eval ::clock_balance {
  variable count 0
}

# Register clock pin arrivals at one corner: {instance seconds}
proc ::clock_balance::register_arrivals {clock corner} {
  set found {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    error "clock_balance: clock $clock reaches no register"
  }
  dict for {pin corners} [dict get $all $clock] {
    dict set found [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners $corner]
  }
  return $found
}

# The nets below a net in the tree: through buffers, inverters and clock gates' clock inputs
proc ::clock_balance::children {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend found $output }
    } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} { lappend found $output }
    }
  }
  return $found
}

# The register clock pins on a net
proc ::clock_balance::sinks {net arrivals} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $arrivals [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"
        && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

# The latest register arrival below each net: fills the array late(net id)
proc ::clock_balance::latest {net arrivals lateVar} {
  upvar $lateVar late
  set worst -1.0
  foreach iterm [sinks $net $arrivals] {
    set worst [expr {max($worst, [dict get $arrivals [[$iterm getInst] getName]])}]
  }
  set late([$net getId],sinks) $worst
  foreach child [children $net] {
    set worst [expr {max($worst, [latest $child $arrivals late])}]
  }
  set late([$net getId]) $worst
  return $worst
}

# A buffer between the net's driver and all of its loads, at the driver
# A buffer's delay follows its load, so a tree buffer is copied; a clock gate's net gets the master given.
proc ::clock_balance::delay_net {net master {loads {}}} {
  variable count
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  set driver_master [[$driver getInst] getMaster]
  if {[string match BUF* [$driver_master getName]]} {
    set master [$driver_master getName]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_balance_buffer_$count]
  set output [odb::dbNet_create $block clock_balance_net_$count]
  incr count
  $output setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {![llength $loads]} {
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} { lappend loads $iterm }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Rounds of delay insertion until no subtree is early by more than step at the corner given. The target
# is a high percentile of the first round's register arrivals, so that a few late outliers don't pull the
# tree up. A net whose own registers are early while its subtree is not gets a buffer for those registers
# alone.
proc ::clock_balance::balance {clock corner master step percentile rounds} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  set target {}
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [register_arrivals $clock $corner]
    set sorted [lsort -real [dict values $arrivals]]
    if {$target eq ""} {
      set target [lindex $sorted [expr {int($percentile * ([llength $sorted] - 1))}]]
    }
    array unset late
    latest $root $arrivals late
    set queue [list $root]
    set delayed {}
    set split {}
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set worst $late([$net getId])
      if {$worst < 0} continue
      if {$net ne $root && $target - $worst > $step} {
        lappend delayed $net
        continue
      }
      set children [children $net]
      set own $late([$net getId],sinks)
      if {[llength $children] && $own >= 0 && $target - $own > $step} {
        lappend split $net
      }
      lappend queue {*}$children
    }
    puts [format "clock_balance: round %d, target %.1f ps, spread %.1f ps, %d subtrees delayed, %d register groups split off"       $round [expr {1e12 * $target}] [expr {1e12 * ([lindex $sorted end] - [lindex $sorted 0])}] [llength $delayed] [llength $split]]
    if {![llength $delayed] && ![llength $split]} break
    foreach net $delayed {
      delay_net $net $master
    }
    foreach net $split {
      delay_net $net $master [sinks $net $arrivals]
    }
  }
  variable count
  return $count
}
