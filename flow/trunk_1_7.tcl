# ----------------------------------------------------------------------------
# trunk_1_7.tcl : core trunk of release 1.7
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] trunk.tcl]

# No unit gate is copied to another tap. The copies left the proof of the
# routed 1.6 netlist undecided, and layout pwr-5 without them was proved.
set gate_copy_least 100000
