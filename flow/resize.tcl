# Before the repair after placement: the settings of every placement step, then the register files'
# tie cells
source [file join [file dirname [info script]] place.tcl]
source [file join [file dirname [info script]] ties.tcl]
