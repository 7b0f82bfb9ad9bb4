set word_ns 6.4
source [file join [file dirname [info script]] func_full.sdc]
