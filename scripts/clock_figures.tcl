# ----------------------------------------------------------------------------
# clock_figures.tcl : insertion, skew and tree size of each clock
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
  puts "clock_figures: FAIL $message"
  exit 1
}

set corner [setting_from_env CLOCK_CORNER ss]
set layout [setting_from_env CLOCK_LAYOUT ""]
set spef   [setting_from_env CLOCK_SPEF ""]
set out    [setting_from_env CLOCK_OUT ""]
if {$corner ni {ss tt ff}} {
  fail "corner '$corner' is none of ss, tt and ff"
}
foreach {name file} [list CLOCK_LAYOUT $layout CLOCK_SPEF $spef SDC_FUNC $sdc_func] {
  if {$file eq "" || ![file readable $file]} {
    fail "$name '$file' cannot be read"
  }
}
if {$out eq ""} {
  fail "no CLOCK_OUT given"
}

# ============================================================================
# Design, constraints and parasitics
# ============================================================================

if {![file exists $sram_lef] || ![file exists $sram_lib]} {
  exec python3 $root_dir/scripts/sram_views.py $view_dir >@ stdout
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set libraries [dict create ss $lib_ss ff $lib_ff \
  tt [file join [file dirname $lib_ss] sky130_fd_sc_hd__tt_025C_1v80.lib]]
read_liberty [dict get $libraries $corner]
read_liberty $sram_lib
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}

# The parasitics are read before the constraints as well as after, because
# the port delays ask for clock arrivals while the SDC is read, and the
# timer keeps the net models that it had then.
if {[catch {read_spef $spef} message]} {
  fail "parasitics $spef: $message"
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $spef
set block [ord::get_db_block]

# ============================================================================
# Trees
# ============================================================================

# Buffers, inverters and gates are passed through, and every other input on
# a tree net is a sink.
set tree_masters {*__clkbuf_* *__buf_* *__clkinv_* *__inv_* *__clkinvlp_* *__bufinv_* *__clkdlybuf4s*}
set gate_masters {*__sdlclkp_* *__dlclkp_*}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Port registers start or end a timed path at a port. Their spread from
# their clock's mean is the sign-off's port skew.
set port_ends [dict create]
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1] {
  dict set port_ends [get_full_name [[get_property $path endpoint] instance]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1000] {
  dict set port_ends [get_full_name [[get_property $path startpoint] instance]] 1
}

set figures {}
foreach clock {core_clk fabric_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no port $clock"
  }
  set buffers 0
  set gates 0
  set sinks {}
  set others 0
  set pending [list [$port getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin_name [[$term getMTerm] getName]
      if {[string match *__diode_* $master]} {
        continue
      }
      set through 0
      if {[matches $master $tree_masters]} {
        incr buffers
        set through 1
      } elseif {[matches $master $gate_masters] && $pin_name eq "CLK"} {
        incr gates
        set through 1
      }
      if {$through} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/$pin_name"]
      if {$pin ne "" && [get_property $pin is_register_clock]} {
        lappend sinks $pin
      } else {
        incr others
        puts "clock_figures: $clock also reaches [$inst getName]/$pin_name ($master)"
      }
    }
  }
  if {[llength $sinks] == 0} {
    fail "$clock reaches no register or SRAM clock pin"
  }

  # Insertion is the late arrival of the rising edge at every sink. The
  # OCV skew runs from the earliest early arrival to the latest late one,
  # and the port budgets count the midpoint of the two at the registers.
  set late {}
  set early {}
  set middle [dict create]
  foreach pin $sinks {
    set maximum [get_property $pin arrival_max_rise]
    set minimum [get_property $pin arrival_min_rise]
    if {![string is double -strict $maximum] || ![string is double -strict $minimum]} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    lappend late $maximum
    lappend early $minimum
    if {![get_property [$pin instance] is_macro]} {
      dict set middle [get_full_name [$pin instance]] [expr {($maximum + $minimum) / 2}]
    }
  }
  if {[llength [dict keys $middle]] == 0} {
    fail "$clock reaches no register clock pin"
  }
  set earliest [tcl::mathfunc::min {*}$late]
  set latest [tcl::mathfunc::max {*}$late]
  set earliest_early [tcl::mathfunc::min {*}$early]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set register_mean [expr {[tcl::mathop::+ {*}[dict values $middle]] / [dict size $middle]}]
  set means($clock) $mean
  lappend figures \
    ${clock}_sinks              [llength $sinks] \
    ${clock}_insertion_min_ns   [format %.3f $earliest] \
    ${clock}_insertion_max_ns   [format %.3f $latest] \
    ${clock}_insertion_mean_ns  [format %.3f $mean] \
    ${clock}_skew_ns            [format %.3f [expr {$latest - $earliest}]] \
    ${clock}_early_min_ns       [format %.3f $earliest_early] \
    ${clock}_skew_ocv_ns        [format %.3f [expr {$latest - $earliest_early}]] \
    ${clock}_buffers            $buffers \
    ${clock}_gates              $gates \
    ${clock}_other_loads        $others \
    ${clock}_register_mean_ns   [format %.3f $register_mean]

  set port_registers [dict filter $port_ends script {instance value} {dict exists $middle $instance}]
  if {[dict size $port_registers] == 0} {
    fail "no register of $clock is on a port path"
  }
  set port_skew 0.0
  foreach instance [dict keys $port_registers] {
    set gap [expr {abs([dict get $middle $instance] - $register_mean)}]
    if {$gap > $port_skew} {
      set port_skew $gap
    }
  }
  lappend figures \
    ${clock}_port_registers     [dict size $port_registers] \
    ${clock}_port_skew_ns       [format %.3f $port_skew]
}
lappend figures core_minus_fabric_mean_ns [format %.3f [expr {$means(core_clk) - $means(fabric_clk)}]]

# ============================================================================
# Figures
# ============================================================================

file mkdir [file dirname $out]
set file [open $out w]
puts $file [format "%-28s %s" corner $corner]
puts $file [format "%-28s %s" layout $layout]
puts $file [format "%-28s %s" parasitics $spef]
foreach {key value} $figures {
  puts $file [format "%-28s %s" $key $value]
}
close $file
set file [open $out]
puts [read $file]
close $file
puts "clock_figures: pass at $corner"
exit 0
