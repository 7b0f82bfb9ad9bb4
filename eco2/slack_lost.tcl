# worst setup and hold of every mode and corner against release 2.0's, from two corner timing tables
lassign $argv before_path after_path
proc table {path} {
    set file [open $path]
    set rows {}
    foreach line [lrange [split [read $file] \n] 1 end] {
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
            puts "CHECK FAIL slack_lost: line not understood in $path: $line"
            exit 1
        }
        dict set rows "[lindex $line 0] [lindex $line 1]" [lrange $line 2 3]
    }
    close $file
    return $rows
}
set before [table $before_path]
set after [table $after_path]
if {[dict size $before] != 9 || [lsort [dict keys $before]] ne [lsort [dict keys $after]]} {
    puts "CHECK FAIL slack_lost: the tables do not hold the same nine modes and corners"
    exit 1
}
set lost {}
puts [format "%-10s %-5s %8s %8s %7s %8s %8s %7s" mode corner setup_2.0 setup_2.1 change hold_2.0 hold_2.1 change]
dict for {scene old} $before {
    set new [dict get $after $scene]
    set line [format "%-10s %-5s" {*}$scene]
    foreach side {setup hold} was $old now $new {
        append line [format " %8.3f %8.3f %+7.3f" $was $now [expr {$now - $was}]]
        if {$now < $was - 0.010} { lappend lost "$scene $side [format %+.3f [expr {$now - $was}]]" }
    }
    puts $line
}
if {[llength $lost]} {
    puts "CHECK FAIL slack_lost: more than 10 ps lost: [join $lost {, }]"
    exit 1
}
puts "CHECK PASS slack_lost"
