# ----------------------------------------------------------------------------
# 12_handoff.tcl : hand-off views from the final database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

# Each view takes seconds, so four threads are enough.
set_thread_count 4

set view        [setting_from_env HANDOFF_VIEW abstract]
set stage       [setting_from_env HANDOFF_STAGE 11_eco]
set handoff_dir [setting_from_env HANDOFF_DIR $root_dir/build/handoff]
set run_dir     $handoff_dir/run
file mkdir $run_dir

set corner_names {ss ss_100C_1v60 ff ff_n40C_1v95}
if {$view in {ss ff}} {
  set corner $view
} elseif {$view in {abstract func shift}} {
  set corner ss
} else {
  error "handoff: view '$view' is none of abstract, func, shift, ss, ff"
}
set corner_name [dict get $corner_names $corner]

open_stage $stage $corner

# ============================================================================
# Abstract
# ============================================================================

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $run_dir/$design_name.abstract.lef

  # The writer obstructs every layer in use over the whole die, met5 too,
  # which buries the supply pins. The met5 section of OBS is dropped, so met5
  # holds the straps as pins and nothing else.
  set input  [open $run_dir/$design_name.abstract.lef]
  set output [open $handoff_dir/$design_name.lef w]
  set in_obs 0
  set skip 0
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skip [expr {$layer eq "met5"}]
      incr dropped $skip
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skip 0
    }
    if {!$skip} {
      puts $output $line
    }
  }
  close $input
  close $output
  puts "handoff: $dropped met5 obstruction sections dropped from the abstract"

  # GDS, netlists and parasitics as the stage's final views hold them
  set copies [list $design_name.gds $design_name.gds $design_name.v $design_name.v \
                $design_name.pg.v $design_name.pg.v]
  dict for {name full_name} $corner_names {
    lappend copies $design_name.$name.spef ${design_name}_$full_name.spef
  }
  foreach {source target} $copies {
    set source $final_dir/$source
    set target $handoff_dir/$target
    if {![file exists $source]} {
      error "handoff: no $source"
    }
    file copy -force $source $target
    # dated now, so that make finds the copies newer than the database
    file mtime $target [clock seconds]
  }
  puts "handoff: abstract, GDS, netlists and parasitics written to $handoff_dir"
  exit 0
}

# ============================================================================
# Timing
# ============================================================================

read_spef $final_dir/$design_name.$corner.spef
set ::clock_tree_built 1

if {$view in {func shift}} {
  set sdc [expr {$view eq "func" ? $sdc_func : $sdc_shift}]
  read_timing $sdc $corner
  write_sdc $handoff_dir/${design_name}_$view.sdc
  puts "handoff: $view constraints after the clock tree written"
  exit 0
}

# The model is written from a copy of the functional SDC without its
# set_driving_cell line. The driver on the clock port would otherwise count
# into every arc of the model.
set file [open $sdc_func]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $lines] - [llength $kept] != 1} {
  error "handoff: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines in $sdc_func, 1 expected"
}
set model_sdc $run_dir/${design_name}_func_model.sdc
set file [open $model_sdc w]
puts -nonewline $file [join $kept \n]
close $file

read_timing $model_sdc $corner
set raw_model $run_dir/${design_name}_${corner_name}_raw.lib
write_timing_model -library_name ${design_name}_$corner_name $raw_model

# The model takes the SDC's derates into its checks only, and its
# clock-to-output and clock tree delays come out without them. Those tables
# are scaled by the design-wide derates, which must be one factor on cells
# and nets to hold on a whole path.
set derates {}
foreach line $kept {
  if {[regexp {^\s*set_timing_derate\s+(-\w+)\s+(-\w+)\s+([\d.]+)\s*$} $line -> first second value]} {
    if {$first in {-early -late}} {
      dict set derates $first $second $value
    } else {
      dict set derates $second $first $value
    }
  }
}
foreach side {-early -late} {
  if {![dict exists $derates $side -cell_delay] || ![dict exists $derates $side -net_delay]
      || [dict get $derates $side -cell_delay] != [dict get $derates $side -net_delay]} {
    error "handoff: $side derates of cells and nets in $sdc_func are not one factor"
  }
}
set summary [exec python3 $root_dir/scripts/derate_model.py \
  --late [dict get $derates -late -cell_delay] --early [dict get $derates -early -cell_delay] \
  $raw_model $handoff_dir/${design_name}_$corner_name.lib]
puts "handoff: functional timing model at $corner_name written, $summary"
