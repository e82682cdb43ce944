set patterns {full half idle}
set limits {idle 15.0 half 60.0}
set annotated_min_pct 95.0

foreach name {CHECK_DB POWER_ACTIVITY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER FAIL $name is not set"
    exit 1
  }
}
set activity_dir $::env(POWER_ACTIVITY)
foreach pattern $patterns {
  if {![file exists $activity_dir/$pattern.saif] || ![file exists $activity_dir/$pattern.tcl]} {
    puts "POWER FAIL no activity for $pattern in $activity_dir"
    exit 1
  }
}

source flow/scripts/setup.tcl
read_db $::env(CHECK_DB)
source flow/scripts/rc.tcl
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file

# PARASITICS
# Extracted parasitics are read when POWER_SPEF names them, and estimated from placement otherwise.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef -corner tt $::env(POWER_SPEF)
  set parasitics "extracted"
} else {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  estimate_parasitics -placement
  set parasitics "placement"
}

# PATTERNS
proc group_total {report group} {
  set start [string first "\"$group\":" $report]
  if {$start < 0 || ![regexp {"total":\s*([-+0-9.eE]+)} [string range $report $start end] -> watts]} {
    puts "POWER FAIL no $group power in the report"
    exit 1
  }
  return [expr {1e3 * $watts}]
}

foreach pattern $patterns {
  read_saif -scope kpd $activity_dir/$pattern.saif
  source $activity_dir/$pattern.tcl
  report_activity_annotation > $activity_dir/$pattern.annotation.rpt
  set annotated 0
  set unannotated 0
  foreach {origin count} [exec cat $activity_dir/$pattern.annotation.rpt] {
    if {$origin eq "unannotated"} {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
  if {$annotated == 0} {
    puts "POWER FAIL no activity annotated for $pattern"
    exit 1
  }
  set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  report_power -scene tt -digits 4 > $activity_dir/$pattern.power.rpt
  report_power -scene tt -digits 6 -format json > $activity_dir/$pattern.power.json
  set report [exec cat $activity_dir/$pattern.power.json]
  set macro($pattern) [expr {[group_total $report Macro] + [group_total $report Pad]}]
  set cells($pattern) [expr {[group_total $report Total] - $macro($pattern)}]
  puts [format "power %-4s standard cells %.2f mW, macros by Liberty %.2f mW, %.1f%% of pins annotated" \
    $pattern $cells($pattern) $macro($pattern) $annotated_pct]
  if {$annotated_pct < $annotated_min_pct} {
    puts [format "POWER FAIL only %.1f%% of pins annotated for %s" $annotated_pct $pattern]
    exit 1
  }
}

# RATIOS
# The limits are on standard-cell power. The specification counts each SRAM at 2 mW when active
# instead of its Liberty figure.
set failed 0
set figures {}
foreach {pattern limit} $limits {
  set ratio [expr {100.0 * $cells($pattern) / $cells(full)}]
  lappend figures [format "%s/full %.1f%% (limit %.0f%%)" $pattern $ratio $limit]
  if {$ratio > $limit} {
    set failed 1
  }
}
set summary [format "full %.2f mW, half %.2f mW, idle %.2f mW at TT with %s parasitics; %s" \
  $cells(full) $cells(half) $cells(idle) $parasitics [join $figures ", "]]
if {$failed} {
  puts "POWER FAIL $summary"
  exit 1
}
puts "POWER PASS $summary"
