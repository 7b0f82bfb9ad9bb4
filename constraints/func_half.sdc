set mode func_half
set rate half
set here [file dirname [info script]]
source [file join $here clocks.sdc]
source [file join $here ports.sdc]
source [file join $here crossings.sdc]
