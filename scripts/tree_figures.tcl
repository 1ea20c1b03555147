# ----------------------------------------------------------------------------
# tree_figures.tcl : clock tree and hold figures before repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow stage.tcl]

set stage  [setting_from_env TREE_STAGE 8_tree]
set corner [setting_from_env TREE_CORNER ss]
set mode   [setting_from_env TREE_MODE func]
set out    $::env(TREE_OUT)

proc fail {message} {
  puts "tree_figures: FAIL, $message"
  exit 1
}

open_stage $stage $corner
set ::clock_tree_built 1
read_timing [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}] $corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $out w]
puts $report "stage $stage, mode $mode, corner $corner, placement parasitics"

# ============================================================================
# Insertion at register and macro clock pins
# ============================================================================

set property [expr {$corner eq "ff" ? "arrival_min_rise" : "arrival_max_rise"}]
set means {}
foreach clock {core_clk fabric_clk} {
  set arrivals {}
  set earlies {}
  foreach pin [get_pins -hierarchical -filter "is_clock" *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match *sdlclkp* $master] || [string match *clkbuf* $master] || [string match *clkinv* $master]} {
      continue
    }
    set arrival [get_property $pin $property]
    set early   [get_property $pin arrival_min_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" || $early eq ""} {
      fail "no arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
    lappend earlies $early
  }
  if {[llength $arrivals] == 0} {
    fail "no sink of $clock"
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend means $mean
  set earliest [tcl::mathfunc::min {*}$earlies]
  puts $report [format "%-10s sinks %5d insertion %.3f to %.3f ns, mean %.3f, skew %.3f, earliest early %.3f, OCV skew %.3f" \
    $clock [llength $arrivals] $low $high $mean [expr {$high - $low}] $earliest [expr {$high - $earliest}]]
}
puts $report [format "core mean minus fabric mean %.3f ns" [expr {[lindex $means 0] - [lindex $means 1]}]]

# ============================================================================
# Hold before repair, by class
# ============================================================================

if {$corner eq "ff"} {
  set classes [dict create]
  set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set start_clock [get_property $path startpoint_clock]
    set end_clock   [get_property $path endpoint_clock]
    set from [expr {$start_clock eq "" ? "port" : [get_name $start_clock]}]
    set to   [expr {$end_clock eq "" ? "port" : [get_name $end_clock]}]
    if {[get_property [get_property $path endpoint] direction] eq "output"} {
      set to port
    }
    if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]] > 0} {
      set from port
    }
    dict incr classes "$from -> $to"
  }
  puts $report "hold endpoints below 0 ns: [llength $paths]"
  dict for {class count} $classes {
    puts $report [format "  %-26s %5d" $class $count]
  }
}
close $report
puts [exec cat $out]
