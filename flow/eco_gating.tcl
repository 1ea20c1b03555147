# ----------------------------------------------------------------------------
# eco_gating.tcl : release 1.2 SRAM clock gates on the release 1.1 layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scenes.tcl]

# The scenes are opened as open_scenes does but without its npc.2 swap: the
# 1.1 patch placed 22 and2_0 cells that passed sign-off where they stand, and
# the swap would resize cells of the release.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $lib_ss
read_liberty $lib_ff
read_liberty $sram_lib
read_db $build_dir/eco_0_start/$design_name.odb
move_diodes
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_modes
foreach {scene mode corner} $scene_list {
  define_scene $scene -mode $mode -liberty [list $corner_libraries($corner) $sram_library]
}
set_dont_use [concat $dont_use [dict keys $npc_swaps]]
set_extraction_rules_file $rc_rules_ss
set_placement_padding -masters $tie_master -left 1 -right 1

set block  [ord::get_db_block]
set db     [ord::get_db]
set folder $build_dir/eco_gating
file mkdir $folder

set gate_master  [setting_from_env ECO_GATE_MASTER sky130_fd_sc_hd__sdlclkp_4]
set arrival_limit 0.15

# ============================================================================
# Start
# ============================================================================

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_cells [dict size $before]

foreach corner {ss ff} {
  foreach scene [scenes_of $corner] {
    read_spef -corner $scene $build_dir/eco_0_start/$design_name.$corner.spef
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]
if {[llength $macros] != 8} {
  error "eco: [llength $macros] SRAM macros found, 8 expected"
}

# Clock arrival at a macro pin, from the capture side of its worst hold
# check in one scene (late) or its worst setup check (early).
proc clock_arrival {macro scene delay} {
  with_output_to_variable text {
    report_checks -to [get_pins $macro/csb0] -path_delay $delay -scenes $scene \
      -format full_clock_expanded -digits 3
  }
  set lines [split $text \n]
  set index [lsearch -all -regexp $lines "$macro/clk0 \\("]
  if {[llength $index] == 0} {
    error "eco: no clock arrival at $macro/clk0 in $scene"
  }
  set line [lindex $lines [lindex $index end]]
  return [lindex $line 1]
}

proc macro_hold {macro scene} {
  set paths [find_timing_paths -to [get_pins $macro/* -filter "direction == input"] -path_delay min -scenes $scene]
  if {[llength $paths] == 0} {
    error "eco: no hold check at $macro in $scene"
  }
  return [get_property [lindex $paths 0] slack]
}

proc macro_figures {label} {
  set figures [dict create]
  foreach macro $::macros {
    dict set figures $macro [list \
      [clock_arrival $macro func_ss min] [clock_arrival $macro func_ss max] \
      [clock_arrival $macro func_ff min] [macro_hold $macro func_ff] [macro_hold $macro shift_ff]]
  }
  set reads [find_timing_paths -through [get_pins *u_macro/dout0*] -path_delay max -scenes func_ss]
  set read_slack [get_property $reads slack]
  set reads [find_timing_paths -through [get_pins *u_macro/dout0*] -path_delay max -scenes func_ff]
  set read_slack_ff [get_property $reads slack]
  set file [open $::folder/macros_$label.txt w]
  puts $file [format "%-34s %9s %9s %9s %9s %9s" macro ss_late ss_early ff_late hold_ff hold_sh_ff]
  foreach macro $::macros {
    puts $file [format "%-34s %9.3f %9.3f %9.3f %9.3f %9.3f" $macro {*}[dict get $figures $macro]]
  }
  puts $file [format "sram_read_ss %.3f ns" $read_slack]
  puts $file [format "sram_read_ff %.3f ns" $read_slack_ff]
  close $file
  return [list $figures $read_slack $read_slack_ff]
}

lassign [macro_figures start] start_figures start_read start_read_ff

remove_fillers
global_route -start_incremental

# ============================================================================
# Gates and ties
# ============================================================================

set touched [dict create]

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

proc pin_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
}

proc only_load {iterm} {
  set loads 0
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1} {
    error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] shares its net with [expr {$loads - 1}] loads"
  }
}

proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return [$term getNet]
    }
  }
  error "eco: [$inst getName] has no input"
}

# The registered request of a wrapper, found from csb0 back through buffers
# and inverters to its flip-flop, which must be reached through an odd number
# of inversions since csb0 is its complement.
proc request_net {macro} {
  set term [pin_driver [[$::block findInst $macro] findITerm csb0]]
  set inversions 0
  while {1} {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?e?df} $master]} {
      break
    }
    if {[regexp {__(clk)?inv_} $master]} {
      incr inversions
    } elseif {![regexp {__(clk)?buf_} $master]} {
      error "eco: $macro/csb0 comes through $master ([$inst getName])"
    }
    set input ""
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        set input $other
      }
    }
    set term [pin_driver $input]
  }
  if {[[$term getMTerm] getName] ne "Q" || $inversions % 2 != 1} {
    error "eco: $macro/csb0 is not the complement of a register's Q ([[$term getInst] getName])"
  }
  return [$term getNet]
}

# A leaf net of the scan enable tree, by its driver's distance to a point
proc scan_enable_net {x y} {
  set best ""
  set best_distance 1e18
  foreach net [$::block getNets] {
    if {![string match scan_en* [$net getName]]} {
      continue
    }
    set driver ""
    set leaf 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } elseif {[[$term getMTerm] getName] eq "SCE"} {
        set leaf 1
      }
    }
    if {$driver eq "" || !$leaf} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no leaf net of the scan enable tree"
  }
  return $best
}

proc new_cell {name master x y} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

proc join_pin {cell pin net} {
  set term [$cell findITerm $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
    touch $old
    $term disconnect
  }
  $term connect $net
  touch $net
}

set gates {}
set file [open $folder/gates.txt w]
puts $file [format "%-34s %-40s %-28s %-22s %s" macro gate enable test_enable "clk1 buffer"]
foreach macro $macros {
  set inst    [$block findInst $macro]
  set wrapper [string range $macro 0 [expr {[string last . $macro] - 1}]]

  # port 0 gate in place of the leaf buffer
  set clk0 [$inst findITerm clk0]
  only_load $clk0
  set buffer [[pin_driver $clk0] getInst]
  if {![regexp {__clkbuf_} [[$buffer getMaster] getName]]} {
    error "eco: $macro/clk0 is driven by [[$buffer getMaster] getName]"
  }
  lassign [$buffer getLocation] x y
  set branch [input_net $buffer]
  set old_leaf [$clk0 getNet]
  set sig_type [$old_leaf getSigType]
  set enable [request_net $macro]
  set test_enable [scan_enable_net $x $y]
  touch $branch
  touch $old_leaf
  set buffer_name [$buffer getName]
  odb::dbInst_destroy $buffer

  set gate [new_cell $wrapper.u_clock_gate.u_gate $gate_master $x $y]
  set gated [odb::dbNet_create $block $wrapper.gated_clk]
  $gated setSigType $sig_type
  join_pin $gate CLK $branch
  join_pin $gate GATE $enable
  join_pin $gate SCE $test_enable
  join_pin $gate GCLK $gated
  $clk0 disconnect
  $clk0 connect $gated
  lappend gates [$gate getName]

  # port 1 clock held low by a tie beside its pin
  set clk1 [$inst findITerm clk1]
  only_load $clk1
  set buffer [[pin_driver $clk1] getInst]
  lassign [$buffer getLocation] x1 y1
  set tie [new_cell ${macro}_clk1_tie $tie_master $x1 $y1]
  set low [odb::dbNet_create $block ${macro}_clk1_low]
  join_pin $tie LO $low
  touch [$clk1 getNet]
  $clk1 disconnect
  $clk1 connect $low
  touch $low

  puts $file [format "%-34s %-40s %-28s %-22s %s" $macro [$gate getName] [$enable getName] \
    [$test_enable getName] [$buffer getName]]
}
close $file

# ============================================================================
# Dead logic
# ============================================================================

# The port 1 leaf buffers and any branch left without a load go, wave by
# wave. Registers, clock gates, macros and ties stay, and a diode counts as no
# load.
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

set removed_names {}
set removed 0
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {__(s?e?df|dlx|s?dlclkp|tapvpwrvgnd|diode|conb)} $name]} {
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

# the clk0 leaf buffers went with their gates
set replaced [llength $macros]
puts "eco: [llength $gates] gates and [llength $macros] ties added, $replaced leaf buffers replaced,\
  $removed cells and $nets_removed nets without load removed"

set file [open $folder/removed.txt w]
puts $file [join $removed_names \n]
close $file

global_connect

# ============================================================================
# Placement
# ============================================================================

# Cells of the start stay where they are, locked through repair, routing and
# its finish, so that only new cells are legalized.
set start_locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend start_locked $inst
  }
}

detailed_placement
check_placement -verbose

set file [open $folder/placement.txt w]
foreach name [concat $gates [lmap macro $macros {expr {"${macro}_clk1_tie"}}]] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $file [format "%-44s %-28s %10.2f %10.2f" $name [[$inst getMaster] getName] [um $x] [um $y]]
}
close $file
write_db $folder/placed.odb
write_def $folder/placed.def

# ============================================================================
# Route of the change
# ============================================================================

proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

proc route_detail {report} {
  detailed_route -output_drc $report -verbose 1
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

lassign [route_touched gates $before] changed overflow
extract_corners $folder/gated
report_stage eco_gating/gated [list changed $changed overflow $overflow]
macro_figures gated

# ============================================================================
# Repair
# ============================================================================

proc worst_of_scenes {} {
  set worst 1e9
  foreach {scene mode corner} $::scene_list {
    set worst [expr {min($worst, [worst_slack -max -scene $scene], [worst_slack -min -scene $scene])}]
  }
  return $worst
}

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

proc electrical_count {} {
  return [llength [electrical_violators]]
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
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads -buffer_name eco_split -net_name eco_split
    }
  }
  puts "eco: new loads split from $split start drivers"
  return $split
}

# Repair may buffer any net but changes no cell of the start.
proc hold_start_cells {flag} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::before [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
}

proc eco_antennas {rounds drc_report} {
  move_diodes
  set antennas [check_antennas]
  for {set round 0} {$round < $rounds && $antennas > 0} {incr round} {
    repair_antennas $::diode_master -ratio_margin $::antenna_margin
    move_diodes
    detailed_placement
    route_detail $drc_report
    move_diodes
    set antennas [check_antennas]
  }
  return $antennas
}

set eco_rounds [setting_from_env ECO_ROUNDS 3]
set eco_margin 0.02
set round 0
set worst [worst_of_scenes]
puts [format "eco: worst slack %.3f ns after the gates" $worst]
set route_figures {}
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
  detailed_placement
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
lassign [macro_figures final] final_figures final_read final_read_ff

# clock arrival against release 1.1 and the budgets of the change
set worst_shift 0.0
foreach macro $macros {
  set shift [expr {[lindex [dict get $final_figures $macro] 0] - [lindex [dict get $start_figures $macro] 0]}]
  set worst_shift [expr {max($worst_shift, abs($shift))}]
}
set delay_cells 0
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![[$inst getMaster] isFiller]
      && ![string match $decap_pattern [[$inst getMaster] getName]]} {
    incr added
    if {[string match *dlygate* [[$inst getMaster] getName]]} {
      incr delay_cells
    }
  }
}

report_stage eco_gating [concat [list start_cells $start_cells added $added removed $removed \
  delay_cells $delay_cells rounds $round overflow $overflow drc $violations antennas $antennas \
  arrival_shift [format %.3f $worst_shift] sram_read [format %.3f $final_read]] $route_figures]
save_stage eco_gating

if {$antennas > 0 || $violations > 0} {
  error "eco: $violations DRC violations and $antennas antenna violations, see $folder"
}
if {$worst_shift > $arrival_limit} {
  error [format "eco: a macro's clock arrival moved %.3f ns at ss, more than %.2f ns" $worst_shift $arrival_limit]
}
if {$final_read < 3.0} {
  error [format "eco: half-cycle read slack %.3f ns at ss, under 3 ns" $final_read]
}

write_final eco_gating
