# A faithful model copies the block's own check margins and clock latency and shifts its output drivers'
# tables, so it differs from flat timing only by rounding, by interpolation at the port load and by the
# port net's wire inside the block, which the output arcs leave out. A limit of 2 ps, or 1% where that
# is larger, covers these and stays within 10 ps for any figure inside the 1 ns period. An arc that was
# scaled, went stale or came from another corner moves by tens of ps.
set tolerance_ps 2.0
set tolerance_share 0.01
set checked_inputs {s_axis_tvalid {s_axis_tdata[0]}}
set checked_outputs {m_axis_tvalid {m_axis_tdata[0]}}
set checked_load_ff 10.0 ;# the SDC's load on m_axis ports

foreach name {CHECK_CORNER CHECK_DB CHECK_SDC CHECK_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "LIBERTY FAIL $name is not set"
    exit 1
  }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {ss tt ff}} {
  puts "LIBERTY FAIL unknown corner $corner"
  exit 1
}
set spef ""
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
}
foreach file [list $::env(CHECK_DB) $::env(CHECK_SDC) $::env(CHECK_LIB) {*}$spef] {
  if {![file exists $file]} {
    puts "LIBERTY FAIL $corner: no file $file"
    exit 1
  }
}

# MODEL
# The file is read as text, because OpenSTA gives no access to a cell's arc values.
proc group_body {text open} {
  set depth 0
  set length [string length $text]
  for {set at $open} {$at < $length} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text [expr {$open + 1}] [expr {$at - 1}]]
        }
      }
    }
  }
  error "unbalanced braces after offset $open"
}

# {timing_type {table {index values}}} for each timing group of a pin; related pins other than clk are
# left out.
proc model_arcs {text pin} {
  set at [string first "pin(\"$pin\")" $text]
  if {$at < 0} {
    return {}
  }
  set body [group_body $text [string first "\{" $text $at]]
  set arcs {}
  foreach match [regexp -all -inline -indices {timing\(\)\s*\{} $body] {
    set timing [group_body $body [lindex $match 1]]
    if {![regexp {timing_type\s*:\s*(\w+)} $timing -> type]} continue
    if {[regexp {related_pin\s*:\s*"([^"]*)"} $timing -> related] && $related ne "clk"} continue
    set tables {}
    foreach {-> table content} [regexp -all -inline {(\w+)\s*\(\s*\w*\s*\)\s*\{([^\{\}]*)\}} $timing] {
      set index {}
      regexp {index_1\s*\(\s*"([^"]*)"} $content -> index
      if {![regexp {values\s*\(\s*"([^"]*)"} $content -> values]} continue
      dict set tables $table [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
    }
    dict set arcs $type $tables
  }
  return $arcs
}

# Linear between the points and beyond them, as OpenSTA reads a table.
proc table_at {table load} {
  lassign $table index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  set segment 0
  while {$segment < $last && $load > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  lassign [lrange $index $segment [expr {$segment + 1}]] x0 x1
  lassign [lrange $values $segment [expr {$segment + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set failures {}
proc fail {message} {
  global corner failures
  puts "LIBERTY FAIL $corner: $message"
  lappend failures $message
}

proc model_value {arcs type table {load 0.0}} {
  if {![dict exists $arcs $type $table]} {
    return ""
  }
  return [table_at [dict get $arcs $type $table] $load]
}

set handle [open $::env(CHECK_LIB)]
set text [read $handle]
close $handle
if {![regexp {library\s*\(\s*"?([^\s")]+)"?\s*\)} $text -> library] || $library ne "kpd_$corner"} {
  puts "LIBERTY FAIL $corner: $::env(CHECK_LIB) is no library kpd_$corner"
  exit 1
}
set model {}
foreach pin [concat clk $checked_inputs $checked_outputs] {
  dict set model $pin [model_arcs $text $pin]
}

# FLAT TIMING
# The block is timed as write_timing_model saw it: the same corner, parasitics and constraints without
# drivers, loads and derates. The east outputs get the SDC's load back, at which the model's tables are
# read too. Figures come from the path ends, so that the port budgets and the uncertainty don't count.
source flow/scripts/settings.tcl
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
set tag [dict get {ss SS tt TT ff FF} $corner]
define_corners $corner
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib.gz
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
read_db $::env(CHECK_DB)
source flow/scripts/rc.tcl
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_load $checked_load_ff [get_ports $checked_outputs]
if {$spef ne ""} {
  read_spef -corner $corner $spef
} else {
  estimate_parasitics -placement
}
unset_timing_derate

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Setup and hold as the model defines them: the data delay from the port against the capture clock's
# latency, plus the register's own check, the largest over every check that the port reaches.
proc flat_margin {port edge side} {
  set worst ""
  foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
      -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    if {!([$end is_check] || [$end is_gated_clock] || [$end is_latch_check])} continue
    set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
    set clock [$end target_clk_delay]
    set margin [expr {$side eq "max" ? $data - $clock + [$end margin] : $clock - $data + [$end margin]}]
    if {$worst eq "" || $margin > $worst} {
      set worst $margin
    }
  }
  return [expr {$worst eq "" ? "" : [ps $worst]}]
}

proc flat_clock_to_output {port edge} {
  set end [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay max] 0]
  if {$end eq "" || [$end is_unconstrained]} {
    return ""
  }
  set launch [[sta::find_clock clk] time rise]
  return [ps [expr {[$end data_arrival_time] - $launch}]]
}

# {edge {min max}} of report_clock_latency, rise -> rise and fall -> fall
proc flat_latency {} {
  sta::redirect_string_begin
  report_clock_latency -clocks [get_clocks clk] -digits 4
  set report [sta::redirect_string_end]
  set latency {}
  set block ""
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      set block [expr {$from eq $to ? $from : ""}]
    } elseif {$block ne "" && [regexp {^\s*(\S+)\s+(\S+)\s+latency$} $line -> low high]} {
      dict set latency $block [list $low $high]
    }
  }
  return $latency
}

# COMPARISON
set count 0
proc compare {label model_ps flat_ps} {
  global tolerance_ps tolerance_share count
  incr count
  if {$model_ps eq ""} {
    fail "$label: no arc in the model"
    return
  }
  if {$flat_ps eq ""} {
    fail "$label: no path in the flat timing"
    return
  }
  set limit [expr {max($tolerance_ps, $tolerance_share * abs($flat_ps))}]
  set difference [expr {$model_ps - $flat_ps}]
  set line [format "%-34s model %9.2f  flat %9.2f  difference %7.2f ps (limit %.2f)" $label $model_ps $flat_ps $difference $limit]
  if {abs($difference) > $limit} {
    fail $line
  } else {
    puts "LIBERTY $::corner $line"
  }
}

foreach port $checked_inputs {
  set arcs [dict get $model $port]
  foreach edge {rise fall} {
    compare "$port setup $edge" [model_value $arcs setup_rising ${edge}_constraint] [flat_margin $port $edge max]
    compare "$port hold $edge" [model_value $arcs hold_rising ${edge}_constraint] [flat_margin $port $edge min]
  }
}

foreach port $checked_outputs {
  set arcs [dict get $model $port]
  foreach edge {rise fall} {
    compare "$port clock to output $edge" [model_value $arcs rising_edge cell_$edge $checked_load_ff] \
      [flat_clock_to_output $port $edge]
  }
}

set latency [flat_latency]
set arcs [dict get $model clk]
foreach edge {rise fall} {
  lassign {"" ""} low high
  if {[dict exists $latency $edge]} {
    lassign [dict get $latency $edge] low high
  }
  compare "clk latency min $edge" [model_value $arcs min_clock_tree_path cell_$edge] $low
  compare "clk latency max $edge" [model_value $arcs max_clock_tree_path cell_$edge] $high
}

if {[llength $failures]} {
  puts "LIBERTY FAIL $corner: [llength $failures] of $count figures missing or outside the limit"
  exit 1
}
puts "LIBERTY PASS $corner: $count figures within $tolerance_ps ps or [expr {100 * $tolerance_share}]%"
