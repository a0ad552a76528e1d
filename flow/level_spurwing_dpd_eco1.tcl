# the mute, a metal-only change of release 1.2's layout of spurwing_dpd, whose outline, top module and cells it keeps
source [file join [file dirname [info script]] level_spurwing_dpd.tcl]
set eco_start_def [setting ECO_START build/spurwing_dpd/layout/final.def]

# spare clusters: one beside the DAC valid branch and its clock leaf, one beside the register file's decode
set eco_south_cluster spare_3
set eco_register_cluster spare_20

# The change routes on M2 to M4 alone, so M5 and above, with V4 and above, keep the masks of release 1.2.
set eco_routing_layers M2-M4
