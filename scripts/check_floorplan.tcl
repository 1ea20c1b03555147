# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed or routed design against floorplan and scan targets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow stage.tcl]

set layout  [setting_from_env CHECK_LAYOUT $build_dir/7_detail/$design_name.def]
set rotated [setting_from_env CHECK_ROTATED ""]
set inverted [setting_from_env CHECK_INVERTED ""]
set released [setting_from_env CHECK_RELEASED_DEF ""]

set utilization_limits {40.0 50.0}
set aspect_limits      {1.9 2.1}

if {[string match *.odb $layout]} {
  read_kit ss
  read_db $layout
} else {
  read_kit ss
  read_def $layout
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "check_floorplan: FAIL $message"
}

# ============================================================================
# Bad input on request
# ============================================================================

# With CHECK_ROTATED set, the first north macro is turned to R180 and the
# layout written there is checked, which must fail.
if {$rotated ne ""} {
  set inst [$block findInst [lindex $macros_north 0]]
  set box  [$inst getBBox]
  $inst setPlacementStatus PLACED
  set x_before [$box xMin]
  set y_before [$box yMin]
  $inst setOrient R180
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  $inst setLocation [expr {$x + $x_before - [$box xMin]}] [expr {$y + $y_before - [$box yMin]}]
  $inst setPlacementStatus FIRM
  file mkdir [file dirname $rotated]
  write_def $rotated
  puts "check_floorplan: [$inst getName] turned to R180 in $rotated"
}

# ============================================================================
# Outline and utilization
# ============================================================================

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
# fill and decap cells fill the rows after routing, and the plan does not
# count them
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match $decap_pattern [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "check_floorplan: core %.2f x %.2f um, aspect %.3f, utilization %.1f%%" \
        [um [$core dx]] [um [$core dy]] $aspect $utilization]

lassign $utilization_limits low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $low $high]
}
lassign $aspect_limits low high
if {$aspect < $low || $aspect > $high} {
  fail [format "core aspect %.3f outside %.2f to %.2f" $aspect $low $high]
}

# ============================================================================
# Macros
# ============================================================================

set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]

foreach {row names orient} [list north $macros_north R0 south $macros_south MX] {
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "macro $name missing"
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      fail "macro $name in [$inst getOrient], planned $orient"
    }
    if {$row eq "north"} {
      set gap [um [expr {[$core yMax] - [$box yMax]}]]
    } else {
      set gap [um [expr {[$box yMin] - [$core yMin]}]]
    }
    if {$gap < 0 || $gap >= $row_height} {
      fail [format "macro %s is %.2f um from the %s core edge" $name $gap $row]
    }

    # port 0 (clk0 and dout0) must lie on the half of the macro nearer the channel
    set macro_middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach pin {clk0 dout0[0] dout0[31] addr0[0]} {
      set pin_box [[$inst findITerm $pin] getBBox]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {($pin_y - $macro_middle) * ($core_middle - $macro_middle) <= 0} {
        fail "macro $name pin $pin faces away from the channel"
      }
    }
  }
}

# ============================================================================
# Macro places against a released layout
# ============================================================================

# With CHECK_RELEASED_DEF set, every macro must stand where and as it stands
# in that layout's DEF.
if {$released ne ""} {
  set placed [dict create]
  if {![file exists $released]} {
    fail "no released layout $released"
  } else {
    set channel [open $released]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*- (\S+) (\S+) \+ (FIXED|FIRM|PLACED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+) ;} $line \
             -> name master status x y orient] && $master eq $sram_master} {
        dict set placed $name [list $x $y $orient]
      }
    }
    close $channel
  }
  set compared 0
  foreach name [concat $macros_north $macros_south] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $placed $name]} {
      fail "macro $name not in both layouts"
      continue
    }
    lassign [dict get $placed $name] x y orient
    lassign [$inst getLocation] here_x here_y
    set here_orient [dict get {R0 N MX FS R180 S MY FN} [$inst getOrient]]
    if {$here_x != $x || $here_y != $y || $here_orient ne $orient} {
      fail "macro $name at ($here_x, $here_y) $here_orient, released at ($x, $y) $orient"
    } else {
      incr compared
    }
  }
  puts "check_floorplan: $compared macros at their places in $released"
}

# ============================================================================
# Keep-outs
# ============================================================================

set halo [dbu $macro_halo]
set intruders 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set x_low  [expr {[$box xMin] - $halo}]
  set y_low  [expr {[$box yMin] - $halo}]
  set x_high [expr {[$box xMax] + $halo}]
  set y_high [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x_low && [$cell xMin] < $x_high
        && [$cell yMax] > $y_low && [$cell yMin] < $y_high} {
      incr intruders
      if {$intruders <= 10} {
        fail "cell [$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders > 10} {
  fail "[expr {$intruders - 10}] more cells inside keep-outs"
}

# ============================================================================
# Pins
# ============================================================================

# The middle gap lies between the slice and coefficient columns.
set middle_west [$core xMin]
set middle_east [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[string match u_slice_buffer.* [$inst getName]]} {
      set middle_west [expr {max($middle_west, [$box xMax])}]
    } else {
      set middle_east [expr {min($middle_east, [$box xMin])}]
    }
  }
}

proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
    }
  }
  return none
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set planned none
  foreach {side patterns} [list west $pins_west east $pins_east south $pins_south] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $side
      }
    }
  }
  set actual [edge_of $bterm]
  if {$planned eq "none"} {
    fail "port $name has no planned side"
  } elseif {$actual ne $planned} {
    fail "port $name on the $actual edge, planned $planned"
  } elseif {$planned eq "south"} {
    set box [$bterm getBBox]
    if {[$box xMin] < $middle_west || [$box xMax] > $middle_east} {
      fail "port $name outside the middle gap"
    }
  }
}

# ============================================================================
# Routing layers
# ============================================================================

set tech [ord::get_db_tech]
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  set top [lindex [split $range -] 1]
  set top_layer [$tech findLayer $top]
  set limit_layer [$tech findLayer met4]
  if {$top_layer eq "NULL" || [$top_layer getRoutingLevel] > [$limit_layer getRoutingLevel]} {
    fail "$kind routing layers $range reach above met4"
  }
}
if {[$block getMaxRoutingLayer] > [[$tech findLayer met4] getRoutingLevel]} {
  fail "the layout allows routing up to level [$block getMaxRoutingLayer], above met4"
}

# ============================================================================
# Scan chains
# ============================================================================

# From a net, pass through buffers, inverters, hold delay cells and lockup
# latches to the next scan input or scan_out port. Repair may rebuffer a
# chain with an inverter pair, so inverters are passed and counted, and a
# successor reached through an odd number of them is marked inverted.
proc scan_successors {net {inverted 0}} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst $inverted]
    } elseif {$master eq $::lockup_master && $pin eq "D"} {
      lappend found {*}[scan_successors [[$inst findITerm Q] getNet] $inverted]
    } elseif {[regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_[0-9]+$} $master]} {
      lappend found {*}[scan_successors [[$inst findITerm X] getNet] $inverted]
    } elseif {[regexp {__(inv|clkinv)_[0-9]+$} $master]} {
      lappend found {*}[scan_successors [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  return $found
}

set flop_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr flop_count
  }
}

# With CHECK_INVERTED set, one new inverter is put between scan_in[0] and the
# SCD of chain 0's first flop, and the layout written there is checked, which
# must fail.
if {$inverted ne ""} {
  set bterm [$block findBTerm "scan_in\[0\]"]
  set next {}
  if {$bterm ne "NULL"} {
    set next [scan_successors [$bterm getNet]]
  }
  if {[llength $next] != 1 || [lindex $next 0 0] ne "flop"} {
    fail "no single first flop on chain 0 to put an inverter before"
  } else {
    set first [lindex $next 0 1]
    set scan_input [$first findITerm SCD]
    set input_net [$scan_input getNet]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_1] scan_check_inverter]
    set inverted_net [odb::dbNet_create $block scan_check_inverted]
    lassign [$first getLocation] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    $scan_input disconnect
    $scan_input connect $inverted_net
    [$inverter findITerm A] connect $input_net
    [$inverter findITerm Y] connect $inverted_net
    file mkdir [file dirname $inverted]
    write_def $inverted
    puts "check_floorplan: [$inverter getName] put before SCD of [$first getName] in $inverted"
  }
}

set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is not connected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set end ""
  while {$end eq ""} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      fail "chain $chain breaks after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}] ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind item inverted
    if {$inverted} {
      fail "chain $chain is inverted after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
    }
    if {$kind eq "port"} {
      set end $item
    } else {
      incr length
      set last $item
      set reached([$item getName]) 1
      set net [[$item findITerm Q] getNet]
      if {$length > $flop_count} {
        fail "chain $chain loops"
        break
      }
    }
  }
  if {$end eq ""} {
    continue
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at $end"
  }
  if {$last ne "" && [regexp $synchronizer_first_stage [$last getName]]} {
    fail "chain $chain ends on synchronizer first stage [$last getName]"
  }
  lappend lengths $length
  incr chained $length
  puts "check_floorplan: chain $chain has $length flops, ends at $end"
}

# Spare flops carry a fixed prefix. One outside the chains whose clock is
# still on a tie cell is left out of the count, and one that a change has
# clocked must be chained like any other flop.
set spare_prefix spare_

proc clock_tied {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {__conb_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

if {[llength $lengths] == $scan_chain_count} {
  set lengths [lsort -integer $lengths]
  if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    fail "chains differ by [expr {[lindex $lengths end] - [lindex $lengths 0]}] flops"
  }

  set scan_flops 0
  set spares_chained 0
  set spares_left_out 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    if {[string match ${spare_prefix}* $name]} {
      if {[info exists reached($name)]} {
        incr spares_chained
      } elseif {[clock_tied $inst]} {
        incr spares_left_out
        continue
      } else {
        fail "spare flop $name is used but not chained"
      }
    }
    incr scan_flops
  }
  puts "check_floorplan: $spares_left_out spare flops left out of the scan count, $spares_chained chained"
  if {$chained != $scan_flops} {
    fail "chains hold $chained of $scan_flops scan flops"
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures in $layout"
  exit 1
}
puts "check_floorplan: pass ($layout)"
exit 0
