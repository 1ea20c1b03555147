# ----------------------------------------------------------------------------
# sp_base.tcl : spare cell groups added to the release 1.2 layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scenes.tcl]

# The scenes are opened as in the 1.2 stage, without the npc.2 swap, so that
# no cell of the release changes its master.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $lib_ss
read_liberty $lib_ff
read_liberty $sram_lib
read_db $build_dir/sp_0_start/$design_name.odb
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
set folder $build_dir/sp_base
file mkdir $folder

set spare_prefix spare_
set plan_file    [setting_from_env SPARE_PLAN $build_dir/spare_plan.txt]

# ============================================================================
# Start
# ============================================================================

set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  dict set before [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
}
set start_cells [dict size $before]

foreach corner {ss ff} {
  foreach scene [scenes_of $corner] {
    read_spef -corner $scene $build_dir/sp_0_start/$design_name.$corner.spef
  }
}
report_stage sp_base/start

# ============================================================================
# Spare groups
# ============================================================================

set file [open $plan_file]
set plan [split [string trim [read $file]] \n]
close $file

# Fill and decap give way only where a spare goes, with a site either side
# of a tie for its padding.
set sites [dict create]
foreach line $plan {
  if {[lindex $line 0] eq "cell"} {
    lassign $line kind name master x y orient
    set pad [expr {$master eq $tie_master ? 460 : 0}]
    dict lappend sites $y [list [expr {$x - $pad}] [expr {$x + [[$db findMaster $master] getWidth] + $pad}]]
  }
}
set cleared 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $sites [$box yMin]]} {
    continue
  }
  foreach site [dict get $sites [$box yMin]] {
    lassign $site x0 x1
    if {[$box xMin] < $x1 && [$box xMax] > $x0} {
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
}
puts "spares: $cleared fill and decap cells cleared"
global_route -start_incremental

set groups {}
set spares {}
set tie_nets [dict create]
foreach line $plan {
  if {[string match "#*" $line]} {
    continue
  }
  switch [lindex $line 0] {
    group {
      lappend groups [lindex $line 1]
    }
    cell {
      lassign $line kind name master x y orient
      set orient [dict get {N R0 FS MX S R180 FN MY} $orient]
      set cell [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$cell eq "NULL"} {
        error "spares: cannot create $name ($master)"
      }
      $cell setOrient $orient
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend spares [list $name $x $y $orient]
    }
    default {
      error "spares: unread line in $plan_file: $line"
    }
  }
}

move_diodes

# One tie low in each group holds every input of the group, so that flops
# sit in reset with their clock low and every gate has a known output.
foreach group $groups {
  set tie [$block findInst ${spare_prefix}g${group}_tie0]
  if {$tie eq "NULL"} {
    error "spares: group $group has no tie cell"
  }
  set low [odb::dbNet_create $block ${spare_prefix}g${group}_low]
  [$tie findITerm LO] connect $low
  dict set tie_nets $group $low
}
set tied 0
foreach spare $spares {
  set cell [$block findInst [lindex $spare 0]]
  regexp "^${spare_prefix}g(\\d+)_" [$cell getName] -> group
  foreach term [$cell getITerms] {
    if {[$term isInputSignal]} {
      $term connect [dict get $tie_nets $group]
      incr tied
    }
  }
  $cell setDoNotTouch 1
}
global_connect
puts "spares: [llength $groups] groups, [llength $spares] cells, $tied inputs tied"

# ============================================================================
# Placement
# ============================================================================

# Every cell of the release is locked, and the spares were planned on free
# sites, so legalization must leave all of them where they are.
set start_locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend start_locked $inst
  }
}
detailed_placement
check_placement -verbose

set moved 0
foreach spare $spares {
  lassign $spare name x y orient
  set cell [$block findInst $name]
  if {[$cell getLocation] ne [list $x $y] || [$cell getOrient] ne $orient} {
    puts "spares: $name moved from $x $y $orient to [$cell getLocation] [$cell getOrient]"
    incr moved
  }
}
if {$moved > 0} {
  error "spares: legalization moved $moved spare cells off their planned sites"
}

# ============================================================================
# Route
# ============================================================================

global_route -end_incremental -congestion_report_file $folder/congestion.rpt
set overflow [global_overflow $folder/congestion.rpt]
puts "spares: global overflow $overflow"
detailed_route -output_drc $folder/drc.rpt -verbose 1
set antennas [antenna_rounds $antenna_rounds $folder/drc.rpt]

filler_placement [concat $decap_masters $fill_masters]
global_connect
set route_figures [layout_hook after_route]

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

# no cell of the release moved, changed or went
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      puts "spares: $name changed"
      incr changed
    }
    dict unset before $name
  }
}
set lost [dict size $before]

set file [open $folder/spares.txt w]
foreach spare $spares {
  lassign $spare name x y orient
  set cell [$block findInst $name]
  puts $file [format "%-24s %-32s %10.2f %10.2f %s" $name [[$cell getMaster] getName] [um $x] [um $y] $orient]
}
close $file

extract_corners $folder
report_stage sp_base [concat [list start_cells $start_cells groups [llength $groups] spares [llength $spares] \
  changed $changed lost $lost overflow $overflow drc $violations antennas $antennas] $route_figures]
save_stage sp_base

if {$changed > 0 || $lost > 0} {
  error "spares: $changed cells of the release changed and $lost went"
}
if {$antennas > 0 || $violations > 0} {
  error "spares: $violations DRC violations and $antennas antenna violations, see $folder"
}

write_final sp_base
