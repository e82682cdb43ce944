set sram_offset_min_ps 58.0 ;# the macros' 50 ps input hold plus the 8 ps hold uncertainty

foreach name {CHECK_DB CHECK_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "CLOCK FAIL no file in $name"
    exit 1
  }
}

source flow/scripts/setup.tcl
read_db $::env(CHECK_DB)
source flow/scripts/rc.tcl
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(CHECK_SPEF)
}
source flow/scripts/clock_report.tcl

# ARRIVALS
# Skew and insertion delay of the register and SRAM clock pins at each corner. The SRAMs' mean lead on
# the registers' mean at FF is the plan's offset and must cover the macros' input hold.
set report_dir [file dirname $::env(CHECK_SPEF)]
if {[info exists ::env(CHECK_REPORT_DIR)]} {
  set report_dir $::env(CHECK_REPORT_DIR)
}
file mkdir $report_dir
set summary [report_clock_arrivals clock_check]
foreach group {registers srams} {
  foreach corner {ss tt ff} {
    if {![dict exists $summary clk $group $corner]} {
      puts "CLOCK FAIL no $group arrivals at $corner"
      exit 1
    }
  }
}
set registers [dict get $summary clk registers ff]
set srams [dict get $summary clk srams ff]
if {[lindex $registers 0] < 13000 || [lindex $srams 0] != 9} {
  puts "CLOCK FAIL [lindex $registers 0] register and [lindex $srams 0] SRAM clock pins found"
  exit 1
}
set offset_ps [expr {1e12 * ([lindex $registers 2] - [lindex $srams 2])}]
set latest_sram_ps [expr {1e12 * ([lindex $registers 2] - [lindex $srams 3])}]
set figure [format "SRAMs ahead of the registers' mean at FF by %.1f ps on average, %.1f ps at the latest (at least %.0f)" \
  $offset_ps $latest_sram_ps $sram_offset_min_ps]
if {$offset_ps < $sram_offset_min_ps} {
  puts "CLOCK FAIL $figure"
  exit 1
}
puts "CLOCK PASS $figure"
