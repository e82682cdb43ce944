# CLOCK ARRIVALS
# Each clock pin's latency is taken midway between early and late, as the port budgets count it, and
# registers and SRAM clock pins are summed apart. The result is {clock {group {corner {count min mean max}}}}
# in seconds.
proc clock_arrivals {} {
  set times {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set group registers
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        set group srams
      }
      dict for {corner time} $corners {
        dict lappend times [list $clock $group $corner] $time
      }
    }
  }
  set summary {}
  dict for {key values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set summary {*}$key [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
  return $summary
}

proc report_clock_arrivals {stage} {
  global report_dir
  set summary [clock_arrivals]
  set report [open $report_dir/${stage}_clock.rpt w]
  puts $report [format "%-6s %-10s %-6s %6s %8s %8s %8s %8s" clock group corner pins min_ps mean_ps max_ps skew_ps]
  dict for {clock groups} $summary {
    foreach group {registers srams} {
      if {![dict exists $groups $group]} continue
      foreach corner {ss tt ff} {
        lassign [dict get $groups $group $corner] count low mean high
        puts $report [format "%-6s %-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $group $corner $count \
          [expr {1e12 * $low}] [expr {1e12 * $mean}] [expr {1e12 * $high}] [expr {1e12 * ($high - $low)}]]
      }
    }
    foreach corner {ss tt ff} {
      if {![dict exists $groups srams $corner]} continue
      set offset [expr {[lindex [dict get $groups registers $corner] 2] - [lindex [dict get $groups srams $corner] 2]}]
      puts $report [format "%-6s %-10s %-6s SRAMs ahead of the registers' mean by %.1f ps" $clock offset $corner [expr {1e12 * $offset}]]
    }
  }
  close $report
  puts [exec cat $report_dir/${stage}_clock.rpt]
  return $summary
}

# TIMING SUMMARY
# Setup is reported at ss and hold at all three corners.
proc report_stage_timing {stage} {
  global report_dir
  report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_setup_ss.rpt
  foreach corner {ss tt ff} {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
      -digits 1 > $report_dir/${stage}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
  set summary [open $report_dir/${stage}_summary.txt w]
  puts $summary [format "setup_wns_ss_ps %.1f" [expr {1e12 * [sta::worst_slack_scene ss max]}]]
  puts $summary [format "setup_tns_ss_ps %.0f" [expr {1e12 * [sta::total_negative_slack_scene_cmd ss max]}]]
  foreach corner {ss tt ff} {
    puts $summary [format "hold_wns_${corner}_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $corner min]}]]
    puts $summary [format "hold_tns_${corner}_ps %.0f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
  }
  puts $summary "slew_violations [sta::max_slew_violation_count]"
  puts $summary "capacitance_violations [sta::max_capacitance_violation_count]"
  close $summary
  puts [exec cat $report_dir/${stage}_summary.txt]
}

# CLOCK-PIN SLEW
# Sign-off holds the slew at every clock pin to 60 ps at TT on ASAP7, far below Liberty's limit, which is
# all that repair_design sees. The flow counts these pins itself: registers, clock gates and SRAMs. Run 6
# met Liberty's limit and still had one register at 117.6 ps. The result is a list of {pin ps}, worst
# first, at the named corner.
set clock_pin_slew_limit_ps 60.0
proc clock_sink_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter {ref_name =~ ICG*}] -filter {direction == input}] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [dict values $pins]
}

proc clock_pin_slews {corner} {
  array set keys [list -scenes $corner]
  set scenes [sta::parse_scenes_or_all keys]
  set slews {}
  foreach pin [clock_sink_pins] {
    set worst 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scenes max 0 3]
        if {![string is double -strict $slew]} {
          error "clock_pin_slews: no slew at [get_full_name $pin] ($slew)"
        }
        set worst [expr {max($worst, $slew)}]
      }
    }
    lappend slews [list [get_full_name $pin] $worst]
  }
  if {![llength $slews]} {
    error "clock_pin_slews: no clock pins found"
  }
  return [lsort -real -decreasing -index 1 $slews]
}

# Writes STAGE_clock_slew.rpt (TT against the limit, SS beside it) and returns the worst at TT in ps.
proc report_clock_pin_slew {stage} {
  global report_dir clock_pin_slew_limit_ps
  set tt [clock_pin_slews tt]
  set ss [dict create {*}[join [clock_pin_slews ss]]]
  set over [llength [lsearch -all -index 1 -real -inline -not [lmap item $tt {expr {[lindex $item 1] > $clock_pin_slew_limit_ps ? $item : [list [lindex $item 0] -1]}}] -1]]
  set report [open $report_dir/${stage}_clock_slew.rpt w]
  puts $report [format "clock pins %d, worst slew at tt %.1f ps, %d over %.0f ps" [llength $tt] [lindex $tt 0 1] $over $clock_pin_slew_limit_ps]
  puts $report [format "%-70s %8s %8s" pin tt_ps ss_ps]
  foreach item [lrange $tt 0 19] {
    lassign $item name slew
    puts $report [format "%-70s %8.1f %8.1f" $name $slew [dict get $ss $name]]
  }
  close $report
  puts [exec head -8 $report_dir/${stage}_clock_slew.rpt]
  return [lindex $tt 0 1]
}
