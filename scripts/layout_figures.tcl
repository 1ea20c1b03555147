# ----------------------------------------------------------------------------
# layout_figures.tcl : figures of the routed design at one corner
# ----------------------------------------------------------------------------
#
# Reads the final database with one corner's libraries, the functional SDC
# with the clock tree built, and the parasitics that the sign-off run
# extracted for that corner. Writes and prints:
#   - utilization by the plan's count, (cells + taps + macros) / core area;
#   - insertion delay and skew of core_clk and fabric_clk at their registers;
#   - the slack of the half-cycle SRAM reads, dout0 to the capture register;
#   - the worst transition at each class of SRAM port-0 input;
#   - with FIGURES_LAYERS=1, the highest routing layer of any signal or clock
#     wire, which must be met4 or lower.
# One corner is loaded a session, so that no figure mixes two corners.
#
# Settings from the environment:
#   FIGURES_CORNER    ss or ff
#   FIGURES_SPEF_DIR  the sign-off run's parasitics folder (required)
#   FIGURES_STAGE     stage whose database is read, 11_eco unless given
#   FIGURES_LAYERS    1 to decode every wire for the layer check
#   FIGURES_BAD_LAYER 1 to put one signal wire on met5 first, to see the
#                     layer check fail
#
# Exits 1 on any figure that fails its bound or cannot be measured.

source [file join [file dirname [info script]] .. flow scenes.tcl]

set corner     [setting_from_env FIGURES_CORNER ss]
set spef_dir   [setting_from_env FIGURES_SPEF_DIR ""]
set stage      [setting_from_env FIGURES_STAGE 11_eco]
set layers     [setting_from_env FIGURES_LAYERS 0]
set bad_layer  [setting_from_env FIGURES_BAD_LAYER 0]

set utilization_limits {40.0 50.0}
set folder $build_dir/figures
file mkdir $folder
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "layout_figures: FAIL $message"
}

if {$corner ni {ss ff}} {
  puts "layout_figures: FAIL corner '$corner' is neither ss nor ff"
  exit 1
}
set spef_file $spef_dir/$eco_spef_names($corner).spef
if {$spef_dir eq "" || ![file exists $spef_file]} {
  puts "layout_figures: FAIL no sign-off parasitics at '$spef_file'"
  exit 1
}

open_stage $stage $corner
set ::clock_tree_built 1
read_timing $sdc_func $corner
read_spef $spef_file

set block [ord::get_db_block]
set summary [open $folder/$corner.txt w]
puts $summary "figures of $stage at $corner, parasitics $spef_file"

# ============================================================================
# Utilization
# ============================================================================

lassign [cell_figures] count area utilization
puts $summary [format "cells       %d" $count]
puts $summary [format "utilization %.1f %%" $utilization]
lassign $utilization_limits low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $low $high]
}

# ============================================================================
# Clock trees
# ============================================================================

set clock_report [open $folder/$corner.clocks.rpt w]
foreach clock {core_clk fabric_clk} {
  with_output_to_variable latency {report_clock_latency -clocks $clock -digits 3}
  with_output_to_variable skew {report_clock_skew -setup -clocks $clock -digits 3}
  puts $clock_report "== $clock $corner"
  puts $clock_report $latency
  puts $clock_report $skew
  if {[regexp {([-\d.]+)\s+([-\d.]+) latency\s+([-\d.]+) skew} $latency -> early late spread]} {
    puts $summary [format "%-10s insertion %.3f to %.3f ns, skew %.3f ns" $clock $early $late $spread]
  } else {
    fail "no insertion delay read for $clock"
  }
}
close $clock_report

# ============================================================================
# Half-cycle SRAM reads
# ============================================================================

set dout_pins [get_pins -quiet *u_macro/dout0*]
if {[llength $dout_pins] != 8 * 32} {
  fail "[llength $dout_pins] SRAM dout0 pins found, not [expr {8 * 32}]"
}
set reads [find_timing_paths -through $dout_pins -path_delay max]
if {[llength $reads] == 0} {
  fail "no timed path through the SRAM read ports"
} else {
  set slack [get_property [lindex $reads 0] slack]
  puts $summary [format "sram_read   %.3f ns" $slack]
  if {$slack < 0} {
    fail [format "SRAM half-cycle read misses by %.3f ns" [expr {-$slack}]]
  }
}

# ============================================================================
# SRAM input transitions
# ============================================================================

# worst transition at each class of port-0 input over the eight macros
foreach class {clk0 csb0 web0 wmask0 addr0 din0} {
  set worst -1.0
  set worst_pin ""
  foreach pin [get_pins -quiet *u_macro/$class*] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst_pin eq ""} {
    fail "no SRAM $class pin found"
  } else {
    puts $summary [format "sram_%-7s %.3f ns at %s" $class $worst $worst_pin]
  }
}

# ============================================================================
# Routing layers
# ============================================================================

if {$layers} {
  set tech [ord::get_db_tech]
  set limit [[$tech findLayer met4] getRoutingLevel]
  if {$bad_layer} {
    # the first routed signal net gets a short met5 segment
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath [$tech findLayer met5] ROUTED
        $encoder addPoint 0 0
        $encoder addPoint 1000 0
        $encoder end
        puts "layout_figures: met5 segment added to [$net getName] to see the check fail"
        break
      }
    }
  }
  set above 0
  set highest 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set net_top 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set level [$layer getRoutingLevel]
        if {$level > $net_top} {
          set net_top $level
        }
      }
    }
    if {$net_top > $highest} {
      set highest $net_top
    }
    if {$net_top > $limit} {
      incr above
      if {$above <= 5} {
        puts "layout_figures: net [$net getName] is routed on level $net_top"
      }
    }
  }
  set top_name [[$tech findRoutingLayer $highest] getName]
  puts $summary "signal_top  $top_name"
  if {$above > 0} {
    fail "$above signal or clock nets are routed above met4"
  }
}

close $summary
set file [open $folder/$corner.txt]
puts [read $file]
close $file

if {[llength $failures] > 0} {
  puts "layout_figures: [llength $failures] failures at $corner"
  exit 1
}
puts "layout_figures: pass at $corner"
exit 0
