# ----------------------------------------------------------------------------
# hop_hold.tcl : hold at ff on every hop of a used spare flop
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow scenes.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $lib_ss
read_liberty $lib_ff
read_liberty $sram_lib
read_def $::env(HOP_DEF)
read_modes
foreach {scene mode corner} $scene_list {
  define_scene $scene -mode $mode -liberty [list $corner_libraries($corner) $sram_library]
}
foreach scene [scenes_of ff] {
  read_spef -corner $scene $::env(HOP_SPEF)
}

# Each hop is a path from the flop's clock pin or into one of its data pins.
# The cells on the path show which delay cells the hop passes.
set flop $::env(HOP_FLOP)
set out [open $::env(HOP_OUT) w]
puts $out [format "%-9s %-44s %-44s %8s  %s" scene from to slack cells]
set hops 0
foreach scene {func_ff shift_ff} {
  set paths [concat \
    [find_timing_paths -from [get_pins $flop/CLK] -path_delay min -scenes $scene -group_path_count 50 -endpoint_path_count 20 -unique_paths_to_endpoint] \
    [find_timing_paths -to [get_pins [list $flop/D $flop/SCD]] -path_delay min -scenes $scene -group_path_count 50 -endpoint_path_count 20 -unique_paths_to_endpoint]]
  set seen [dict create]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $seen "$start $end"]} {
      continue
    }
    dict set seen "$start $end" 1
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[string match spare_* $cell] && [lsearch $cells $cell] < 0} {
        lappend cells $cell
      }
    }
    puts $out [format "%-9s %-44s %-44s %8.3f  %s" $scene $start $end [get_property $path slack] [join $cells " "]]
    incr hops
  }
}
close $out
if {$hops == 0} {
  error "hop_hold: no path from or to $flop"
}
puts "hop_hold: $hops hops of $flop written to $::env(HOP_OUT)"
