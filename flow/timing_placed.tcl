source [file join [file dirname [info script]] settings.tcl]
open_stage 3_3_detail_place
estimate_parasitics -placement
require_constrained

set report $build/timing_placed.rpt

# worst slack by unit
# each failing endpoint counts for the unit that its name starts with, so long paths go to their owners.
proc unit_of {name} {
    regsub {\\} $name {} name
    if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} { return $unit }
    return top
}
with_output_to_variable ends {report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end}
set units {}
foreach line [split $ends \n] {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(\S+) \((MET|VIOLATED)\)} $line -> end slack]} continue
    set unit [unit_of $end]
    if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
        dict set units $unit [list $slack $end]
    }
}

set out [open $report w]
puts $out "mode func_full, slow corner, placement parasitics"
puts $out "worst setup slack [format %.3f [sta::worst_slack -max]] ns, total [format %.3f [sta::total_negative_slack -max]] ns"
puts $out "worst hold slack [format %.3f [sta::worst_slack -min]] ns"
puts $out "\nworst slack by unit"
foreach {unit entry} [lsort -stride 2 -real -index {1 0} $units] {
    puts $out [format "  %-24s %8.3f  %s" $unit {*}$entry]
}
close $out

set out [open $report a]
puts $out "\nworst paths"
with_output_to_variable paths {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}}
puts $out $paths
set srams [get_cells -quiet -filter "ref_name == $sram" *]
if {[llength $srams]} {
    puts $out "\nSRAM read path"
    set sram_pins [get_pins -of_objects $srams -filter "name =~ A_DOUT*"]
    with_output_to_variable paths {report_checks -path_delay max -from $sram_pins -format full_clock_expanded}
    puts $out $paths
}
set wander [get_cells -quiet $wander_registers]
if {[llength $wander]} {
    puts $out "\nwander loop"
    with_output_to_variable paths {report_checks -path_delay max -through [get_pins -of_objects $wander -filter "direction == output"] -to $wander -format full_clock_expanded}
    puts $out $paths
}
close $out
puts [exec head -40 $report]
