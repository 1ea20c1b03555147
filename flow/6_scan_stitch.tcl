# ----------------------------------------------------------------------------
# 6_scan_stitch.tcl : scan chains by location, lockups and scan_en tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

open_stage 5_place
read_timing $sdc_func

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

# ============================================================================
# Scan flops and their clocks
# ============================================================================

proc input_pin {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {sdlclkp|dlclkp} $master]} {
    return CLK
  }
  if {[regexp {__(clk)?(buf|inv|bufinv|dlygate|dlymetal|clkdlybuf)} $master]} {
    return A
  }
  return ""
}

# Registers behind clock gates, buffers or inverters belong to the port that
# the clock comes from.
proc clock_root {net} {
  if {[info exists ::root_of($net)]} {
    return $::root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set pin [input_pin $driver]
        if {$pin eq ""} {
          error "scan stitch: clock net [$net getName] is driven by [$driver getName], which is no buffer or gate"
        }
        set root [clock_root [[$driver findITerm $pin] getNet]]
      }
    }
  }
  if {$root eq ""} {
    error "scan stitch: clock net [$net getName] has no driver"
  }
  set ::root_of($net) $root
  return $root
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    lappend flops $inst
  }
}

set domains [dict create]
foreach flop $flops {
  set root [clock_root [[$flop findITerm CLK] getNet]]
  set domain_of($flop) $root
  dict lappend domains $root $flop
}
dict for {root members} $domains {
  puts [format "scan stitch: %6d flops on %s" [llength $members] $root]
}

# ============================================================================
# Synchronizer pairs
# ============================================================================

# A synchronizer's first stage is always followed by its own second stage,
# so that no chain ends on it and its output reaches no other register.
set second_of [dict create]
foreach flop $flops {
  if {![regexp $synchronizer_first_stage [$flop getName]]} {
    continue
  }
  set next {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $flops [$iterm getInst]] >= 0} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} {
    error "scan stitch: synchronizer stage [$flop getName] drives [llength $next] registers"
  }
  dict set second_of $flop [lindex $next 0]
}
puts "scan stitch: [dict size $second_of] synchronizer first stages"

# ============================================================================
# Order along a serpentine
# ============================================================================

# Bands of scan_band_height run west to east and east to west in turn, from
# the south edge up. Each clock domain is ordered on its own, and the domain
# with the most flops goes first, so that a chain changes clock at most once.
set band [dbu $scan_band_height]
set units {}
set seconds [dict values $second_of]
foreach root [lsort -command {apply {{a b} {
    expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}}}} [dict keys $domains]] {
  set keyed {}
  foreach flop [dict get $domains $root] {
    if {[lsearch -exact $seconds $flop] >= 0} {
      continue
    }
    lassign [center $flop] x y
    set row [expr {($y - [$core yMin]) / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    set flop [lindex $item 2]
    if {[dict exists $second_of $flop]} {
      lappend units [list $flop [dict get $second_of $flop]]
    } else {
      lappend units [list $flop]
    }
  }
}

# ============================================================================
# Chains
# ============================================================================

set total [llength $flops]
set base  [expr {$total / $scan_chain_count}]
set extra [expr {$total % $scan_chain_count}]

# Chains take base or base + 1 flops. A pair that would straddle a chain end
# swaps places with the next single flop.
set chains {}
set index 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set size [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members {}
  while {[llength $members] < $size} {
    set unit [lindex $units $index]
    if {[llength $members] + [llength $unit] > $size} {
      for {set later [expr {$index + 1}]} {$later < [llength $units]} {incr later} {
        if {[llength [lindex $units $later]] == 1} {
          break
        }
      }
      if {$later >= [llength $units]} {
        error "scan stitch: no single flop left to close chain $chain"
      }
      set single [lindex $units $later]
      set units [lreplace $units $later $later]
      set units [linsert $units $index $single]
      set unit $single
    }
    lappend members {*}$unit
    incr index
  }
  lappend chains $members
}

# ============================================================================
# Chain ends
# ============================================================================

# In functional mode scan_out shows the last flop of its chain, so that flop
# must have an asynchronous reset or set, or the port is unknown until its
# register is first loaded. The nearest such flop of the same clock, outside
# any synchronizer, moves to the end of the chain.
proc has_reset {flop} {
  expr {[$flop findITerm RESET_B] ne "NULL" || [$flop findITerm SET_B] ne "NULL"}
}

set paired [concat [dict keys $second_of] [dict values $second_of]]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set last [lindex $members end]
  if {[has_reset $last]} {
    continue
  }
  set found -1
  for {set position [expr {[llength $members] - 2}]} {$position >= 0} {incr position -1} {
    set flop [lindex $members $position]
    if {$domain_of($flop) eq $domain_of($last) && [has_reset $flop] && [lsearch -exact $paired $flop] < 0} {
      set found $position
      break
    }
  }
  if {$found < 0} {
    error "scan stitch: chain $chain has no flop with a reset to end on"
  }
  set flop [lindex $members $found]
  set members [linsert [lreplace $members $found $found] end $flop]
  lset chains $chain $members
  puts "scan stitch: chain $chain ends on [$flop getName], moved from [expr {[llength $members] - 1 - $found}] places before the end"
}

# ============================================================================
# Stitch
# ============================================================================

set tie_net [$block findNet scan_data_tie]
$tie_net setDoNotTouch 0
set lockup [$db findMaster $lockup_master]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# The RTL ties scan_out low, and synthesis drives each such port through a
# buffer from a tie cell. A net left with only its driver is removed, and so
# is a driver left with no load, back to the tie.
proc remove_if_dead {net} {
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
    return
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  odb::dbNet_destroy $net
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      return
    }
    lappend inputs $other
  }
  puts "scan stitch: [$driver getName] ([[$driver getMaster] getName]) left with no load, removed"
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_if_dead $input
  }
}

set lockup_count 0
set report [open $build_dir/6_scan_stitch.chains w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous_net [port_net "scan_in\[$chain\]"]
  set previous_flop ""
  puts $report "chain $chain scan_in\[$chain\] [llength $members] flops"

  foreach flop $members {
    if {$previous_flop ne "" && $domain_of($previous_flop) ne $domain_of($flop)} {
      # The latch opens while the launching clock is low, so the next domain
      # captures the bit half a cycle later whatever the skew between them.
      set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
      lassign [center $previous_flop] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      set previous_net [output_net $latch Q]
      incr lockup_count
      puts $report "  lockup [$latch getName] $domain_of($previous_flop) to $domain_of($flop)"
    }
    set scan_data [$flop findITerm SCD]
    set kept [$previous_net isDoNotTouch]
    $previous_net setDoNotTouch 0
    $scan_data disconnect
    $scan_data connect $previous_net
    $previous_net setDoNotTouch $kept
    set previous_net [output_net $flop Q]
    set previous_flop $flop
    puts $report "  [$flop getName] $domain_of($flop)"
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    remove_if_dead $old_net
  }
  $scan_out connect $previous_net
  puts $report "chain $chain ends at scan_out\[$chain\] after [[lindex $members end] getName]"
  puts [format "scan stitch: chain %d has %d flops, from %s to %s" $chain [llength $members] \
          [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts "scan stitch: $lockup_count lockup latches"

odb::dbInst_destroy [$block findInst scan_data_tie_cell]
odb::dbNet_destroy $tie_net

# ============================================================================
# scan_en tree
# ============================================================================

# Sinks are split in two along the longer side of their spread until a group
# is small enough for one buffer. Buffers then form the next level the same
# way, until the port drives a handful.
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_groups [lrange $sorted $half end] $limit]]
}

set scan_enable [port_net scan_en]
$scan_enable setDoNotTouch 0

set sinks {}
foreach iterm [$scan_enable getITerms] {
  lassign [center [$iterm getInst]] x y
  lappend sinks [list $iterm $x $y]
}

set level 0
set limit $scan_enable_leaf_fanout
set master [$db findMaster $scan_enable_leaf_master]
while {[llength $sinks] > $scan_enable_root_fanout} {
  set drivers {}
  set count 0
  foreach group [split_groups $sinks $limit] {
    set x 0
    set y 0
    foreach item $group {
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set buffer [odb::dbInst_create $block $master "scan_en_buf_${level}_$count"]
    set net [odb::dbNet_create $block "scan_en_${level}_$count"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $scan_enable
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr count
  }
  puts "scan stitch: scan_en level $level has $count buffers"
  set sinks $drivers
  set limit $scan_enable_root_fanout
  set master [$db findMaster $scan_enable_root_master]
  incr level
}

global_connect

save_stage 6_scan_stitch

# ============================================================================
# Congestion
# ============================================================================

# Clock nets are left out, because the tree is not built yet.
global_route -allow_congestion -skip_large_fanout_nets 500 \
  -congestion_report_file $build_dir/6_scan_stitch/congestion.rpt
