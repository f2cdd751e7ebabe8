source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. eco.tcl]
