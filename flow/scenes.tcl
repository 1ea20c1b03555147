# ----------------------------------------------------------------------------
# scenes.tcl : both modes at both corners, hooks and stage figures
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

# ============================================================================
# Hooks
# ============================================================================

# Steps that only the router's own commands can do are kept in the hook
# file. A stage calls each hook by name and goes on without it when the
# file or the procedure is missing.
if {[file exists $layout_hooks]} {
  source $layout_hooks
}

proc layout_hook {name args} {
  if {[info procs ::hook_$name] eq ""} {
    return ""
  }
  return [::hook_$name {*}$args]
}

# ============================================================================
# Scenes
# ============================================================================

# Setup is repaired at the slow corner and hold at the fast one, each in the
# func and shift modes, in one session. Estimates take the max RC rules at
# both corners. Extracted parasitics are read for each corner with its own
# rules.
proc open_scenes {stage} {
  if {![file exists $::sram_lef] || ![file exists $::sram_lib]} {
    exec python3 $::root_dir/scripts/sram_views.py $::view_dir >@ stdout
  }
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
  read_liberty $::lib_ss
  read_liberty $::lib_ff
  read_liberty $::sram_lib
  read_db $::build_dir/$stage/$::design_name.odb
  move_diodes
  swap_npc_masters
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  read_modes
  foreach {scene mode corner} $::scene_list {
    define_scene $scene -mode $mode -liberty [list $::corner_libraries($corner) $::sram_library]
  }
  set_dont_use [concat $::dont_use [dict keys $::npc_swaps]]
  set_extraction_rules_file $::rc_rules_ss
}

proc swap_npc_masters {} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $::npc_swaps $name]} {
      $inst swapMaster [$db findMaster [dict get $::npc_swaps $name]]
      incr swapped
    }
  }
  if {$swapped > 0} {
    puts "scenes: $swapped cells moved off masters that break npc.2"
  }
  return $swapped
}

proc read_modes {} {
  read_sdc -mode func  $::sdc_func
  read_sdc -mode shift $::sdc_shift
}

proc scenes_of {corner} {
  set found {}
  foreach {scene mode scene_corner} $::scene_list {
    if {$scene_corner eq $corner} {
      lappend found $scene
    }
  }
  return $found
}

# extracted parasitics, max rules for the slow scenes and min for the fast
proc extract_corners {folder} {
  file mkdir $folder
  foreach corner {ss ff} {
    set rules [expr {$corner eq "ss" ? $::rc_rules_ss : $::rc_rules_ff}]
    extract_parasitics -ext_model_file $rules
    write_spef $folder/$::design_name.$corner.spef
  }
  foreach corner {ss ff} {
    foreach scene [scenes_of $corner] {
      read_spef -corner $scene $folder/$::design_name.$corner.spef
    }
  }
  set_extraction_rules_file $::rc_rules_ss
}

# ============================================================================
# Stage figures
# ============================================================================

proc cell_figures {} {
  set block [ord::get_db_block]
  set count 0
  set area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $size}]
    } elseif {[$master isFiller] || [string match $::decap_pattern [$master getName]]} {
      continue
    } else {
      incr count
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($area + $tap_area + $macro_area) / $core_area}]
  return [list $count $area $utilization]
}

# Worst slack and total negative slack in every scene, cells, utilization,
# and the tree of each clock, written to STAGE/summary.txt. Figures that the
# stage measured itself (overflow, DRC count, antennas) come in as a list.
proc report_stage {stage {figures {}}} {
  set folder $::build_dir/$stage
  file mkdir $folder
  set summary [open $folder/summary.txt w]
  puts $summary "stage $stage"
  foreach {scene mode corner} $::scene_list {
    puts $summary [format "%-9s setup_wns %8.3f setup_tns %10.3f hold_wns %8.3f hold_tns %10.3f" $scene \
                     [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                     [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  # half-cycle SRAM reads, dout0 to the capture register
  set reads [find_timing_paths -through [get_pins *u_macro/dout0*] -path_delay max -scenes func_ss]
  puts $summary [format "sram_read   %.3f ns" [get_property $reads slack]]

  lassign [cell_figures] count area utilization
  puts $summary [format "cells       %d" $count]
  puts $summary [format "cell_area   %.0f um2" $area]
  puts $summary [format "utilization %.1f %%" $utilization]
  foreach {name value} $figures {
    puts $summary [format "%-11s %s" $name $value]
  }

  # insertion delay and skew of each clock's rising edge at its registers
  set clocks [open $folder/clocks.rpt w]
  foreach {scene mode corner} $::scene_list {
    if {$mode ne "func"} {
      continue
    }
    foreach clock {core_clk fabric_clk} {
      with_output_to_variable latency {report_clock_latency -clocks $clock -scenes $scene -digits 3}
      with_output_to_variable skew {report_clock_skew -setup -clocks $clock -scenes $scene -digits 3}
      puts $clocks "== $clock $scene"
      puts $clocks $latency
      puts $clocks $skew
      if {[regexp {([-\d.]+)\s+([-\d.]+) latency\s+([-\d.]+) skew} $latency -> early late spread]} {
        puts $summary [format "%-10s %-9s insertion %.3f to %.3f ns, skew %.3f ns" $clock $scene $early $late $spread]
      }
    }
  }
  close $clocks
  close $summary

  foreach {scene mode corner} $::scene_list {
    report_checks -path_delay max -scenes $scene -group_path_count 20 -format end > $folder/$scene.setup.rpt
    report_checks -path_delay max -scenes $scene -group_path_count 3 -fields {slew capacitance fanout} \
      -digits 3 >> $folder/$scene.setup.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -format end > $folder/$scene.hold.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 3 >> $folder/$scene.hold.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt

  set file [open $folder/summary.txt]
  puts [read $file]
  close $file
}

# Tracks over the adjusted capacity left by the global route just run, the
# sum of the congestion figure of each gcell edge in its report. That figure
# adds up the layers that overflow. The capacity and usage of an edge are
# totals over its layers, so they can show room where one layer has none.
#
# A route that finds congestion replaces the "Global route" markers of the
# database with its own, and a route that finds none keeps those of an
# earlier route and writes them into its report. The markers are therefore
# removed once counted, so that any found here are the last route's own.
proc global_overflow {report} {
  set block [ord::get_db_block]
  set category [$block findMarkerCategory "Global route"]

  # no markers since the last count
  if {$category eq "NULL" || [$category getMarkerCount] == 0} {
    if {$category ne "NULL"} {
      odb::dbMarkerCategory_destroy $category
    }
    # A report under this name can only be left from an earlier run, and it
    # is removed so that its markers are not read as this route's.
    if {[file exists $report]} {
      file delete $report
      puts "global_overflow: deleted $report, which an earlier run left"
    }
    return 0
  }
  if {![file exists $report]} {
    error "global_overflow: the route stored [$category getMarkerCount] markers and wrote no report $report"
  }

  # every marker of the report
  set file [open $report]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[llength $lines] % 4 != 0} {
    error "global_overflow: $report has [llength $lines] lines, not four for each marker"
  }
  set overflow 0
  set listed {}
  set line 1
  foreach {type sources comment box} $lines {
    if {![regexp {^violation type: ((?:Horizontal|Vertical) congestion)$} $type -> kind]
        || ![string match "\tsrcs:*" $sources]
        || ![regexp {^\tcomment: (capacity:\d+ usage:\d+ congestion:([1-9]\d*))$} $comment -> text tracks]
        || ![regexp {^\tbbox = (\([\d.]+, [\d.]+\) - \([\d.]+, [\d.]+\)) on Layer \S+$} $box -> corners]} {
      error "global_overflow: $report: the marker at line $line cannot be read"
    }
    incr overflow $tracks
    lappend listed [list $kind $text $corners]
    incr line 4
  }

  # the report must list exactly the markers that the route stored
  set stored {}
  foreach marker [$category getAllMarkers] {
    set rect [$marker getBBox]
    set corners [format "(%.4f, %.4f) - (%.4f, %.4f)" [um [$rect xMin]] [um [$rect yMin]] \
                   [um [$rect xMax]] [um [$rect yMax]]]
    lappend stored [list [[$marker getCategory] getName] [$marker getComment] $corners]
  }
  if {[lsort $listed] ne [lsort $stored]} {
    error "global_overflow: $report lists [llength $listed] markers that differ from the [llength $stored] the route stored"
  }

  odb::dbMarkerCategory_destroy $category
  return $overflow
}

# violations listed in a router DRC report
proc drc_count {report} {
  if {![file exists $report]} {
    error "drc_count: no report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  return [regexp -all {violation type:} $text]
}

# ============================================================================
# Final views
# ============================================================================

# DEF, netlists and the merged GDS of a finished stage in the final folder,
# which the sign-off configuration reads.
proc write_final {stage} {
  file mkdir $::final_dir
  set base $::final_dir/$::design_name
  write_def $base.def
  write_verilog -remove_cells [list {*}$::decap_masters {*}$::fill_masters] $base.v
  write_verilog -include_pwr_gnd $base.pg.v
  foreach corner {ss ff} {
    file copy -force $::build_dir/$stage/$::design_name.$corner.spef $base.$corner.spef
  }

  set lef_files [join [list $::tech_lef $::cell_lef [file normalize $::sram_lef]] ,]
  set gds_files [join [list $::cell_gds $::sram_gds] ,]
  exec $::stream_python $::flow_dir/stream_gds.py $base.def $base.gds $::layer_map \
    $lef_files $gds_files >@ stdout 2>@ stderr
  puts "final: $stage written to $::final_dir"
}

# ============================================================================
# Antenna diodes
# ============================================================================

# The kit's cell LEF gives the diode's pin a gate area besides its diffusion,
# so the router's antenna check counts each diode as a gate and passes nets
# that sign-off, which reads the cell LEF without it, fails (35 nets on the
# first finished design). Diodes are moved onto a run-time copy of the
# diode's view without the gate area, and are checked there.
proc diode_view {} {
  if {![file exists $::diode_lef]} {
    set file [open $::cell_lef]
    set text [read $file]
    close $file
    set start [string first "MACRO $::diode_master\n" $text]
    set end [string first "END $::diode_master\n" $text]
    if {$start < 0 || $end < 0} {
      error "diode_view: no $::diode_master in $::cell_lef"
    }
    set macro [string range $text $start [expr {$end + [string length "END $::diode_master"]}]]
    regsub -line {^\s*ANTENNAGATEAREA .*\n} $macro "" macro
    file mkdir [file dirname $::diode_lef]
    set file [open $::diode_lef w]
    puts $file "VERSION 5.7 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n\n$macro\n\nEND LIBRARY"
    close $file
  }
  set lib [[ord::get_db] findLib [file rootname [file tail $::diode_lef]]]
  if {$lib eq "NULL"} {
    read_lef $::diode_lef
    set lib [[ord::get_db] findLib [file rootname [file tail $::diode_lef]]]
  }
  return [$lib findMaster $::diode_master]
}

proc move_diodes {} {
  set view [diode_view]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $::diode_master && $master ne $view} {
      $inst swapMaster $view
      incr moved
    }
  }
  return $moved
}

# Repair, legalize and route again until the check finds no antenna
# violation, for at most the given number of rounds.
proc antenna_rounds {rounds drc_report} {
  move_diodes
  set antennas [check_antennas]
  for {set round 0} {$round < $rounds && $antennas > 0} {incr round} {
    repair_antennas $::diode_master -ratio_margin $::antenna_margin
    move_diodes
    detailed_placement
    detailed_route -output_drc $drc_report -verbose 1
    move_diodes
    set antennas [check_antennas]
  }
  return $antennas
}
