# ----------------------------------------------------------------------------
# metal_finish.tcl : checks and final views of a metal-only change
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scenes.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $lib_ss
read_liberty $lib_ff
read_liberty $sram_lib
read_def $build_dir/metal_splice/$design_name.def
move_diodes
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_modes
foreach {scene mode corner} $scene_list {
  define_scene $scene -mode $mode -liberty [list $corner_libraries($corner) $sram_library]
}
set_extraction_rules_file $rc_rules_ss

set block  [ord::get_db_block]
set stage  metal_eco
set folder $build_dir/$stage
file mkdir $folder

# ============================================================================
# Layout checks
# ============================================================================

check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net
set antennas [check_antennas -report_file $folder/antenna.rpt]
drt::check_drc -output_file $folder/drc.rpt
set violations [drc_count $folder/drc.rpt]

# ============================================================================
# Timing of the new paths
# ============================================================================

extract_corners $folder

set file [open $build_dir/metal_patch/changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file

# Worst setup at ss and hold at ff through each changed net, in both modes,
# and the cells on the path that set the hold figure.
set worst_hold 1e9
set report [open $folder/changed_paths.txt w]
puts $report [format "%-40s %9s %9s %9s %9s" net func_ss shift_ss func_ff shift_ff]
foreach name $changed {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "metal_finish: no net $name"
  }
  set figures {}
  foreach {scene delay} {func_ss max shift_ss max func_ff min shift_ff min} {
    set paths [find_timing_paths -through $net -path_delay $delay -scenes $scene]
    if {[llength $paths] == 0} {
      lappend figures "-"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend figures [format %.3f $slack]
    if {$delay eq "min"} {
      set worst_hold [expr {min($worst_hold, $slack)}]
    }
  }
  puts $report [format "%-40s %9s %9s %9s %9s" $name {*}$figures]
}
close $report
foreach {scene delay} {func_ff min shift_ff min} {
  report_checks -through [get_nets $changed] -path_delay $delay -scenes $scene -group_path_count 20 \
    -fields {slew capacitance} -digits 3 > $folder/changed_$scene.rpt
}

report_stage $stage [list drc $violations antennas $antennas changed_nets [llength $changed] \
  changed_hold [format %.3f $worst_hold]]

if {$antennas > 0 || $violations > 0} {
  error "metal_finish: $violations DRC violations and $antennas antenna violations, see $folder"
}
if {$worst_hold < 0} {
  error [format "metal_finish: hold slack %.3f ns on a changed net at ff, see %s" $worst_hold $folder/changed_paths.txt]
}

save_stage $stage
write_final $stage
