# ime_tile constraints

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
if {$mode eq "shift"} {
  set clk_period 10000.0
} else {
  set clk_period 740.7
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# Scan enable and scan ports
# Neither mode holds scan_en by case analysis. In shift, scan_en is timed at
# the shift rate, as the tester drives it between shift and capture. In func,
# sign-off leaves it free as the layout flow does, so that one set of
# constraints serves both and the flow's hold repair covers the shift paths
# into every scan input.
if {$mode ne "shift" && ![info exists ::env(TIMING_VIEW)]} {
  # Functional mode: scan_en is 0 in every functional cycle (interface specification,
  # scan; the bench asserts it in every functional run), so no scan input is captured
  # and scan_en never switches at the functional rate; hold stays checked
  set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
  # Functional mode: nothing samples scan_out while scan_en is 0; hold stays checked
  set_false_path -setup -to [get_ports {scan_out[*]}]
}
# The timing views keep every scan arc, since the top times its shift mode
# through them and sets its own false paths in func.

# Drivers and loads
# The tile's timing views are written without drivers, because the clock
# port's driver would be counted into every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 5.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# Inputs come from registers in the top's spine, and every output leaves a
# tile register, so the top keeps most of the period on the output side.
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
if {$mode eq "shift"} {
  set input_budget 2000.0
  set output_budget 2000.0
} else {
  set input_budget 300.0
  set output_budget 450.0
}
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
