# ----------------------------------------------------------------------------
# check_handoff.tcl : hand-off views read back and compared
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow stage.tcl]

set_thread_count 4

set step        [setting_from_env CHECK_STEP abstract]
set steps       {abstract block-ss block-ff model-ss model-ff netlist-func netlist-shift}
if {$step ni $steps} {
  puts "check_handoff: FAIL step '$step' is none of $steps"
  exit 1
}
set stage       [setting_from_env HANDOFF_STAGE 11_eco]
set handoff_dir [setting_from_env HANDOFF_DIR $root_dir/build/handoff]
set check_dir   $handoff_dir/check
file mkdir $check_dir

lassign [split $step -] kind case
set corner [expr {$case eq "ff" ? "ff" : "ss"}]
set mode   [expr {$case eq "shift" ? "shift" : "func"}]
set corner_names {ss ss_100C_1v60 ff ff_n40C_1v95}
set corner_name  [dict get $corner_names $corner]
set spef_file    $handoff_dir/${design_name}_$corner_name.spef
set figure_file  $check_dir/block_$corner.txt

# Every port of these groups is compared between the routed block and its
# model, against the clock that times the group.
set interfaces {
  stream  core_clk    {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tvalid s_axis_tlast s_axis_tready}
  gptp    core_clk    {ptp_time[*]}
  pixel   core_clk    {pix_data[*] pix_valid pix_sol pix_eol pix_sof pix_ready}
  ahb     fabric_clk  {ahb_* irq fabric_rst_n}
}
# largest difference allowed between block and model, ns
set tolerance 0.02

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "check_handoff: FAIL $message"
}

proc finish {what} {
  if {[llength $::failures] > 0} {
    puts "check_handoff: [llength $::failures] failures in $what"
    exit 1
  }
  puts "check_handoff: pass, $what"
  exit 0
}

proc require_file {path} {
  if {![file exists $path] || [file size $path] == 0} {
    fail "no view $path"
    finish $::step
  }
}

# ============================================================================
# Shared steps
# ============================================================================

# The comparison puts the same plain constraints on the block and on its
# model: ideal port timing against each group's clock and the functional
# SDC's output load. Only the block is derated. The model must carry the
# block's OCV in its own arcs, because the chip adds none to it.
proc compare_constraints {derated} {
  create_clock -name core_clk   -period 13.333 [get_ports core_clk]
  create_clock -name fabric_clk -period 20.000 [get_ports fabric_clk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  if {$derated} {
    set_timing_derate -cell_delay -early 0.95
    set_timing_derate -cell_delay -late  1.05
    set_timing_derate -net_delay  -early 0.95
    set_timing_derate -net_delay  -late  1.05
  }
  foreach {interface clock patterns} $::interfaces {
    set inputs  [get_ports -filter "direction == input"  $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    set_input_delay  0.0 -clock $clock $inputs
    set_output_delay 0.0 -clock $clock $outputs
    set_load 0.010 $outputs
  }
}

# Setup and hold needs at each input, the late and early clock to output at
# each output, and the early and late insertion of each clock's rising and
# falling edge, as {interface port figure value} rows. The model holds its
# insertion in clock tree arcs, which the latency report shows only with the
# internal latency included.
proc port_figures {} {
  set rows {}
  foreach clock {core_clk fabric_clk} {
    with_output_to_variable text {report_clock_latency -clocks $clock -include_internal_latency -digits 6}
    set edge none
    set found {}
    foreach line [split $text \n] {
      if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
        set edge $from
      } elseif {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$} $line -> early late] && $edge ne "none"} {
        dict set found $edge [list $early $late]
        set edge none
      }
    }
    foreach edge {rise fall} {
      if {![dict exists $found $edge]} {
        fail "no $edge insertion of $clock in its latency report"
        lappend rows [list clock $clock early_$edge none] [list clock $clock late_$edge none]
        continue
      }
      lassign [dict get $found $edge] early late
      lappend rows [list clock $clock early_$edge [format %.6f $early]]
      lappend rows [list clock $clock late_$edge [format %.6f $late]]
    }
  }
  foreach {interface clock patterns} $::interfaces {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports -filter "direction == input" $patterns] {
      set setup none
      set hold none
      set late  [find_timing_paths -from $port -path_delay max]
      set early [find_timing_paths -from $port -path_delay min]
      if {[llength $late]} {
        set setup [format %.6f [expr {$period - [get_property $late slack]}]]
      }
      if {[llength $early]} {
        set hold [format %.6f [expr {-[get_property $early slack]}]]
      }
      lappend rows [list $interface [get_full_name $port] setup $setup]
      lappend rows [list $interface [get_full_name $port] hold $hold]
    }
    foreach port [get_ports -filter "direction == output" $patterns] {
      set latest none
      set earliest none
      set late  [find_timing_paths -to $port -path_delay max]
      set early [find_timing_paths -to $port -path_delay min]
      if {[llength $late]} {
        set latest [format %.6f [get_property $late arrival]]
      }
      if {[llength $early]} {
        set earliest [format %.6f [get_property $early arrival]]
      }
      lappend rows [list $interface [get_full_name $port] late $latest]
      lappend rows [list $interface [get_full_name $port] early $earliest]
    }
  }
  return $rows
}

# A SPEF of another netlist names nets or pins that the design lacks, and
# one that misses nets leaves loaded drivers without parasitics.
proc check_parasitics {path} {
  with_output_to_variable text {read_spef $path}
  set warnings [regexp -all {WARNING} $text]
  if {$warnings > 0} {
    fail "$warnings warnings reading $path, first: [lindex [regexp -inline {WARNING[^\n]*} $text] 0]"
  }
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set bare 0
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+/\S+)\s*$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr bare
      }
    }
  }
  if {$bare > 0} {
    fail "$bare loaded drivers have no parasitics in $path"
  }
  puts "check_handoff: [file tail $path] read with $warnings warnings, $bare loaded drivers without parasitics"
}

# A view that does not parse fails the step with the reader's message.
proc read_view {command path} {
  if {[catch {$command $path} message]} {
    fail "$command [file tail $path]: $message"
    finish $::step
  }
}

proc abstract_master {} {
  set lib [[ord::get_db] findLib $::design_name]
  if {$lib eq "NULL"} {
    fail "no library $::design_name from the abstract"
    finish $::step
  }
  set master [$lib findMaster $::design_name]
  if {$master eq "NULL"} {
    fail "no macro $::design_name in the abstract"
    finish $::step
  }
  return $master
}

proc box_text {box} {
  return [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
            [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ============================================================================
# Abstract against the routed database
# ============================================================================

if {$kind eq "abstract"} {
  require_file $handoff_dir/$design_name.lef
  open_stage $stage ss
  read_view read_lef $handoff_dir/$design_name.lef
  set master [abstract_master]
  set block  [ord::get_db_block]
  set die    [$block getDieArea]
  set width  [$die xMax]
  set height [$die yMax]

  # size
  if {[$master getType] ne "BLOCK"} {
    fail "abstract class [$master getType], not BLOCK"
  }
  if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fail [format "abstract is %.3f x %.3f um, the die %.3f x %.3f um" [um [$master getWidth]] \
            [um [$master getHeight]] [um $width] [um $height]]
  }

  # signal pins, their layers and sides
  set sides [dict create west 0 east 0 south 0 north 0]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      fail "port $name has no pin in the abstract"
      continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
      fail "pin $name is [$mterm getIoType] [$mterm getSigType], the port [$bterm getIoType] [$bterm getSigType]"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set expected {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend expected [box_text $box]
      }
    }
    set found {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend found [box_text $box]
      }
    }
    if {[lsort $expected] ne [lsort $found]} {
      fail "pin $name is {$found} in the abstract, {$expected} in the layout"
      continue
    }
    lassign [lindex $found 0] layer x0 y0 x1 y1
    if {$x0 == 0} {
      set side west
    } elseif {$x1 == [um $width]} {
      set side east
    } elseif {$y0 == 0} {
      set side south
    } else {
      set side north
    }
    dict incr sides $side
    set planned none
    foreach {edge patterns} [list west $pins_west east $pins_east south $pins_south] {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set planned $edge
        }
      }
    }
    if {$side ne $planned} {
      fail "pin $name on the $side edge, planned $planned"
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
      fail "abstract pin [$mterm getName] is no port of the layout"
    }
  }

  # Supply pins must be the met5 straps, each reaching the west and the
  # east edge, where the chip joins them.
  foreach net_name [list $power_net $ground_net] {
    set mterm [$master findMTerm $net_name]
    if {$mterm eq "NULL"} {
      continue
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [box_text $box]
        if {[[$box getTechLayer] getName] ne "met5"} {
          fail "supply pin $net_name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    set straps 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
          continue
        }
        incr straps
        if {[box_text $box] ni $shapes} {
          fail "met5 strap of $net_name at y [um [$box yMin]] is no pin shape"
        }
        if {[$box xMin] != 0 || [$box xMax] != $width} {
          fail "met5 strap of $net_name at y [um [$box yMin]] does not reach both edges"
        }
      }
    }
    if {$straps == 0} {
      fail "no met5 strap of $net_name in the layout"
    }
    puts "check_handoff: $net_name pin holds $straps met5 straps in [llength $shapes] shapes"
  }

  # obstructions
  set covered {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer eq "met5"} {
      fail "met5 obstruction [box_text $box] in the abstract"
    }
    if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $width && [$box yMax] == $height} {
      lappend covered $layer
    }
  }
  foreach layer {met1 met2 met3 met4} {
    if {$layer ni $covered} {
      fail "$layer is not obstructed over the whole die"
    }
  }
  puts "check_handoff: signal pins west [dict get $sides west], east [dict get $sides east],\
    south [dict get $sides south], north [dict get $sides north]"
  puts "check_handoff: whole-die obstructions on [lsort $covered]"
  finish "abstract against the routed database"
}

# ============================================================================
# Routed block at one corner
# ============================================================================

if {$kind eq "block"} {
  require_file $spef_file
  open_stage $stage $corner
  check_parasitics $spef_file
  compare_constraints 1
  set file [open $figure_file w]
  foreach row [port_figures] {
    puts $file $row
  }
  close $file
  puts "check_handoff: block figures at $corner_name written to $figure_file"
  finish "block at $corner_name"
}

# ============================================================================
# Model at one corner, against the block
# ============================================================================

if {$kind eq "model"} {
  set liberty $handoff_dir/${design_name}_$corner_name.lib
  foreach path [list $handoff_dir/$design_name.lef $liberty $handoff_dir/$design_name.v $figure_file] {
    require_file $path
  }
  read_lef $tech_lef
  read_view read_lef $handoff_dir/$design_name.lef
  read_view read_liberty $liberty
  abstract_master

  # library name and operating point of the corner
  set file [open $liberty]
  set header [read $file 2000]
  close $file
  set points {ss {1.60 100.0} ff {1.95 -40.0}}
  lassign [dict get $points $corner] voltage temperature
  if {![regexp "library \\(${design_name}_$corner_name\\)" $header]} {
    fail "[file tail $liberty] does not hold library ${design_name}_$corner_name"
  }
  if {![regexp {nom_voltage : ([-\d.]+)} $header -> found_voltage] || $found_voltage != $voltage
      || ![regexp {nom_temperature : ([-\d.]+)} $header -> found_temperature]
      || $found_temperature != $temperature} {
    fail "[file tail $liberty] is not at $voltage V and $temperature C"
  }

  # one instance of the block, every port joined to a top port of its name,
  # with the ports of the netlist's module header
  set file [open $handoff_dir/$design_name.v]
  set ports {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    }
  }
  close $file

  set top $check_dir/${design_name}_top.v
  set file [open $top w]
  puts $file "module ${design_name}_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $file "  $direction $range $name;"
  }
  puts $file "  $design_name u_block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $top
  read_view link_design ${design_name}_top

  set block_pins [llength [get_pins u_block/*]]
  set top_ports  [llength [get_ports *]]
  if {$block_pins != $top_ports} {
    fail "the model has $block_pins pins for $top_ports ports of the netlist"
  }

  compare_constraints 0
  set file [open $figure_file]
  set block_rows [split [string trim [read $file]] \n]
  close $file
  set model_rows [port_figures]
  if {[llength $block_rows] != [llength $model_rows]} {
    fail "[llength $block_rows] block figures for [llength $model_rows] model figures"
  }

  set table [open $check_dir/compare_$corner.txt w]
  puts $table [format "%-8s %-18s %-10s %10s %10s %10s" Group Port Figure Block Model Difference]
  set compared 0
  set absent 0
  set worst 0.0
  set worst_at none
  set classes [dict create input {setup and hold} output {clock to output} clock {clock insertion}]
  set class_worst {}
  foreach block_row $block_rows model_row $model_rows {
    lassign $block_row interface port figure block_value
    lassign $model_row model_interface model_port model_figure model_value
    if {$port ne $model_port || $figure ne $model_figure} {
      fail "block row {$block_row} against model row {$model_row}"
      continue
    }
    if {$block_value eq "none" && $model_value eq "none"} {
      incr absent
      puts $table [format "%-8s %-18s %-10s %10s %10s %10s" $interface $port $figure none none ""]
      continue
    }
    if {$block_value eq "none" || $model_value eq "none"} {
      fail "$port $figure is $block_value in the block, $model_value in the model"
      continue
    }
    set difference [expr {$model_value - $block_value}]
    puts $table [format "%-8s %-18s %-10s %10.3f %10.3f %10.3f" $interface $port $figure \
                   $block_value $model_value [expr {abs($difference) < 0.0005 ? 0.0 : $difference}]]
    incr compared
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_at "$port $figure"
    }
    set class [expr {$interface eq "clock" ? "clock" : ($figure in {late early} ? "output" : "input")}]
    lassign {0 0.0 none} count class_difference class_at
    if {[dict exists $class_worst $class]} {
      lassign [dict get $class_worst $class] count class_difference class_at
    }
    if {abs($difference) >= abs($class_difference)} {
      set class_difference $difference
      set class_at "$port $figure"
    }
    dict set class_worst $class [list [incr count] $class_difference $class_at]
    if {abs($difference) > $tolerance} {
      fail [format "%s %s is %.3f ns in the block, %.3f ns in the model" $port $figure $block_value $model_value]
    }
  }
  close $table
  if {$compared == 0} {
    fail "no figure compared at $corner_name"
  }
  puts [format "check_handoff: %d figures compared at %s, %d without a path on both sides,\
    largest difference %.4f ns (%s)" $compared $corner_name $absent $worst $worst_at]
  dict for {class label} $classes {
    if {![dict exists $class_worst $class]} {
      fail "no $label figure compared at $corner_name"
      continue
    }
    lassign [dict get $class_worst $class] count class_difference class_at
    puts [format "check_handoff: %s, %d figures, largest difference %.4f ns (%s)" $label $count \
            [expr {abs($class_difference) < 0.00005 ? 0.0 : $class_difference}] $class_at]
  }
  finish "model at $corner_name"
}

# ============================================================================
# Netlist, parasitics and constraints
# ============================================================================

# The netlist without supplies is read with the functional constraints and
# the one with supplies with the shift constraints, so that each is read once.
if {$kind eq "netlist"} {
  set netlist [expr {$mode eq "func" ? "$design_name.v" : "$design_name.pg.v"}]
  set sdc $handoff_dir/${design_name}_$mode.sdc
  foreach path [list $handoff_dir/$netlist $handoff_dir/$design_name.lef $sdc $spef_file] {
    require_file $path
  }
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_view read_lef $handoff_dir/$design_name.lef
  read_liberty $lib_ss
  read_liberty $sram_lib
  read_view read_verilog $handoff_dir/$netlist
  read_view link_design $design_name

  set pins {}
  foreach mterm [[abstract_master] getMTerms] {
    if {$mode eq "func" && [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [$mterm getName]
  }
  set ports [lmap port [get_ports *] {get_full_name $port}]
  if {[lsort $pins] ne [lsort $ports]} {
    fail "$netlist has [llength $ports] ports, the abstract [llength $pins] pins to match"
  }
  puts "check_handoff: $netlist linked, [llength $ports] ports, [llength [get_cells *]] instances"

  check_parasitics $spef_file

  with_output_to_variable text {read_sdc $sdc}
  if {[regexp {WARNING|ERROR} $text]} {
    fail "reading [file tail $sdc] gave: [string trim $text]"
  }
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  if {[lsort $clocks] ne {core_clk fabric_clk}} {
    fail "[file tail $sdc] defines clocks {$clocks}"
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      fail "[get_name $clock] is not propagated in [file tail $sdc]"
    }
  }
  finish "$netlist with [file tail $sdc]"
}
