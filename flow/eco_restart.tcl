# ----------------------------------------------------------------------------
# eco_restart.tcl : release 1.1 patch on the release 1.0 layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scenes.tcl]

open_scenes eco_0_start
set ::clock_tree_built 1
read_modes
set_placement_padding -masters $tie_master -left 1 -right 1

set block  [ord::get_db_block]
set db     [ord::get_db]
set folder $build_dir/eco_restart
file mkdir $folder

set patch_file [setting_from_env ECO_PATCH $build_dir/patch/patch.tcl]

# ============================================================================
# Start
# ============================================================================

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_cells [dict size $before]

remove_fillers
global_route -start_incremental

# ============================================================================
# Patch
# ============================================================================

# Every net whose pins change is routed again.
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  touch $net
}

proc eco_cell {name master x y} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

proc eco_connect {name pin net_name} {
  set cell [$::block findInst $name]
  if {$cell eq "NULL"} {
    error "eco: no instance $name"
  }
  set term [$cell findITerm $pin]
  if {$term eq "NULL"} {
    error "eco: no pin $pin on $name"
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  set old [$term getNet]
  if {$old ne "NULL"} {
    touch $old
    $term disconnect
  }
  $term connect $net
  touch $net
}

source $patch_file

# ============================================================================
# Dead logic
# ============================================================================

# Gates left with no load go, wave by wave back from the rewired pins.
# Registers, clock gates, macros and ties of the scan path stay, and a diode
# counts as no load.
proc live_output {inst} {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $::diode_master} {
        return 1
      }
    }
  }
  return 0
}

set removed 0
set removed_names {}
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {__(s?e?df|dlx|s?dlclkp|tapvpwrvgnd|diode)} $name]} {
      continue
    }
    set outputs 0
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        incr outputs
      }
    }
    if {$outputs > 0 && ![live_output $inst]} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    foreach term [$inst getITerms] {
      touch [$term getNet]
    }
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
    incr removed
  }
}

# diodes on nets that lost their driver, and nets left with no pin
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $diode_master} {
    continue
  }
  set net "NULL"
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      set net [$term getNet]
    }
  }
  set driven 0
  if {$net ne "NULL"} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driven 1
      }
    }
    set driven [expr {$driven || [llength [$net getBTerms]] > 0}]
  }
  if {!$driven} {
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
    incr removed
  }
}
set nets_removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
puts "eco: $removed cells and $nets_removed nets without load removed"

set file [open $folder/removed.txt w]
puts $file [join $removed_names \n]
close $file

global_connect

# The constraints name registers that the patch adds, so they are read again.
read_modes

# ============================================================================
# Placement
# ============================================================================

# Cells of the start stay where they are: they are locked from here to the
# end of the stage, through repair, routing and its finish, so that only new
# cells are legalized and no step moves a neighbour.
set start_locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend start_locked $inst
  }
}

proc legalize_new {} {
  detailed_placement
}

# Antenna repair as in the stage scripts, with the start cells held in place
# while the diodes are legalized.
proc eco_antennas {rounds drc_report} {
  move_diodes
  set antennas [check_antennas]
  for {set round 0} {$round < $rounds && $antennas > 0} {incr round} {
    repair_antennas $::diode_master -ratio_margin $::antenna_margin
    move_diodes
    legalize_new
    route_detail $drc_report
    move_diodes
    set antennas [check_antennas]
  }
  return $antennas
}

# Repair may buffer any net but changes no cell of the start.
proc hold_start_cells {flag} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::before [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
}

proc route_detail {report} {
  detailed_route -output_drc $report -verbose 1
}

legalize_new
check_placement -verbose
write_db $folder/placed.odb
write_def $folder/placed.def

# ============================================================================
# Route of the patch
# ============================================================================

# The patch is routed and extracted before any repair, so that repair sees
# the same parasitics as sign-off and leaves the rest of the design alone.
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

proc route_touched {label reference} {
  set changed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $reference $name] && [dict get $reference $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach term [$inst getITerms] {
      touch [$term getNet]
    }
  }
  dict for {name flag} $::touched {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $label, $changed cells new, resized or moved, [dict size $::touched] nets routed again"

  global_route -end_incremental -congestion_report_file $::folder/congestion_$label.rpt
  set overflow [global_overflow $::folder/congestion_$label.rpt]
  puts "eco: $label, global overflow $overflow"
  route_detail $::folder/drc.rpt
  return [list $changed $overflow]
}

lassign [route_touched patch $before] changed overflow
extract_corners $folder/patched
report_stage eco_restart/patched [list changed $changed overflow $overflow]

# ============================================================================
# Repair
# ============================================================================

# Rounds of repair on extracted parasitics, each routed and extracted again,
# until setup and hold are met in every scene.
proc worst_of_scenes {} {
  set worst 1e9
  foreach {scene mode corner} $::scene_list {
    set worst [expr {min($worst, [worst_slack -max -scene $scene], [worst_slack -min -scene $scene])}]
  }
  return $worst
}

# A round ends the loop only with some slack in hand, since the next
# extraction can move a path by tens of picoseconds.
# Slew and load limits broken at a start cell, which repair may not resize.
# The new loads on such a net are moved behind a buffer of their own.
proc electrical_violators {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set drivers {}
  foreach {match inst pin} [regexp -all -line -inline {^(\S+)/(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    if {[lsearch -exact $drivers $inst/$pin] < 0} {
      lappend drivers $inst/$pin
    }
  }
  return $drivers
}

proc split_new_loads {} {
  set split 0
  foreach driver [electrical_violators] {
    set slash [string last / $driver]
    set inst [$::block findInst [string range $driver 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || ![dict exists $::before [$inst getName]]} {
      continue
    }
    set term [$inst findITerm [string range $driver [expr {$slash + 1}] end]]
    if {$term eq "NULL" || ![$term isOutputSignal]} {
      continue
    }
    set loads {}
    foreach load [[$term getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $::before [[$load getInst] getName]]} {
        lappend loads [get_pins -of_objects [get_cells [[$load getInst] getName]] -filter "name == [[$load getMTerm] getName]"]
      }
    }
    if {[llength $loads] > 0} {
      incr split
      insert_buffer -buffer_cell $::split_buffer -load_pins $loads -buffer_name eco_split -net_name eco_split
    }
  }
  puts "eco: new loads split from $split start drivers"
  return $split
}

set split_buffer sky130_fd_sc_hd__buf_4

proc electrical_count {} {
  return [llength [electrical_violators]]
}

set eco_rounds [setting_from_env ECO_ROUNDS 3]
set eco_margin 0.02
set round 0
set worst [worst_of_scenes]
puts [format "eco: worst slack %.3f ns after the patch" $worst]
while {$round < $eco_rounds && ($round == 0 || $worst < $eco_margin || [electrical_count] > 0)} {
  incr round
  if {$round > 1} {
    remove_fillers
  }
  set reference [snapshot]
  set touched [dict create]
  global_route -start_incremental
  hold_start_cells 1
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  split_new_loads
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  hold_start_cells 0
  legalize_new
  lassign [route_touched repair_$round $reference] changed overflow
  eco_antennas $antenna_rounds $folder/drc.rpt

  # The finish of the route moves wires, so slack is judged after it.
  filler_placement [concat $decap_masters $fill_masters]
  global_connect
  set route_figures [layout_hook after_route]
  extract_corners $folder/repair_$round
  set worst [worst_of_scenes]
  puts [format "eco: worst slack %.3f ns after repair round %d" $worst $round]
}

# ============================================================================
# Checks
# ============================================================================

foreach inst $start_locked {
  $inst setPlacementStatus PLACED
}

check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net
set antennas [check_antennas -report_file $folder/antenna.rpt]
drt::check_drc -output_file $folder/drc.rpt
set violations [drc_count $folder/drc.rpt]

extract_corners $folder
report_stage eco_restart [concat [list start_cells $start_cells removed $removed rounds $round \
  overflow $overflow drc $violations antennas $antennas] $route_figures]
save_stage eco_restart

if {$antennas > 0 || $violations > 0} {
  error "eco: $violations DRC violations and $antennas antenna violations, see $folder"
}

write_final eco_restart
