# Synthesis of one level

# Take the level, output folder, constraints, file list and macro views
lassign $argv top out_dir sdc file_list
set macro_libs [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]

# Read the slow corner, RVT then LVT, macro views last
foreach vt {RVT LVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Bar the layout's barred cells, the flops without a scan twin and the scan flops
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# Keep registers as written, for the RTL check and the scan chains
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
}
close $list

# Keep hardened levels below as instances, timed by their views
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $box }
}
read_rtl -top $top -arrays bits {*}$boxes {*}$files

read_sdc -read_dir /opt/signoff $sdc

# Keep the inner stages for the equivalence check
synthesize -stages $out_dir/stages

# Write reports and the netlist
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
