source [file join [file dirname [info script]] .. final_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
