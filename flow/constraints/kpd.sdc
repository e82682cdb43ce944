# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and reads the func constraints
# with scan_en free, so that shift paths get hold repair as well.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "kpd.sdc: unknown mode $mode"
}

# CORE CLOCK
# Times are in ps and loads in fF, the units of the kit's Liberty.
set period [dict get {func 1000 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROL
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en selects capture (0) or shift (1) in each sign-off mode, and also enables every clock gate in shift.
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

if {![info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is free in the flow but switches only in test, whose clock runs at 10 ns: its paths get the
  # ten cycles of shift mode, and hold stays on the launching edge.
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so its own delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set west_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set west_outputs [get_ports s_axis_tready]
set east_inputs [get_ports m_axis_tready]
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set south_inputs [get_ports {scan_en scan_in[*]}]
set south_outputs [get_ports {scan_out[*]}]

if {$mode eq "func"} {
  set west_budget 450
  set east_budget 500
  set south_budget 500
} else {
  set west_budget 4000
  set east_budget 4000
  set south_budget 4000
}

# West port, NPU side
set_input_delay {*}$outside -max $west_budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $west_budget $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# East port, DSP side
set_input_delay {*}$outside -max $east_budget $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max $east_budget $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# South port, reset and scan
set_input_delay {*}$outside -max $south_budget $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max $south_budget $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# RESET
# rst_n is asserted without regard to clk and enters only the two-flop synchronizer, so it keeps a one-cycle
# bound without clock latency in place of a port budget and a hold check. Its input delay names the clock
# without the mean arrival, which would otherwise count the tree's latency into that bound.
set_input_delay -clock clk -max [expr {$mode eq "func" ? 500 : 4000}] [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {$mode eq "func" ? 1000 : 10000}]
set_false_path -hold -from [get_ports rst_n]
