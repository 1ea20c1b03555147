# ----------------------------------------------------------------------------
# metal_patch.tcl : connection change applied to a finished layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

set base_def    [setting_from_env METAL_BASE $root_dir/build/sp/flow/final/vdec.def]
set change_file [setting_from_env METAL_CHANGE $root_dir/eco/sp_trial.change]
set folder      $build_dir/metal_patch
file mkdir $folder

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $base_def

set block [ord::get_db_block]
set spare_prefix spare_

proc fail {message} {
  error "metal_patch: $message"
}

proc find_term {pin_path} {
  set slash [string last / $pin_path]
  set inst [$::block findInst [string range $pin_path 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    fail "no instance for $pin_path"
  }
  set term [$inst findITerm [string range $pin_path [expr {$slash + 1}] end]]
  if {$term eq "NULL"} {
    fail "no pin $pin_path"
  }
  return $term
}

proc driver_count {net} {
  set count [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# ============================================================================
# Change
# ============================================================================

proc driver_of {net} {
  foreach term [$net getBTerms] {
    return "port [$term getName]"
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
  return ""
}

proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# pin shapes in the placed cell, one line for each
proc pin_lines {net_name state term} {
  set lines {}
  set transform [[$term getInst] getTransform]
  foreach mpin [[$term getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      lappend lines "$net_name $state [pin_name $term] [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }
  }
  return $lines
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Every net reference is resolved on the base before the first pin moves.
set file [open $change_file]
set joins {}
set number 0
foreach line [split [read $file] \n] {
  incr number
  set words [regexp -inline -all {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  switch [lindex $words 0] {
    join {
      if {[llength $words] != 4} {
        fail "line $number of $change_file: join needs a pin, a kind and a name"
      }
      lassign $words keyword pin_path kind name
      set term [find_term $pin_path]
      switch $kind {
        pin {
          set net [[find_term $name] getNet]
          if {$net eq "NULL"} {
            fail "line $number: $name is on no net"
          }
          set target [list net $net]
        }
        net {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            fail "line $number: no net $name"
          }
          set target [list net $net]
        }
        new {
          set target [list new $name]
        }
        default {
          fail "line $number: unknown kind $kind"
        }
      }
      lappend joins [list $term $target $pin_path]
    }
    chain - flop {
    }
    default {
      fail "line $number of $change_file: unknown statement [lindex $words 0]"
    }
  }
}
close $file

# A spare's pins may leave its group's tie or join from nothing; any other
# pin that moves must be a load, since a driver of the release stays put.
set changed [dict create]
set made [dict create]
set base_driver [dict create]
set leaving [dict create]
foreach join $joins {
  lassign $join term target pin_path
  set inst [$term getInst]
  set old [$term getNet]
  if {[string match ${spare_prefix}* [$inst getName]]} {
    if {$old ne "NULL" && ![string match ${spare_prefix}g*_low [$old getName]]} {
      fail "$pin_path is used already, on [$old getName]"
    }
  } elseif {![$term isInputSignal]} {
    fail "$pin_path drives its net and is not a spare"
  }
  lassign $target kind value
  if {$kind eq "new"} {
    if {![dict exists $made $value]} {
      if {[$block findNet $value] ne "NULL"} {
        fail "new net $value exists already"
      }
      dict set made $value [odb::dbNet_create $block $value]
    }
    set net [dict get $made $value]
  } else {
    set net $value
  }
  if {$old ne "NULL"} {
    if {![dict exists $changed [$old getName]]} {
      dict set base_driver [$old getName] [driver_of $old]
    }
    dict set changed [$old getName] $old
    dict lappend leaving [$old getName] $term
    $term disconnect
  }
  if {$kind ne "new" && ![dict exists $changed [$net getName]]} {
    dict set base_driver [$net getName] [driver_of $net]
  }
  $term connect $net
  dict set changed [$net getName] $net
  puts "metal_patch: $pin_path from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

# ============================================================================
# Checks
# ============================================================================

dict for {name net} $changed {
  set drivers [driver_count $net]
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - $drivers}]
  if {$drivers != 1} {
    fail "net $name has $drivers drivers after the change"
  }
  if {$loads == 0 && ![string match ${spare_prefix}g*_low $name]} {
    fail "net $name drives nothing after the change"
  }
}

set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    fail "cell $name was added, moved or resized"
  }
  incr cells
}
if {$cells != [dict size $cells_before]} {
  fail "[expr {[dict size $cells_before] - $cells}] cells went"
}

# ============================================================================
# Patched layout
# ============================================================================

# A net that keeps its driver keeps its wiring, which the trim then cuts
# back from the pins that left it. Any other changed net is routed afresh,
# and so is a group's tie net, whose wiring runs across the pins of the
# spares in a chain of vias and over their met1 pins, so that cutting out
# a used pin would cut the net apart.
set file [open $folder/changed_nets.txt w]
set keep_wiring [setting_from_env METAL_KEEP 1]
set kept_file [open $folder/kept_nets.txt w]
set pins_file [open $folder/kept_pins.txt w]
set kept 0
dict for {name net} $changed {
  puts $file $name
  set before [expr {[dict exists $base_driver $name] ? [dict get $base_driver $name] : ""}]
  if {$keep_wiring && $before ne "" && $before eq [driver_of $net] && [$net getWire] ne "NULL"
      && ![string match ${spare_prefix}g*_low $name]} {
    puts $kept_file $name
    incr kept
    foreach term [$net getITerms] {
      set state stays
      foreach join $joins {
        if {[lindex $join 0] eq $term} {
          set state gains
        }
      }
      foreach line [pin_lines $name $state $term] {
        puts $pins_file $line
      }
    }
    if {[dict exists $leaving $name]} {
      foreach term [dict get $leaving $name] {
        foreach line [pin_lines $name leaves $term] {
          puts $pins_file $line
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $file
close $kept_file
close $pins_file
puts "metal_patch: $kept nets keep their driver and their wiring, [expr {[dict size $changed] - $kept}] are routed afresh"

write_def $folder/$design_name.def
puts "metal_patch: [llength $joins] pins moved, [dict size $made] nets made, [dict size $changed] nets to route"
