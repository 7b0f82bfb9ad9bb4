source [file join [file dirname [info script]] .. settings.tcl]
set stage $::env(MAP_STAGE)
set parasitics $::env(MAP_PARASITICS)
set report $::env(MAP_REPORT)
set near [expr {[info exists ::env(MAP_NEAR)] ? $::env(MAP_NEAR) : 0.0}]

# func_full at the slow corner, as the worst mode for setup
read_views
read_db $stage
if {$::env(MAP_TREE)} {
    set ::clock_tree_built 1
}
read_constraints
source $wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -$parasitics

# the electrical repair alone, for a map of the logic as synthesized, before any timing repair
if {[info exists ::env(MAP_REPAIR_DESIGN)] && $::env(MAP_REPAIR_DESIGN)} {
    set_dont_use $dont_use
    repair_design -case_ports
    estimate_parasitics -$parasitics
}

# path classes
# a path belongs to the first class whose pattern its endpoint or its startpoint matches, endpoint first, so a
# loop's own registers name it before its sources do.
set classes {
    wander  {^u_rx_slicer\.wander}
    ffe_lms {^u_rx_(ffe|lms)\.}
    slicers {^u_rx_slicer\.}
    sram    {^u_replay_buffer\.}
    frames  {^u_(tx|rx)_frame_engine\.}
    fifo    {^u_rx_fifo\.}
    resets  {^u_clocking\.u_(core|rx|bus)_reset}
    clocks  {^u_clocking\.}
}
proc class_of {start end} {
    if {[regexp {^(rst_core_n|rst_rx_n|hresetn)$} $start]} { return resets }
    if {![string match */* $start] || ![string match */* $end]} { return ports }
    foreach {class pattern} $::classes {
        if {[regexp $pattern $end]} { return $class }
    }
    foreach {class pattern} $::classes {
        if {[regexp $pattern $start]} { return $class }
    }
    return others
}

# cells on a path, the launching register left out
proc depth_of {path_end} {
    set count 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr count }
    }
    return [expr {$count - 1}]
}

set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $near]
set table {}
set listing [open [file rootname $report].ends w]
foreach path_end $ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    regsub -all {\\} $start {} start
    regsub -all {\\} $end {} end
    set slack [get_property $path_end slack]
    set class [class_of $start $end]
    puts $listing "$class $slack $start $end"
    if {![dict exists $table $class]} {
        dict set table $class [list 0 0 $slack $path_end $start $end]
    }
    lassign [dict get $table $class] failing nearly worst worst_end
    if {$slack < 0} { incr failing } else { incr nearly }
    if {$slack < $worst} {
        dict set table $class [list $failing $nearly $slack $path_end $start $end]
    } else {
        dict set table $class [lreplace [dict get $table $class] 0 1 $failing $nearly]
    }
}

close $listing

set out [open $report w]
puts $out "stage [file tail $stage], func_full slow, $parasitics parasitics, clock tree [expr {[info exists ::clock_tree_built] ? "built" : "ideal"}]"
puts $out "worst setup slack [format %.3f [sta::worst_slack -max]] ns, total [format %.3f [sta::total_negative_slack -max]] ns"
puts $out [format "%-8s %8s %8s %9s %6s  %s" class failing "< $near" worst depth "worst path"]
foreach {class entry} [lsort -stride 2 -real -index {1 2} $table] {
    lassign $entry failing nearly worst path_end start end
    puts $out [format "%-8s %8d %8d %9.3f %6d  %s -> %s" $class $failing $nearly $worst [depth_of $path_end] $start $end]
}
puts $out ""
foreach {class entry} [lsort -stride 2 -real -index {1 2} $table] {
    lassign $entry failing nearly worst path_end start end
    puts $out "worst path of class $class"
    with_output_to_variable path {report_checks -path_delay max -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] -format full_clock_expanded -fields {fanout cap slew} -digits 3}
    puts $out $path
}
close $out
puts [exec head -14 $report]
