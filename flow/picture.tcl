# ----------------------------------------------------------------------------
# picture.tcl : layout picture colored by unit
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set stage  [setting_from_env PICTURE_STAGE 11_eco]
set width  [setting_from_env PICTURE_WIDTH 900]
set image  [setting_from_env PICTURE_FILE  $build_dir/$stage/layout.png]
set spares [setting_from_env PICTURE_SPARES 0]
set trunk  [setting_from_env PICTURE_TRUNK 0]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/$stage/$design_name.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Units
# ============================================================================

# unit, instance prefixes, highlight group and the color of that group
set units {
  listener                   {u_listener}            1  yellow
  {slice buffer}             {u_slice_buffer}        2  cyan
  {unpacker and dequantizer} {u_unpacker u_dequant}  4  red
  {coefficient bank}         {u_coef_bank}           0  green
  {inverse transform}        {u_idwt}                3  magenta
  pacer                      {u_pacer}               7  blue
  registers                  {u_regs u_core_reset}   6  dark_magenta
}
set gray "#808080"

# named cells and macros
set seeds {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$spares && [regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
    set box [$inst getBBox]
    dict lappend spare_boxes $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match spare_g*_low [$net getName]]} {
        set used_group($group) 1
      }
    }
    continue
  }
  if {$trunk && [string match trunk_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend trunk_cells [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {$type eq "CORE"} {
    set logic($inst) 1
  } elseif {$type ne "BLOCK"} {
    continue
  }
  foreach {unit prefixes group color} $units {
    foreach prefix $prefixes {
      if {[string match $prefix.* [$inst getName]]} {
        set unit_of($inst) $unit
        lappend seeds $inst
      }
    }
  }
}

# Each wave gives the cells next to the last wave the unit that most of their
# neighbors there belong to, the earlier unit of the table on a tie. Clock
# nets are not followed, so the clock tree keeps no unit.
proc spread_units {frontier near_pin far_pin} {
  global unit_of logic units
  while {[llength $frontier]} {
    array unset tally
    set wave {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm $near_pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          if {![$other $far_pin]} continue
          set next [$other getInst]
          if {[info exists unit_of($next)] || ![info exists logic($next)]} continue
          if {![info exists tally($next)]} {
            lappend wave $next
            set tally($next) {}
          }
          dict incr tally($next) $unit_of($inst)
        }
      }
    }
    foreach inst $wave {
      set best 0
      foreach {unit prefixes group color} $units {
        if {[dict exists $tally($inst) $unit] && [dict get $tally($inst) $unit] > $best} {
          set best [dict get $tally($inst) $unit]
          set unit_of($inst) $unit
        }
      }
    }
    set frontier $wave
  }
}

# back from the loads, then forward from the drivers
spread_units $seeds isInputSignal isOutputSignal
spread_units [array names unit_of] isOutputSignal isInputSignal

# share of the logic cells
set logic_count [array size logic]
set other_count $logic_count
foreach {unit prefixes group color} $units {
  set count($unit) 0
}
foreach inst [array names logic] {
  if {[info exists unit_of($inst)]} {
    incr count($unit_of($inst))
    incr other_count -1
  }
}
foreach {unit prefixes group color} $units {
  puts [format "picture: %-26s %6d cells %5.1f%%" $unit $count($unit) \
          [expr {100.0 * $count($unit) / $logic_count}]]
}
puts [format "picture: %-26s %6d cells %5.1f%%" "no unit" $other_count \
        [expr {100.0 * $other_count / $logic_count}]]

# ============================================================================
# Labels
# ============================================================================

set die    [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# microns per pixel, with two pixels beside the die
set pixel [expr {($die_x1 - $die_x0) / ($width - 4.0)}]

# x, y, anchor, color, size, text
set labels {}

# macros by their planned names
foreach inst [$block getInsts] {
  if {![regexp {u_(slice|coef)_ram([0-9]+)\.u_macro$} [$inst getName] -> kind index]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set name [dict get {slice "slice RAM" coef "coefficient RAM"} $kind]
  lappend labels [list $x $y center white 10 "$name $index"]
}

# pin groups, at the middle of their ports
set pin_groups {
  west   "stream \u25b6"
  east   "\u25b6 pixels"
  south  "\u25b2 AHB-Lite, gPTP time, clocks, resets and test"
}
foreach {side text} $pin_groups {
  set xs {}
  set ys {}
  foreach bterm [$block getBTerms] {
    foreach pattern [set pins_$side] {
      if {[string match $pattern [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
        lappend ys [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
        break
      }
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  switch $side {
    west  { lappend labels [list [expr {$die_x0 + 24 * $pixel}] $y "left center" white 9 $text] }
    east  { lappend labels [list [expr {$die_x1 - 24 * $pixel}] $y "right center" white 9 $text] }
    south { lappend labels [list [expr {$x - 5 * $pixel}] [expr {$die_y0 - 10 * $pixel}] "left center" white 9 $text] }
  }
}

# spare groups, a marker at the middle of each
if {$spares} {
  dict for {group boxes} $spare_boxes {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach {xmin ymin xmax ymax} $boxes {
      set x0 [expr {min($x0, $xmin)}]
      set y0 [expr {min($y0, $ymin)}]
      set x1 [expr {max($x1, $xmax)}]
      set y1 [expr {max($y1, $ymax)}]
    }
    set marker_color [expr {[info exists used_group($group)] ? "orange" : "white"}]
    lappend labels [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] center $marker_color 9 "\u25c6"]
  }
  puts "picture: [dict size $spare_boxes] spare groups marked, [array size used_group] with used spares"
}

# core trunk cells
if {$trunk} {
  foreach {x y} $trunk_cells {
    lappend labels [list [expr {$x / $dbu}] [expr {$y / $dbu}] center lime 11 "\u25cf"]
  }
  puts "picture: [expr {[llength $trunk_cells] / 2}] trunk cells marked"
}

# legend, four entries to a row
set entries {}
foreach {unit prefixes group color} $units {
  lappend entries $unit $color
}
lappend entries {clock tree and other} $gray
if {$trunk} {
  lappend entries {core trunk} lime
}
if {$spares} {
  lappend entries {spare group} white
  if {[array size used_group] > 0} {
    lappend entries {spare group in use} orange
  }
}
set index 0
foreach {text color} $entries {
  set x [expr {$die_x0 + (8 + 225 * ($index % 4)) * $pixel}]
  set y [expr {$die_y0 - (32 + 17 * ($index / 4)) * $pixel}]
  lappend labels [list $x $y "left center" $color 9 "\u25a0"]
  lappend labels [list [expr {$x + 14 * $pixel}] $y "left center" white 9 $text]
  incr index
}

# ============================================================================
# Picture
# ============================================================================

set legend_rows [expr {([llength $entries] / 2 + 3) / 4}]
set area [list [expr {$die_x0 - 2 * $pixel}] [expr {$die_y0 - (26 + 17 * $legend_rows) * $pixel}] \
               [expr {$die_x1 + 2 * $pixel}] [expr {$die_y1 + 4 * $pixel}]]

# Highlights and labels exist only in the GUI, so the picture is saved by a
# script that gui::show runs before it closes again.
proc draw_picture {} {
  global units unit_of logic labels gray area width image

  foreach {unit prefixes group color} $units {
    set group_of($unit) $group
  }
  foreach inst [array names logic] {
    if {[info exists unit_of($inst)]} {
      gui::highlight_inst [$inst getName] $group_of($unit_of($inst))
    }
  }

  # Every cell shows its li1 shapes in gray, which only the detailed view draws
  # for cells smaller than a pixel, and a highlight paints over them in the
  # color of its unit. Fill, decap, tap and antenna cells are hidden.
  gui::set_display_controls "Layers/*"             visible false
  gui::set_display_controls "Layers/li1"           visible true
  gui::set_display_controls "Layers/li1"           color   $gray
  gui::set_display_controls "Nets/*"               visible false
  gui::set_display_controls "Blockages/*"          visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*"     visible false
  gui::set_display_controls "Misc/Scale bar"       visible false
  gui::set_display_controls "Misc/Detailed view"   visible true

  foreach label $labels {
    lassign $label x y anchor color size text
    add_label -position [list $x $y] -anchor $anchor -color $color -size $size $text
  }

  save_image -width $width -area $area $image
}

file delete $image
set draw_status  1
set draw_message "the GUI did not start"
gui::show {set ::draw_status [catch draw_picture ::draw_message]} false
if {$draw_status} {
  puts "picture: FAIL $draw_message"
  exit 1
}
if {![file exists $image]} {
  puts "picture: FAIL no image written to $image"
  exit 1
}
puts "picture: $image"
