proc fail {message} {
  puts "IR SPLIT FAIL $message"
  exit 1
}

# INPUTS
foreach name {IR_DB IR_POWER IR_NET} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set net_name $::env(IR_NET)
set config signoff/kpd.toml
if {[info exists ::env(IR_CONFIG)] && $::env(IR_CONFIG) ne ""} {
  set config $::env(IR_CONFIG)
}
set ideal {}
if {[info exists ::env(IR_IDEAL)]} {
  set ideal [string map {, " "} $::env(IR_IDEAL)]
}
set voltage_file build/irsplit/$net_name.voltage.csv
if {[info exists ::env(IR_VOLTAGES)] && $::env(IR_VOLTAGES) ne ""} {
  set voltage_file $::env(IR_VOLTAGES)
}
foreach path [list $::env(IR_DB) $::env(IR_POWER) $config] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# FEED POINTS
# Only the single-line form of sources.<net> in the [power] table is understood, anything else fails.
set sources {}
set section ""
set handle [open $config]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*\[([^\]]+)\]\s*$} $line -> section]} continue
  if {$section eq "power" && [regexp "^\\s*sources\\.$net_name\\s*=\\s*(.*)\$" $line -> value]} {
    foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-+0-9.eE]+)\s*,\s*([-+0-9.eE]+)\s*\]} $value] {
      lappend sources [list $layer $x $y]
    }
  }
}
close $handle
if {[llength $sources] == 0} {
  fail "no sources.$net_name in the \[power\] table of $config"
}

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL" || $net eq ""} {
  fail "no net $net_name in $::env(IR_DB)"
}

# LAYER RESISTANCE
# Ohm per square for metals and ohm per cut for vias, as sign-off sets them.
set resistance {
  V0 0.0   M1 1.268 V1 17.2  M2 0.832 V2 17.2  M3 0.654 V3 17.2  M4 0.487 V4 11.8
  M5 0.463 V5 11.8  M6 0.38  V6 8.2   M7 0.401 V7 8.2   M8 0.401 V8 6.3   M9 0.401
  V9 6.3   Pad 0.401
}
foreach layer $ideal {
  if {![dict exists $resistance $layer]} {
    fail "unknown layer $layer in IR_IDEAL"
  }
}
dict for {layer ohms} $resistance {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL" || $tech_layer eq ""} {
    fail "no layer $layer in the technology"
  }
  # An ideal layer keeps 1e-4 of its resistance rather than none, so the solver's matrix stays well-posed.
  if {[lsearch -exact $ideal $layer] >= 0} {
    set ohms [expr {$ohms * 1e-4}]
  }
  $tech_layer setResistance $ohms
}

# SUPPLIES
set supply ""
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set volts 0.7 }
    GROUND { set volts 0.0 }
    default { continue }
  }
  set_pdnsim_net_voltage -net [$other getName] -voltage $volts
  if {[$other getName] eq $net_name} {
    set supply $volts
  }
}
if {$supply eq ""} {
  fail "net $net_name is neither POWER nor GROUND"
}

# INSTANCE POWER
set watts [dict create]
set handle [open $::env(IR_POWER)]
set columns [split [gets $handle] "\t"]
set name_column [lsearch -exact $columns instance]
set power_column [lsearch -exact $columns total_w]
if {$name_column < 0 || $power_column < 0} {
  fail "no instance or total_w column in $::env(IR_POWER)"
}
while {[gets $handle line] >= 0} {
  if {$line eq ""} continue
  set fields [split $line "\t"]
  dict set watts [lindex $fields $name_column] [lindex $fields $power_column]
}
close $handle
set scene [sta::cmd_scene]
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst $scene [dict get $watts $name]
    incr powered
  }
}
puts [format "instance power: %d of %d rows placed on the database" $powered [dict size $watts]]
if {$powered == 0} {
  fail "no instance of $::env(IR_POWER) is in the database"
}

# FEED POINTS AS THE ONLY PIN
# The solver feeds a net at every pin of it, so the block pins become plain stripes and the 1.6 um
# boxes on the feed points become the one pin.
set stripes [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $stripes [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ir_feed]
}
set pin [odb::dbBPin_create $port]
set dbu [$block getDbUnitsPerMicron]
set half [expr {round(0.8 * $dbu)}]
foreach source $sources {
  lassign $source layer x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
$pin setPlacementStatus FIRM

# SOLVE
file mkdir [file dirname $voltage_file]
file delete -force $voltage_file
if {[catch {analyze_power_grid -net $net_name -voltage_file $voltage_file} message]} {
  fail "analyze_power_grid: $message"
}

# WORST NODE
set worst -1.0
set handle [open $voltage_file]
gets $handle
while {[gets $handle line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] < 6} continue
  set drop [expr {abs([lindex $fields 5] - $supply)}]
  if {$drop > $worst} {
    set worst $drop
    set where [lrange $fields 0 4]
  }
}
close $handle
if {$worst < 0} {
  fail "no node voltages in $voltage_file"
}
lassign $where inst term layer x y
set group [expr {[llength $ideal] ? [join $ideal ,] : "none"}]
puts [format "IR SPLIT %s ideal %s worst %.3f mV at %s %s/%s (%.3f, %.3f) um" \
        $net_name $group [expr {$worst * 1e3}] $layer $inst $term $x $y]
