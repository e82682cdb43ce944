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
