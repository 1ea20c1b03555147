# ----------------------------------------------------------------------------
# metal_route.tcl : changed nets routed around held wiring
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

set source [setting_from_env ROUTE_FROM metal_trim]
set patch_dir $build_dir/[setting_from_env ROUTE_PATCH metal_patch]
set folder $build_dir/[setting_from_env ROUTE_TO metal_route]
file mkdir $folder

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/$source/$design_name.def
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

set file [open $patch_dir/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $file]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "metal_route: no net $name in $source"
  }
  dict set changed $name 1
}
close $file

# A kept net holds its trimmed base wiring as FIXED wiring, which the
# router leaves in place. One that gains a pin is routed for its branch
# alone. One that only lost pins is held like an untouched net.
set kept [dict create]
set file [open $patch_dir/kept_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  if {$name ne ""} {
    dict set kept $name {}
  }
}
close $file
set file [open $patch_dir/kept_pins.txt]
foreach line [split [string trim [read $file]] \n] {
  lassign [regexp -inline -all {\S+} $line] name state pin layer x0 y0 x1 y1
  if {$state eq "gains"} {
    dict lappend kept $name [list $x0 $y0 $x1 $y1]
  }
}
close $file

# a kept net that the trim cut apart, with the box of the cut
set gaps [dict create]
set file [open $build_dir/$source/gaps.txt]
foreach line [split [string trim [read $file]] \n] {
  set words [regexp -inline -all {\S+} $line]
  if {[llength $words] == 5} {
    dict set gaps [lindex $words 0] [lrange $words 1 4]
  } elseif {[llength $words] > 0} {
    error "metal_route: unparsed line in gaps.txt: $line"
  }
}
close $file

set routed [dict create]
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {[dict exists $kept $name]} {
    if {[$net getWire] eq "NULL"} {
      error "metal_route: kept net $name has no wiring in $source"
    }
    if {[llength [dict get $kept $name]] > 0 || [dict exists $gaps $name]} {
      dict set routed $name 1
    }
  } else {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set routed $name 1
  }
}

# ============================================================================
# Held wiring
# ============================================================================

# The router moves neighbours and clock trunks as it pleases, whatever their
# wire type, so every net outside the change becomes special wiring with its
# own shapes and is left out of the route.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "metal_route: [llength $held] nets held with $boxes shapes, [dict size $routed] nets to route"

# ============================================================================
# Route
# ============================================================================

# Held wiring fills whole gcells, so the global route may show a few tracks
# over where the detailed route still finds room, and the checks after the
# splice judge the result.
global_route -congestion_report_file $folder/congestion.rpt -allow_congestion -verbose

# ============================================================================
# Branch guides
# ============================================================================

# The global route gives no guide to a net whose pins its FIXED wiring
# already joins, and the detailed route then wanders from a new pin to a far
# one. Each branch therefore gets a guide over the box from the new pin to
# the nearest kept wire, with a margin that lets it step around neighbours.
set margin [expr {[setting_from_env BRANCH_MARGIN 15] * [$block getDbUnitsPerMicron]}]
set branch_layers {met1 met2 met3 met4}
set branches 0
set guides [open $folder/branches.guide w]
dict for {name pins} $kept {
  if {[llength $pins] == 0 && ![dict exists $gaps $name]} {
    continue
  }
  set net [$block findNet $name]
  incr branches
  set rects {}
  set kept_shapes($name) 0
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    incr kept_shapes($name)
    lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  puts $guides $name
  puts $guides "("
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    set best {}
    set best_distance 0
    foreach rect $rects {
      lassign $rect rx0 ry0 rx1 ry1
      set nx [expr {min(max($cx, $rx0), $rx1)}]
      set ny [expr {min(max($cy, $ry0), $ry1)}]
      set distance [expr {abs($nx - $cx) + abs($ny - $cy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $nx $ny]
        set best_distance $distance
      }
    }
    lassign $best nx ny
    set box "[expr {min($x0, $nx) - $margin}] [expr {min($y0, $ny) - $margin}] [expr {max($x1, $nx) + $margin}] [expr {max($y1, $ny) + $margin}]"
    foreach layer $branch_layers {
      puts $guides "$box $layer"
    }
    puts "metal_route: branch of $name from ($cx $cy) to the kept wire at ($nx $ny), [format %.2f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um"
  }
  if {[dict exists $gaps $name]} {
    lassign [dict get $gaps $name] x0 y0 x1 y1
    set box "[expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]"
    foreach layer $branch_layers {
      puts $guides "$box $layer"
    }
    puts "metal_route: $name cut apart by the trim, joined again within ($x0 $y0) ($x1 $y1)"
  }
  puts $guides ")"
}
close $guides

if {$branches > 0} {
  write_guides $folder/global.guide
  exec cat $folder/global.guide $folder/branches.guide > $folder/all.guide
  read_guides $folder/all.guide
}

detailed_route -output_drc $folder/drc.rpt -verbose 1

set unrouted {}
dict for {name flag} $routed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
foreach name [array names kept_shapes] {
  set count 0
  $shapes begin [[$block findNet $name] getWire]
  while {[$shapes next $shape]} {
    incr count
  }
  if {$count <= $kept_shapes($name)} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "metal_route: [llength $unrouted] changed nets left unrouted: [lrange $unrouted 0 4]"
}

# The held shapes are the base's own and go back with the splice, so the
# scratch layout carries only the new wiring.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $folder/$design_name.def
puts "metal_route: [dict size $routed] nets routed, $branches of them as branches of kept wiring"
