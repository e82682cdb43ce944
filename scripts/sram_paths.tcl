# SRAM PATHS
# Worst setup and hold into the SRAM inputs and worst setup from their outputs, on the final views.
source flow/scripts/setup.tcl
read_db build/flow/final/kpd.odb
source flow/scripts/rc.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach c {ss tt ff} { read_spef -corner $c build/flow/final/kpd.spef }
set pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]
puts "srampins [llength $pins]"
foreach corner {ss ff} {
  set paths [find_timing_paths -to $pins -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach p $paths { puts [format "setup %s %-60s %.1f" $corner [get_full_name [$p pin]] [expr {[$p slack]*1e12}]] }
  set paths [find_timing_paths -to $pins -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach p $paths { puts [format "hold %s %-60s %.1f" $corner [get_full_name [$p pin]] [expr {[$p slack]*1e12}]] }
}
set paths [find_timing_paths -from [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == output"] -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
foreach p $paths { puts [format "from_sram %-60s %.1f" [get_full_name [$p pin]] [expr {[$p slack]*1e12}]] }
