# the engine with the DAC mute, laid out in the outline and floorplan of spurwing_dpd
source [file join [file dirname [info script]] level_spurwing_dpd.tcl]
