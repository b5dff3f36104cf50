# Lane placement

source [file join [file dirname [info script]] .. common place.tcl]
