# ime constraints

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock and AXI4-Lite clock
# ctl_clk is clk divided by 2 outside the block, so both start at 0 and are
# timed as one synchronous pair.
if {$mode eq "shift"} {
  set clk_period 10000.0
  set ctl_period 10000.0
} else {
  set clk_period 740.7
  set ctl_period 1481.4
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]
set_clock_uncertainty -setup 22.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Scan enable and scan ports
# Neither mode holds scan_en by case analysis. In shift, scan_en is timed at
# the shift rate, as the tester drives it between shift and capture. In func,
# sign-off leaves it free as the layout flow does, so that one set of
# constraints serves both and the flow's hold repair covers the shift paths
# into every scan input, the tiles' too.
if {$mode ne "shift" && ![info exists ::env(TIMING_VIEW)]} {
  # Functional mode: scan_en is 0 in every functional cycle (interface specification,
  # scan; the bench asserts it in every functional run), so no scan input is captured
  # and scan_en never switches at the functional rate; hold stays checked
  set_false_path -setup -from [get_ports {scan_en scan_in[*]}] -to [get_clocks clk]
  # Functional mode: the same inputs into the ctl_clk registers are a crossing from
  # the clk ports, bounded by one ctl_clk period without the trees' latencies
  set_max_delay $ctl_period -ignore_clock_latency -from [get_ports {scan_en scan_in[*]}] -to [get_clocks ctl_clk]
  # Functional mode: nothing samples scan_out while scan_en is 0; hold stays checked
  set_false_path -setup -from [get_clocks clk] -to [get_ports {scan_out[*]}]
  # Functional mode: the ctl_clk chain's scan_out is a crossing to the clk ports,
  # bounded like its inputs
  set_max_delay $ctl_period -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_ports {scan_out[*]}]
}
# The timing views keep every scan arc, since the chip times its shift mode
# through them and sets its own false paths in func.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ctl_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The bank macros have a typical view only, so their delays take 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Port budgets of one interface: clock, delay, inputs, outputs
proc budget {clock delay inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

# Core clock interfaces
set source_in [get_ports {src_tdata[*] src_tuser[*] src_tlast src_tvalid}]
set reference_in [get_ports {ref_data[*] ref_first ref_tag[*] ref_valid}]
set scan_in [get_ports {scan_en scan_in[*]}]
if {$mode eq "shift"} {
  budget clk 2000.0 [concat $source_in $reference_in [get_ports res_tready] $scan_in] \
    [get_ports {src_tready ref_ready res_tdata[*] res_tlast res_tvalid scan_out[*]}]
} else {
  budget clk 300.0 $source_in [get_ports src_tready]
  budget clk 370.0 $reference_in [get_ports ref_ready]
  budget clk 330.0 [get_ports res_tready] [get_ports {res_tdata[*] res_tlast res_tvalid}]
  budget clk 370.0 $scan_in [get_ports {scan_out[*]}]
}

# AXI4-Lite interface
set control_in [get_ports {ctl_awaddr[*] ctl_awvalid ctl_wdata[*] ctl_wstrb[*] ctl_wvalid ctl_bready ctl_araddr[*] ctl_arvalid ctl_rready}]
set control_out [get_ports {ctl_awready ctl_wready ctl_bresp[*] ctl_bvalid ctl_arready ctl_rdata[*] ctl_rresp[*] ctl_rvalid}]
budget ctl_clk [expr {$mode eq "shift" ? 2000.0 : 800.0}] $control_in $control_out

# Asynchronous resets
# Each reset asserts at once and is released through the two stages of its
# synchronizer, so it is bounded by one period of its clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $ctl_period -ignore_clock_latency -from [get_ports ctl_rst_n]
# An asynchronous assertion has no hold check.
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
