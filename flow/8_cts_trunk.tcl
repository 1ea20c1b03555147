# ----------------------------------------------------------------------------
# 8_cts_trunk.tcl : designed core trunk, clock trees and repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scenes.tcl]
source [setting_from_env TRUNK_PLAN [file join [file dirname [info script]] trunk.tcl]]

open_scenes 7_detail
set_placement_padding -masters $tie_master -left 1 -right 1

set block [ord::get_db_block]
set port_split_master sky130_fd_sc_hd__buf_2

# ============================================================================
# Port buffers
# ============================================================================

# Sign-off wants a buffer between every switching input and its logic. Ten
# inputs (ahb_haddr[11:7], ahb_hsel, ahb_hready, ahb_htrans[1], pix_ready and
# s_axis_tdata[27]) reached gates or registers directly.
buffer_ports -inputs

# Four pixel outputs (pix_valid, pix_sol, pix_eol, pix_sof) also feed the
# output stage's own logic, and sign-off wants nothing but a buffer on a port
# net. Each output whose net has inner loads gets a buffer of its own that
# drives the port alone.
set split 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set inner 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr inner
    }
  }
  if {$inner > 0} {
    insert_buffer -buffer_cell $port_split_master -load_pins [get_ports [$bterm getName]] \
      -buffer_name port_split -net_name port_split
    incr split
  }
}
puts "cts: $split output ports given a buffer of their own"

# ============================================================================
# SRAM clock gates
# ============================================================================

# Each SRAM's clock gate drives its clk0 pin alone. It is placed beside the
# pin before the tree is built, so that the tree reaches the gate where it
# stands and the gate drives the pin over a short wire.
set gates_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set iterm [$inst findITerm clk0]
  set gate ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set gate [$other getInst]
    }
  }
  if {$gate eq "" || ![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} {
    error "cts: [$inst getName]/clk0 is not driven by a clock gate"
  }
  set box [$iterm getBBox]
  $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  incr gates_moved
}
detailed_placement
puts "cts: $gates_moved SRAM clock gates placed beside their clk0 pins"

# ============================================================================
# Core trunk
# ============================================================================

# core_clk enters at the south edge in the middle macro gap. The trunk runs
# north through the gap to a hub in the channel and then west and east, and
# each tap drives the sinks of its stretch of the channel. Sinks go to the
# nearest tap, and a unit gate whose registers span several stretches gets a
# copy at each, so that no gated subtree crosses the channel.
set trunk_cell [[ord::get_db] findMaster $trunk_master]
set core_net   [$block findNet core_clk]
set trunk_nets {}
set trunk_cells {}
set tap_nets   {}
set tap_x      {}
set tap_parents {}

foreach node $core_trunk {
  lassign $node name parent x y
  set inst [odb::dbInst_create $block $trunk_cell trunk_$name]
  lappend trunk_cells trunk_$name
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block trunk_${name}_clk]
  $out setSigType CLOCK
  [$inst findITerm X] connect $out
  if {$parent eq ""} {
    set root $inst
  } else {
    [$inst findITerm A] connect [$block findNet trunk_${parent}_clk]
  }
  if {[string match tap* $name]} {
    lappend tap_nets $out
    lappend tap_x [dbu $x]
    lappend tap_parents [$block findNet trunk_${parent}_clk]
  } else {
    lappend trunk_nets $out
  }
}

# nearest tap along the channel
proc tap_of {x} {
  set best 0
  for {set i 1} {$i < [llength $::tap_x]} {incr i} {
    if {abs($x - [lindex $::tap_x $i]) < abs($x - [lindex $::tap_x $best])} {
      set best $i
    }
  }
  return $best
}

proc center_x {iterm} {
  set box [[$iterm getInst] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set sinks [lmap iterm [$core_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set moved 0
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect [lindex $tap_nets [tap_of [center_x $iterm]]]
  incr moved
}
[$root findITerm A] connect $core_net
puts "cts: [llength $core_trunk] trunk cells, $moved core sinks moved to [llength $tap_nets] taps"

# Fabric delay
#
# In shift mode both clocks are timed in phase, so the fabric tree is held
# back by a fixed delay at its root until the core tree's mean arrival is
# about 0.6 ns later than its own. Fabric-to-core paths then need few hold
# cells, and core-to-fabric paths keep their margin over the fabric clock's
# 0.6 ns hold uncertainty.
set fabric_net [$block findNet fabric_clk]
set fabric_sinks [lmap iterm [$fabric_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set previous $fabric_net
set index 0
foreach master $fabric_delay {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] fabric_delay$index]
  $inst setLocation [dbu [lindex $fabric_delay_place 0]] [dbu [expr {[lindex $fabric_delay_place 1] + 10 * $index}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $previous
  set previous [odb::dbNet_create $block fabric_delay${index}_clk]
  $previous setSigType CLOCK
  [$inst findITerm X] connect $previous
  lappend trunk_nets $previous
  lappend trunk_cells fabric_delay$index
  incr index
}
foreach iterm $fabric_sinks {
  $iterm disconnect
  $iterm connect $previous
}
# the builder works below the last delay cell
if {$index > 0} {
  set trunk_nets [lrange $trunk_nets 0 end-1]
}
puts "cts: [llength $fabric_delay] delay cells at the fabric clock root"

# Unit gates and their copies
#
# A gate that drives more than a leaf moves from its tap onto the trunk net
# above the tap, beside the tap cell, so that its own tree starts at the
# tap's depth. Its registers at another tap go to a copy of the gate there.
set copies 0
set raised 0
set raise_gates [setting_from_env TRUNK_RAISE_GATES 0]
foreach tap $tap_nets {
  set home [lsearch -exact $tap_nets $tap]
  foreach iterm [$tap getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if {[$gated getITermCount] - 1 <= $cts_cluster_size} {
      continue
    }
    set groups [dict create]
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} {
        dict lappend groups [tap_of [center_x $load]] $load
      }
    }
    if {$raise_gates} {
      $iterm disconnect
      $iterm connect [lindex $tap_parents $home]
      incr raised
    }
    dict for {index loads} $groups {
      if {$index == $home || [llength $loads] < $gate_copy_least} {
        continue
      }
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_tap$index]
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        set box [[$load getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      $copy setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
      $copy setPlacementStatus PLACED
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm CLK] connect [lindex [expr {$raise_gates ? $tap_parents : $tap_nets}] $index]
      set out [odb::dbNet_create $block [$gated getName]_tap$index]
      $out setSigType CLOCK
      [$copy findITerm GCLK] connect $out
      foreach load $loads {
        $load disconnect
        $load connect $out
      }
      incr copies
    }
  }
}
puts "cts: $raised unit gates on the trunk, $copies copies at other taps"
detailed_placement

# The trunk stays as placed, and the builder works below the taps. The
# port nets are kept too, or the builder puts a clkbuf_16 between each clock
# pin and its root, 0.29 ns at ss, as it does for a far port.
lappend trunk_nets $core_net $fabric_net
foreach net $trunk_nets {
  $net setDoNotTouch 1
}
foreach name $trunk_cells {
  set_dont_touch [get_cells $name]
}

# ============================================================================
# Clock trees
# ============================================================================

# The builder works on the whole of both clocks and keeps the trunk, which
# is fixed, so that it balances the leaves below the taps against the gated
# subtrees and the fabric tree. Trees built net by net below the taps and
# gates were 1.0 ns apart at ss, since the builder balances no two nets that
# it is given separately. Gates that drive no more than a leaf can be marked
# to stand at leaf depth, in the place of a leaf buffer.
set leaf_gates {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
      && [[[$inst findITerm GCLK] getNet] getITermCount] - 1 <= $cts_cluster_size} {
    lappend leaf_gates [$inst getName]
  }
}
puts "cts: [llength $leaf_gates] gates as leaves"


set trunk_tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set trunk_cluster_span [setting_from_env TRUNK_TREE_SPAN 200]
set trunk_tree_options [setting_from_env TRUNK_TREE_OPTIONS ""]

# Gates at leaf depth left 3,725 register clock pins over the sign-off's
# 150 ps edge at tt (layout pwr-3), even at sdlclkp_4, because a gate's
# registers lie far apart. The builder therefore builds below every gate,
# unless TRUNK_LEAF_GATES is set.
if {[setting_from_env TRUNK_LEAF_GATES 0]} {
  set_cts_config -leaf_gates $leaf_gates
}
estimate_parasitics -placement
unset_dont_use sky130_fd_sc_hd__clkbuf_16
clock_tree_synthesis -buf_list $trunk_tree_buffers -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -max_skew $cts_max_skew -max_slew $cts_max_slew -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $trunk_cluster_span {*}$trunk_tree_options
set_dont_use sky130_fd_sc_hd__clkbuf_16

# ============================================================================
# Branch balance
# ============================================================================

# The builder leaves the core leaves up to 0.57 ns apart at ss, with gated
# and ungated leaves of one tap on different paths. Each round walks down
# from the taps and puts a clock buffer in front of the highest tree cell
# whose registers all arrive more than the gap before the latest, so that
# the early branches close up on the latest with few buffers.
proc tree_input {inst} {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc core_branch_latest {} {
  set block [ord::get_db_block]
  set latest [dict create]
  set overall 0
  foreach pin [get_pins -hierarchical -filter "is_clock" *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "core_clk"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[regexp {sdlclkp|clkbuf|clkinv|clkdly} [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set overall [expr {max($overall, $arrival)}]
    set net [[[$block findInst [get_full_name $cell]] findITerm [get_property $pin lib_pin_name]] getNet]
    while {$net ne "NULL" && ![string match trunk_* [$net getName]]} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set name [$driver getName]
      if {![dict exists $latest $name] || [dict get $latest $name] < $arrival} {
        dict set latest $name $arrival
      }
      set net [[tree_input $driver] getNet]
    }
  }
  return [list $overall $latest]
}

set padded 0
for {set round 0} {$round < $leaf_pad_rounds} {incr round} {
  estimate_parasitics -placement
  lassign [core_branch_latest] overall latest
  set pending {}
  foreach tap $tap_nets {
    foreach iterm [$tap getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getInst]
      }
    }
  }
  set count 0
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set name [$inst getName]
    if {![dict exists $latest $name]} {
      continue
    }
    if {[dict get $latest $name] < $overall - $leaf_pad_gap} {
      insert_buffer -buffer_cell $leaf_pad_master -load_pins [get_pins $name/[[[tree_input $inst] getMTerm] getName]] \
        -buffer_name branch_pad -net_name branch_pad
      incr count
      continue
    }
    foreach iterm [[[$inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]] getNet] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $latest [[$iterm getInst] getName]]} {
        lappend pending [$iterm getInst]
      }
    }
  }
  puts [format "cts: branch balance round %d, latest %.3f ns, %d branches padded" $round $overall $count]
  incr padded $count
  if {$count == 0} {
    break
  }
}
puts "cts: $padded branch pad buffers"

# The trunk's long nets must take antenna diodes in routing, so only its
# cells stay fixed once the tree is built.
foreach net $trunk_nets {
  $net setDoNotTouch 0
}

# ============================================================================
# Macro clock pins
# ============================================================================

# The clk0 gates stand beside their pins already. The tie of each clk1 pin
# moves beside it too, so that the pin is reached on met3 and below, for the
# antenna reason of the main tree stage.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set driver ""
    set loads 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1} {
      error "cts: [$inst getName]/$pin shares its net with [expr {$loads - 1}] other loads"
    }
    set box [$iterm getBBox]
    $driver setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    incr moved
  }
}
detailed_placement
puts "cts: $moved macro clock buffers moved beside their pins"

# the tree before repair, for its figures
save_stage 8_tree

# ============================================================================
# Constraints on the built tree
# ============================================================================

# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# ============================================================================
# Synchronizer hold
# ============================================================================

# The fabric clock's 0.6 ns hold uncertainty leaves the second stage of each
# fabric synchronizer short of hold, and the net between the stages is kept
# from repair. A delay cell is put on that net where hold misses, and kept
# from later repair. Delaying the first stage's clock instead met hold but
# put those registers 1.7 ns off the clock's mean, past sign-off's 0.6 ns
# bound for registers on port paths.
set delays 0
foreach inst [$block getInsts] {
  if {![regexp $synchronizer_first_stage [$inst getName]] || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set slack [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_min}]]
  for {set step 0} {$step < $sync_delay_limit && $slack < $hold_margin} {incr step} {
    $net setDoNotTouch 0
    set delay [insert_buffer -buffer_cell $sync_delay_master -load_pins $loads \
                 -buffer_name sync_delay -net_name sync_delay]
    $net setDoNotTouch 1
    set_dont_touch $delay
    set net [[[$block findInst [get_full_name $delay]] findITerm X] getNet]
    $net setDoNotTouch 1
    incr delays
    estimate_parasitics -placement
    set slack [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_min}]]
  }
  if {$slack < $hold_margin} {
    puts [format "cts: %s still misses hold by %.3f ns" [$inst getName] [expr {$hold_margin - $slack}]]
  }
}
puts "cts: $delays delay cells between synchronizer stages"

# ============================================================================
# Timing repair
# ============================================================================

# Setup is repaired in the slow scenes and hold in the fast ones, both modes
# together, so that no hold buffer breaks a setup path of the other mode.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 8_cts
save_stage 8_cts
