source [file join [file dirname [info script]] check_open.tcl]

# setup and hold through each spare cell that a metal-only change put to use, in one mode at one corner
set path_mode $::env(PATH_MODE)
set mode_sdc $::env(PATH_SDC)
set spef $::env(PATH_SPEF)
if {![file exists $spef]} {
  error "no parasitics $spef for $check_corner"
}

read_spef $spef
set ::clock_tree_built 1
read_sdc $mode_sdc
read_spef $spef

# a spare cell is in use when its output drives a net
set outputs {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match TIE* [[$inst getMaster] getName]]} {
      lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
if {[llength $outputs] == 0} {
  error "no spare cell in use in $check_layout"
}

foreach pin $outputs {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set path [lindex [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      error "no $check path through [get_full_name $pin] in $path_mode at $check_corner"
    }
    puts [format "change path: %s %s %s %.1f ps through %s: %s -> %s" $path_mode $check_corner $check \
      [get_property $path slack] [get_full_name $pin] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
