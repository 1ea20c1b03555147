# ----------------------------------------------------------------------------
# clock_arrival.tcl : clock arrival at the sinks below clock nets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow stage.tcl]

set corner [setting_from_env ARRIVAL_CORNER ss]
read_kit $corner
read_def $::env(ARRIVAL_DEF)
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVAL_SPEF)
set block [ord::get_db_block]

# Every input pin on the net, and through clock buffers every pin below it.
# The late arrival is taken at ss and the early one at ff, as setup and hold
# read them.
set property [expr {$corner eq "ff" ? "arrival_min_rise" : "arrival_max_rise"}]
set out [open $::env(ARRIVAL_OUT) w]
set pending $::env(ARRIVAL_NETS)
set sinks 0
while {[llength $pending] > 0} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "clock_arrival: no net $name in $::env(ARRIVAL_DEF)"
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set pin "[$inst getName]/[[$term getMTerm] getName]"
    set arrival [get_property [get_pins $pin] $property]
    if {$arrival eq ""} {
      error "clock_arrival: no arrival at $pin"
    }
    puts $out [format "%-60s %s %.4f" $pin $name $arrival]
    incr sinks
    if {[string match *clkbuf* [[$inst getMaster] getName]] || [string match *clkinv* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [[$output getNet] getName]
        }
      }
    }
  }
}
close $out
puts "clock_arrival: $sinks pins at $corner below $::env(ARRIVAL_NETS)"
