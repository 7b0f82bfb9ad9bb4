set word_ns 6.4
source [file join [file dirname [info script]] scan_shift.sdc]
