source flow/scripts/setup.tcl
read_db $db_dir/4_1_scan.odb
source flow/scripts/rc.tcl
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_dont_use $slvt_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# SKIP IO
# A first placement without pins gives the scan chains their strips and the pins their places.
set density 0.62
global_placement -skip_io -density $density

source flow/scripts/scan_stitch.tcl

source flow/scripts/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# GLOBAL PLACEMENT
# CI places without timing to stay within its time budget, and judges only constraints and legality.
if {[info exists ::env(KPD_FAST_PLACE)] && $::env(KPD_FAST_PLACE)} {
  global_placement -density $density
} else {
  global_placement -timing_driven -density $density
}

# New buffers and resized cells join the supplies
global_connect

write_db $db_dir/4_2_global_place.odb
