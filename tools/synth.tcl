# gatesyn tools/synth.tcl TOP OUT_DIR FILE_LIST SDC [NAME=VALUE ..]
lassign $argv top out_dir file_list sdc_file
set parameters [lrange $argv 4 end]

set_thread_count 4
file mkdir $out_dir

# slow corner libraries, LVT first so that flops and buffers take it, SLVT for logic, macros last
set platform [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform lib NLDM]
set liberty_files {}
foreach name {SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
              AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz
              INVBUF_SLVT_SS_nldm_220122.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz
              AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz} {
  lappend liberty_files [file join $lib_dir asap7sc7p5t_$name]
}
set macro_masters {fakeram7_64x28 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}
foreach master $macro_masters {
  lappend liberty_files [file join $lib_dir $master.lib]
}
read_liberty $liberty_files
set channel [open [file join $out_dir liberty.txt] w]
puts $channel [join $liberty_files \n]
close $channel

# wires from the kit's layers and cell sizes
set lef_files [list [file join $platform lef asap7_tech_1x_201209.lef]]
foreach vt {L SL} {
  lappend lef_files [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach master $macro_masters {
  lappend lef_files [file join $platform lef $master.lef]
}
read_lef $lef_files

# Flops must have a scan twin for the swap after the floorplan, and DFFHQx4, DFFLQx4 and the asynchronous flop have
# none. Scan flops and latches come only from the scan step, and the fractional drive cells are barred for pin
# access, as in the kit's own flow.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# registers keep their RTL names, polarity and count, so that the sign-off RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
foreach line [split [read [set channel [open $file_list]]] \n] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $channel
set parameter_options {}
foreach assignment $parameters {
  lappend parameter_options -parameter $assignment
}
set channel [open [file join $out_dir parameters.txt] w]
puts $channel [join $parameters \n]
close $channel
set channel [open [file join $out_dir top.txt] w]
puts $channel $top
close $channel
read_rtl -top $top {*}$parameter_options {*}$sources
link_design $top

# instantiated clock gates stay as written
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc_file

# After the freeze a level is built like its release 1.1 netlist, so that an edit leaves the cells of the unchanged
# logic as they were and the area moves by what the edit adds or removes.
set like_options {}
set like_file [file join [file dirname [info script]] choices $top.txt]
if {[file exists $like_file]} {
  set like_options [list -like $like_file]
}
set seed 0
if {[info exists ::env(SYNTH_SEED)] && $::env(SYNTH_SEED) ne ""} {
  set seed $::env(SYNTH_SEED)
}
synthesize -stages [file join $out_dir stages] {*}$like_options -seed $seed
report_choices > [file join $out_dir choices.txt]

report_results
report_estimate -path_count 4 > [file join $out_dir estimate.rpt]
report_checks -path_count 50 > [file join $out_dir timing.rpt]
report_checks -path_count 100000 -slack_max 0 -format end > [file join $out_dir failing_endpoints.rpt]
report_cell_usage > [file join $out_dir cells.rpt]
report_design_area > [file join $out_dir area.rpt]
write_netlist [file join $out_dir $top.v]
