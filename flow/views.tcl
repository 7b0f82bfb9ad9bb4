source [file join [file dirname [info script]] route_settings.tcl]
set view_mode $::env(VIEW_MODE)
set view_corner $::env(VIEW_CORNER)
set views_build $::env(VIEWS_BUILD)

# one corner a session, because with several corners loaded every view takes the slow clock-to-output
foreach lef $lefs { read_lef $lef }
if {$view_corner eq "slow"} {
    set corner_libs $libs
} else {
    set corner_libs $fast_libs
}
foreach lib $corner_libs { read_liberty $lib }
read_db $route_build/6_final.odb
source $platform/setRC.tcl

# the port drivers stay out of the view, since the timing model would count them into every arc and the
# chip's own drivers take their place
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc constraints/$view_mode$grade.sdc
# the corner's own extraction, since the router's nominal one left the slow view's outputs up to 0.23 ns early
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ${top}_${view_mode}_$view_corner \
    $views_build/${top}_${view_mode}_$view_corner.lib
