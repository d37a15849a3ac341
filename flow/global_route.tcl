source [file join [file dirname [info script]] pin_keepout.tcl]
source [file join [file dirname [info script]] modes.tcl]
