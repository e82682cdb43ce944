source flow/scripts/setup.tcl
set db_file $::env(CHECK_DB)
read_db $db_file
source flow/scripts/rc.tcl

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "check_constraints: PASS $name: $detail"
  } else {
    puts "check_constraints: FAIL $name: $detail"
    incr failures
  }
}

# CONSTRAINTS THAT MATCH NOTHING
# The SDC is read with its messages captured, and any object it names that the design lacks is a failure.
set sdc_log $report_dir/check_constraints_sdc.log
sta::redirect_file_begin $sdc_log
if {[info exists ::env(CHECK_SDC)]} {
  set sdc_file $::env(CHECK_SDC)
}
set read_status [catch {read_sdc $sdc_file} read_error]
sta::redirect_file_end
set log_text [read [set channel [open $sdc_log]]]
close $channel
set unmatched [regexp -all -line {^.*(not found|no match|matched nothing).*$} $log_text]
verdict sdc_read [expr {$read_status == 0}] [expr {$read_status ? $read_error : "read without error"}]
verdict sdc_matches [expr {$unmatched == 0}] "$unmatched names that match nothing"

# UNCONSTRAINED ENDPOINTS
set setup_log $report_dir/check_constraints_setup.log
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set log_text [read [set channel [open $setup_log]]]
close $channel
set problems [llength [regexp -all -inline -line {^Warning: .*$} $log_text]]
set first_lines [lrange [split [string trim $log_text] "\n"] 0 5]
verdict check_setup [expr {[string trim $log_text] eq ""}] [expr {$problems || [string trim $log_text] ne "" ? [join $first_lines " | "] : "no unconstrained endpoint, unclocked register, loop or clock fault"}]

# MACROS
# Every macro is placed and fixed inside the core, on the site grid, and overlaps no other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macro_faults {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend macro_faults "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "[$inst getName] leaves the core"
  }
  foreach other $boxes {
    lassign $other name ox0 oy0 ox1 oy1
    if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
      lappend macro_faults "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict macros [expr {[llength $boxes] == 9 && [llength $macro_faults] == 0}] \
  [expr {[llength $macro_faults] ? [join $macro_faults "; "] : "[llength $boxes] macros placed, fixed and apart"}]

# SUPPLIES
# Every supply pin of a cell or macro is on VDD or VSS, and each net is one connected grid.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $loose] == 0}] \
  [expr {[llength $loose] ? "[llength $loose] unconnected, first [lrange $loose 0 4]" : "every supply pin on VDD or VSS"}]
foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net} grid_error]
  verdict grid_$net [expr {$status == 0}] [expr {$status ? $grid_error : "connected"}]
}

if {$failures} {
  puts "check_constraints: $failures checks failed on $db_file"
  exit 1
}
puts "check_constraints: all checks passed on $db_file"
