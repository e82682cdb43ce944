source flow/scripts/setup.tcl
read_db $db_dir/5_5_hold.odb
source flow/scripts/rc.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/scripts/clock_report.tcl

set final_dir $flow_build/final
file mkdir $final_dir

# VIEWS
# The database and DEF are written before extraction, which drops the router's patches. The netlist leaves
# out taps, decaps and fillers.
global_connect
write_db $final_dir/kpd.odb
write_def $final_dir/kpd.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $final_dir/kpd.v

# EXTRACTION
# The kit has one set of extraction rules, so the same parasitics are read into each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/kpd.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $final_dir/kpd.spef
}
report_stage_timing final
report_clock_arrivals final
report_clock_pin_slew final

# LAYOUT IMAGE
# The image is drawn without a display, about 800 pixels across the die.
set ::env(QT_QPA_PLATFORM) offscreen
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron]) / 800.0}]
save_image -resolution $resolution $report_dir/final.png
