# ----------------------------------------------------------------------------
# metal_route.tcl : changed nets routed around held wiring
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

set source [setting_from_env ROUTE_FROM metal_patch]
set folder $build_dir/[setting_from_env ROUTE_TO metal_route]
file mkdir $folder

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/$source/$design_name.def
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

set file [open $build_dir/$source/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $file]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "metal_route: no net $name in $source"
  }
  dict set changed $name 1
}
close $file

# a changed net is routed afresh
dict for {name flag} $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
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
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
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
puts "metal_route: [llength $held] nets held with $boxes shapes, [dict size $changed] nets to route"

# ============================================================================
# Route
# ============================================================================

# Held wiring fills whole gcells, so the global route may show a few tracks
# over where the detailed route still finds room, and the checks after the
# splice judge the result.
global_route -congestion_report_file $folder/congestion.rpt -allow_congestion -verbose
detailed_route -output_drc $folder/drc.rpt -verbose 1

set unrouted {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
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
puts "metal_route: [dict size $changed] nets routed"
