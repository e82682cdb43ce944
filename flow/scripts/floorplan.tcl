source flow/scripts/setup.tcl

# DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_verilog $flow_build/results/asap7/kpd/base/1_synth.v
link_design kpd
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# The die is sized for the area expected after clock tree and hold repair. Scan flops replace plain ones
# one for one, so their growth is counted exactly; buffers, repair and the clock tree are allowed 15%.
set cell_area 0.0
set scan_growth 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]
      && ![string match *u_reset_sync* [$inst getName]]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
if {[llength $macros] != 9} {
  error "floorplan: found [llength $macros] macros, expected nine fakeram7_256x256"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_area [expr {9 * $macro_width * $macro_height}]
set expected_area [expr {($cell_area + $scan_growth) * (1.0 + $growth_allowance)}]
set core_area [expr {$expected_area / $utilization_target + $macro_area}]

# OUTLINE
# From RTL freeze the outline is fixed in the settings. Before it, the die is sized from the cell area.
if {[llength $outline]} {
  lassign [outline_core $outline] die_width die_height core_width core_height margin
} else {
  lassign [outline_for_core_area $core_area] die_width die_height core_width core_height margin
}
set stream_gap [expr {$core_height - 2 * $macro_height}]
puts [format "floorplan: cell area %.0f um2, scan growth %.0f, expected %.0f, core %.1f x %.1f, die %.1f x %.1f, stream gap %.1f um" \
  $cell_area $scan_growth $expected_area $core_width $core_height $die_width $die_height $stream_gap]
if {$stream_gap < 10.0} {
  error "floorplan: core height $core_height leaves a stream gap of $stream_gap um between the macro rows (10 um at least)"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# REGIONS
# Registers keep their RTL hierarchy in their names. Each logic cell joins the region of the nearest
# register or macro in the netlist, which sizes the channels between the macro columns. Requant sits in
# the free south slot of column 2 and sizes no channel. Nets of more than 32 pins (clocks, resets,
# enables) carry no region.
set region_patterns {
  head    {u_ingress.* u_head_array.*}
  requant {u_requant.*}
  score   {u_softmax.* u_select.*}
  post    {u_descriptor.* u_egress.*}
}
set region_of [dict create]
set queue {}
foreach inst [$block getInsts] {
  dict for {region patterns} $region_patterns {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set region_of [$inst getName] $region
        lappend queue $inst
        break
      }
    }
    if {[dict exists $region_of [$inst getName]]} break
  }
}
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set region [dict get $region_of [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {![dict exists $region_of [$neighbour getName]]} {
          dict set region_of [$neighbour getName] $region
          lappend next $neighbour
        }
      }
    }
  }
  set queue $next
}
array set region_area {head 0.0 requant 0.0 score 0.0 post 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![dict exists $region_of [$inst getName]]} continue
  set region [dict get $region_of [$inst getName]]
  set region_area($region) [expr {$region_area($region) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set assigned_area [expr {$region_area(head) + $region_area(score) + $region_area(post)}]
if {$assigned_area <= 0} {
  error "floorplan: no cell matched a region pattern"
}

# CHANNELS
# Each channel loses a keep-out on both sides, and the rest of the width is shared in proportion to the
# region's cell area. A channel needs 14 um of rows to get taps, so a small region is raised to that and
# the others share what is left.
set free_width [expr {$core_width - 5 * $macro_width - 6 * $macro_halo}]
set minimum_width 14.0
if {$free_width < 3 * $minimum_width} {
  error [format "floorplan: the core leaves %.1f um between the macro columns, less than three channels of %.0f um" $free_width $minimum_width]
}
set fixed {}
while {1} {
  set shared_width [expr {$free_width - [llength $fixed] * $minimum_width}]
  set shared_area 0.0
  foreach region {head score post} {
    if {$region ni $fixed} {
      set shared_area [expr {$shared_area + $region_area($region)}]
    }
  }
  set raised 0
  foreach region {head score post} {
    if {$region in $fixed} {
      set width($region) $minimum_width
    } else {
      set width($region) [expr {$shared_width * $region_area($region) / $shared_area}]
      if {$width($region) < $minimum_width} {
        lappend fixed $region
        set raised 1
      }
    }
  }
  if {!$raised} break
}
set channel_width {}
foreach region {head score post} {
  dict set channel_width $region [expr {2 * $macro_halo + $width($region)}]
  puts [format "floorplan: %s region %.0f um2 (%.0f%%), channel %.1f um" $region $region_area($region) \
    [expr {100 * $region_area($region) / $assigned_area}] [dict get $channel_width $region]]
}

# MACROS
# Columns west to east, north row flush with the top of the core and south row with its bottom. Pins face
# their channel: R0 and MX have them on the west edge, MY and R180 on the east. The clock and control pins
# lie at the top of the R0 view, so the north row is mirrored top to bottom to bring them to the stream
# band, where the clock gates and the control logic sit. Upright, the north score SRAM's clock pin lay
# 84 um from the band and arrived 33 ps after its target through a chain of five buffers (run 6, first tree).
set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set column_x [list \
  $core_left \
  [expr {$core_left + $macro_width + [dict get $channel_width head]}] \
  [expr {$core_left + 2 * $macro_width + [dict get $channel_width head] + [dict get $channel_width score]}] \
  [expr {$core_left + 3 * $macro_width + [dict get $channel_width head] + [dict get $channel_width score]}] \
  [expr {$core_left + $core_width - $macro_width}]]
set macro_plan {
  u_head_array.u_weight_sram_0. 0 north R180
  u_head_array.u_weight_sram_1. 0 south MY
  u_head_array.u_weight_sram_2. 1 north MX
  u_select.u_score_sram_0.      2 north MX
  u_select.u_score_sram_1.      2 south R0
  u_descriptor.u_desc_sram_0.   3 north R180
  u_descriptor.u_desc_sram_1.   3 south MY
  u_descriptor.u_desc_sram_2.   4 north MX
  u_descriptor.u_desc_sram_3.   4 south R0
}
# The SRAM pins sit on 0.144 um steps from the macro's origin, so its y stays on the 0.048 um grid of the
# M4 tracks. Mirrored top to bottom, the pins count from the macro's top edge, 84 um up, which puts them
# half a track off that grid, so a mirrored macro's y is moved by half a track.
set track_step 0.048
foreach {prefix column row orientation} $macro_plan {
  set matches {}
  foreach inst $macros {
    if {[string first $prefix [$inst getName]] >= 0} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "floorplan: [llength $matches] macros match $prefix"
  }
  set inst [lindex $matches 0]
  set x [lindex $column_x $column]
  set track_offset [expr {$orientation in {MX R180} ? $track_step / 2 : 0.0}]
  if {$row eq "north"} {
    set y [expr {floor(($core_top - $macro_height - $track_offset) / $track_step) * $track_step + $track_offset}]
  } else {
    set y [expr {ceil(($core_bottom - $track_offset) / $track_step) * $track_step + $track_offset}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

# ROWS AND TAPS
# Rows within the keep-out of a macro are cut, and taps go every 25 um in a checkerboard.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

source flow/scripts/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_db $db_dir/2_floorplan.odb
