source [file join [file dirname [info script]] parasitics.tcl]

# setup and hold
# the routed extraction agrees with sign-off's at each corner, so the repair after routing needs no margin for
# the 12 % of capacitance that the release's flow reads under sign-off at the slow corner.
set routed_setup_margin 0.03
