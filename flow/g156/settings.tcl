source [file join [file dirname [info script]] .. rev3 settings.tcl]

# clocks
set word_period 6.4
