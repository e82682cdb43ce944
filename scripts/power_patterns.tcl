set patterns {full half idle}
set limits {idle 15.0 half 60.0}
set annotated_min_pct 95.0
set gated_min_pct 90.0
set sram_master fakeram7_256x256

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
set power_reports $activity_dir
if {[info exists ::env(POWER_REPORTS)] && $::env(POWER_REPORTS) ne ""} {
  set power_reports $::env(POWER_REPORTS)
}
file mkdir $power_reports

# GATED FLOPS
# The share comes from the output of gated_flops.py when POWER_GATING names it.
set gating ""
if {[info exists ::env(POWER_GATING)] && $::env(POWER_GATING) ne ""} {
  if {[catch {exec cat $::env(POWER_GATING)} gating_text]
      || ![regexp -line {^GATED FLOPS ((PASS|FAIL) .*?\d+ of \d+ flops behind a clock gate, ([0-9.]+)%.*)$} \
             $gating_text -> gating_result gating_verdict gated_pct]} {
    puts "POWER FAIL no gated flop share in $::env(POWER_GATING)"
    exit 1
  }
  set gating [list $gating_result $gating_verdict $gated_pct]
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

# INPUTS
proc digest {path} {
  return [lindex [exec sha1sum $path] 0]
}

set inputs [list [format "  %-12s %s (sha1 %s)" database $::env(CHECK_DB) [digest $::env(CHECK_DB)]]]
if {$parasitics eq "extracted"} {
  lappend inputs [format "  %-12s %s (sha1 %s)" parasitics $::env(POWER_SPEF) [digest $::env(POWER_SPEF)]]
} else {
  lappend inputs [format "  %-12s estimated from placement" parasitics]
}
if {[info exists ::env(POWER_NETLIST)] && $::env(POWER_NETLIST) ne ""} {
  lappend inputs [format "  %-12s %s (sha1 %s)" netlist $::env(POWER_NETLIST) [digest $::env(POWER_NETLIST)]]
}
lappend inputs [format "  %-12s OpenROAD %s" tool [ord::openroad_version]]

set srams {}
foreach instance [get_cells -filter "ref_name == $sram_master" *] {
  lappend srams [get_full_name $instance]
}
set srams [lsort $srams]
if {[llength $srams] == 0} {
  puts "POWER FAIL no $sram_master in the database"
  exit 1
}

# PATTERNS
proc group_total {report group {field total}} {
  set start [string first "\"$group\":" $report]
  if {$start < 0 || ![regexp "\"$field\":\\s*(\[-+0-9.eE\]+)" [string range $report $start end] -> watts]} {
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
  set annotated_pct($pattern) [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  report_power -scene tt -digits 4 > $activity_dir/$pattern.power.rpt
  report_power -scene tt -digits 6 -format json > $activity_dir/$pattern.power.json
  set report [exec cat $activity_dir/$pattern.power.json]

  # GROUPS AND SRAMS
  # OpenSTA sums its totals in single precision, so the standard cells are taken as the sum of their
  # groups and the SRAMs as the sum of the instances, to keep the reports consistent in the last digit.
  set groups($pattern) {}
  set cells($pattern) 0.0
  foreach group {Clock Sequential Combinational} {
    set row {}
    foreach field {internal switching leakage total} {
      lappend row [group_total $report $group $field]
    }
    lappend groups($pattern) $row
    set cells($pattern) [expr {$cells($pattern) + [lindex $row end]}]
  }
  report_power -scene tt -digits 6 -instances [get_cells $srams] -format json > $activity_dir/$pattern.sram.json
  set sram_report [exec cat $activity_dir/$pattern.sram.json]
  set sram_rows($pattern) {}
  set sram_power($pattern) 0.0
  foreach name $srams {
    set start [string first "\"name\": \"$name\"" $sram_report]
    if {$start < 0} {
      puts "POWER FAIL no power for $name"
      exit 1
    }
    set entry [string range $sram_report $start [string first "\}" $sram_report $start]]
    set row {}
    foreach field {internal switching leakage total} {
      regexp "\"$field\":\\s*(\[-+0-9.eE\]+)" $entry -> watts
      lappend row [expr {1e3 * $watts}]
    }
    # These are the edges that the power is computed with. OpenSTA caps a pin's rate at one edge per
    # slew, so a clock net without its tree, as in a placed database, can read below two a cycle.
    set edges [expr {1e-9 * [lindex [get_property [get_pins $name/clk] activity] 0]}]
    lappend sram_rows($pattern) [linsert $row 0 $name $edges]
    set sram_power($pattern) [expr {$sram_power($pattern) + [lindex $row end]}]
  }

  puts [format "power %-4s standard cells %.2f mW, SRAMs by Liberty %.2f mW, %.1f%% of pins annotated" \
    $pattern $cells($pattern) $sram_power($pattern) $annotated_pct($pattern)]
  if {$annotated_pct($pattern) < $annotated_min_pct} {
    puts [format "POWER FAIL only %.1f%% of pins annotated for %s" $annotated_pct($pattern) $pattern]
    exit 1
  }

  set saif_head [exec head -c 400 $activity_dir/$pattern.saif]
  set duration($pattern) [lindex [regexp -inline {\(DURATION (\d+)\)} $saif_head] 1]
  set activity_digest($pattern) [digest $activity_dir/$pattern.saif]
  set window($pattern) {}
  if {[file exists $activity_dir/${pattern}_sim.log]} {
    catch {set window($pattern) [exec grep {^POWER WINDOW} $activity_dir/${pattern}_sim.log]}
  }
}

# RATIOS
# The limits are on standard-cell power. The specification counts each SRAM at 2 mW when active
# instead of its Liberty figure.
set failed 0
set figures {}
set ratio_lines {}
foreach {pattern limit} $limits {
  set ratio [expr {100.0 * $cells($pattern) / $cells(full)}]
  set with_srams [expr {100.0 * ($cells($pattern) + $sram_power($pattern)) / ($cells(full) + $sram_power(full))}]
  lappend figures [format "%s/full %.1f%% (limit %.0f%%)" $pattern $ratio $limit]
  set verdict pass
  if {$ratio > $limit} {
    set failed 1
    set verdict FAIL
  }
  lappend ratio_lines [format "  %-10s %8.1f%% %8.0f%%   %-6s %12.1f%%" $pattern/full $ratio $limit $verdict $with_srams]
}

if {$gating eq ""} {
  set gating_line "  not read (POWER_GATING unset), see make gating-check"
} else {
  lassign $gating gating_result gating_verdict gated_pct
  set gating_line "  $gating_result"
  if {$gated_pct < $gated_min_pct} {
    set gating_verdict FAIL
    append gating_line [format ", below the limit of %.0f%%" $gated_min_pct]
  }
  set figure [format "gated flops %.2f%% (limit %.0f%%)" $gated_pct $gated_min_pct]
  if {$gating_verdict ne "PASS"} {
    set failed 1
    append figure " FAIL"
  }
  lappend figures $figure
}

# REPORTS
set load_names {full "full load" half "half load" idle "idle"}
set sram_note {
The SRAM figures are those of the fakeram7_256x256 Liberty: 1.345 pJ at every edge of the clock pin,
rising and falling, whether or not the macro is enabled, 0.013 pJ at each edge of another input, and
128.9 uW leakage. A macro clocked on every cycle at 1 GHz draws 2.82 mW, and one whose clock is gated
off draws its leakage only. The IR drop budget of the specification takes each SRAM at 2 mW instead,
so a macro clocked on every cycle is counted here 0.82 mW higher. The limits on idle and half load
apply to the standard cells, and the ratios with the SRAMs are given for information.
}
foreach pattern $patterns {
  set lines {}
  lappend lines "Power at [dict get $load_names $pattern], TT, kpd"
  lappend lines "Generated by scripts/power_patterns.tcl (make power-views), not edited by hand."
  lappend lines ""
  lappend lines "Inputs"
  lappend lines {*}$inputs
  lappend lines [format "  %-12s %s.saif (sha1 %s), %d ps, %.1f%% of cell pins annotated" activity \
    $pattern $activity_digest($pattern) $duration($pattern) $annotated_pct($pattern)]
  foreach line [split $window($pattern) "\n"] {
    if {[regsub {^POWER WINDOW } $line {} line]} {
      lappend lines [format "  %-12s %s" window $line]
    }
  }
  lappend lines ""
  lappend lines "Standard cells (mW)"
  lappend lines [format "  %-16s %10s %10s %10s %10s" group internal switching leakage total]
  set sums {0 0 0 0}
  foreach label {"clock network" sequential combinational} row $groups($pattern) {
    lappend lines [format "  %-16s %10.4f %10.4f %10.4f %10.4f" $label {*}$row]
    set sums [lmap sum $sums value $row {expr {$sum + $value}}]
  }
  lappend lines [format "  %-16s %10.4f %10.4f %10.4f %10.4f" total {*}$sums]
  lappend lines ""
  lappend lines "SRAMs (mW)"
  lappend lines [format "  %-36s %11s %9s %9s %9s %9s" instance "clock edges" internal switching leakage total]
  set sums {0 0 0 0}
  foreach row $sram_rows($pattern) {
    lappend lines [format "  %-36s %8.3f/ns %9.4f %9.4f %9.4f %9.4f" {*}$row]
    set sums [lmap sum $sums value [lrange $row 2 end] {expr {$sum + $value}}]
  }
  lappend lines [format "  %-36s %11s %9.4f %9.4f %9.4f %9.4f" total "" {*}$sums]
  lappend lines ""
  lappend lines [format "Total %.4f mW: standard cells %.4f mW, SRAMs %.4f mW" \
    [expr {$cells($pattern) + $sram_power($pattern)}] $cells($pattern) $sram_power($pattern)]
  lappend lines ""
  lappend lines "Loads against full load"
  lappend lines [format "  %-10s %9s %9s   %-6s %13s" ratio cells limit result "with SRAMs"]
  lappend lines {*}$ratio_lines
  lappend lines ""
  lappend lines "Gated flops (scripts/gated_flops.py on the netlist)"
  lappend lines $gating_line
  lappend lines ""
  lappend lines "SRAM model"
  lappend lines {*}[split [string trim $sram_note] "\n"]
  set file [open $power_reports/report_$pattern.txt w]
  puts $file [join $lines "\n"]
  close $file
}

set summary [format "full %.2f mW, half %.2f mW, idle %.2f mW at TT with %s parasitics; %s" \
  $cells(full) $cells(half) $cells(idle) $parasitics [join $figures ", "]]
if {$failed} {
  puts "POWER FAIL $summary"
  exit 1
}
puts "POWER PASS $summary"
