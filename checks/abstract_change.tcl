set top ocotillo_xcvr
proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }
set abstract [setting CHECK_LEF build/eco/views/$top.lef]
set release [setting CHECK_RELEASE_LEF build/views/$top.lef]
set changes [setting CHECK_CHANGES checks/abstract_eco1.txt]

proc fail {message} {
    puts "CHECK FAIL abstract_change: $message"
    exit 1
}

foreach file [list $abstract $release $changes] {
    if {![file exists $file]} { fail "no $file" }
}

# every item of the macro, keyed by what it describes. Shapes are sets in database units, and an antenna
# figure below ANTENNAMODEL carries the oxide in its key.
proc read_abstract {path} {
    global top
    set items {}
    set section ""
    set found 0
    set text [open $path]
    while {[gets $text line] >= 0} {
        set words [regexp -inline -all {\S+} [string map {";" " "} [regsub {#.*} $line {}]]]
        if {![llength $words]} continue
        set keyword [lindex $words 0]
        set rest [lrange $words 1 end]
        if {$section eq ""} {
            switch -- $keyword {
                MACRO {
                    if {[lindex $rest 0] ne $top} { fail "$path holds the macro [lindex $rest 0], not $top" }
                    set section macro
                    set found 1
                }
                VERSION - BUSBITCHARS - DIVIDERCHAR - DATABASE { dict set items "header $keyword" $rest }
            }
            continue
        }
        switch -- $keyword {
            PIN {
                set section pin
                set pin [lindex $rest 0]
                set model ""
                dict set items "pin $pin" {}
                dict set items "pin $pin shapes" {}
            }
            OBS {
                set section obstruction
            }
            PORT {
                set section port
            }
            LAYER {
                set layer [lindex $rest 0]
            }
            RECT - POLYGON {
                set values [lmap value [lsearch -all -inline -not -regexp $rest {^[A-Z]}] { expr {round($value * 1000)} }]
                set shape [list $layer $keyword {*}$values]
                if {$section eq "port"} {
                    dict lappend items "pin $pin shapes" $shape
                } elseif {$section eq "obstruction"} {
                    dict lappend items "obstruction $layer" $shape
                }
            }
            ANTENNAMODEL {
                set model [lindex $rest 0]
            }
            END {
                if {$section eq "port"} {
                    set section pin
                } elseif {$section eq "pin" && [lindex $rest 0] eq $pin} {
                    set section macro
                } elseif {$section eq "obstruction"} {
                    set section macro
                } elseif {$section eq "macro" && [lindex $rest 0] eq $top} {
                    set section done
                }
            }
            default {
                if {[string match ANTENNA* $keyword] && $section eq "pin"} {
                    set key [concat antenna $pin $model $keyword [lrange $rest 2 end]]
                    dict set items $key [format %.6f [lindex $rest 0]]
                } elseif {$section eq "pin"} {
                    dict set items "pin $pin [string tolower $keyword]" $rest
                } elseif {$section eq "macro" && $keyword in {SIZE ORIGIN}} {
                    dict set items "outline $keyword" $rest
                } elseif {$section eq "macro"} {
                    dict set items "macro $keyword" $rest
                }
            }
        }
    }
    close $text
    if {!$found || $section ne "done"} { fail "$path holds no whole macro $top" }
    dict for {key value} $items {
        if {[string match {* shapes} $key] || [string match {obstruction *} $key]} { dict set items $key [lsort -unique $value] }
    }
    return $items
}

set old [read_abstract $release]
set new [read_abstract $abstract]

# expected changes, one Tcl list a line: the item, then the reason
set expected {}
set text [open $changes]
while {[gets $text line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[catch {llength $line} count] || $count != 2} { fail "$changes: not an item and a reason: $line" }
    dict set expected [lindex $line 0] [lindex $line 1]
}
close $text

# differences, each under its item
set differences {}
foreach key [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
    if {![dict exists $new $key]} {
        lappend differences [list $key [string trimright "in the release only: [dict get $old $key]" ": "]]
    } elseif {![dict exists $old $key]} {
        lappend differences [list $key [string trimright "in the ECO only: [dict get $new $key]" ": "]]
    } elseif {[string match {* shapes} $key] || [string match {obstruction *} $key]} {
        set before [dict get $old $key]
        set after [dict get $new $key]
        foreach shape $before {
            if {$shape ni $after} { lappend differences [list $key "in the release only: $shape"] }
        }
        foreach shape $after {
            if {$shape ni $before} { lappend differences [list $key "in the ECO only: $shape"] }
        }
    } elseif {[dict get $old $key] ne [dict get $new $key]} {
        lappend differences [list $key "[dict get $old $key] in the release, [dict get $new $key] in the ECO"]
    }
}

# An entry covers its item and every item below it, so that "antenna hwdata[4]" takes all of that pin's figures.
proc listed {key} {
    foreach entry [dict keys $::expected] {
        if {$key eq $entry || [string first "$entry " $key] == 0} { return $entry }
    }
    return ""
}

puts "abstract $abstract against the release's $release"
puts "items [dict size $old] in the release, [dict size $new] in the ECO"
set unexpected 0
set seen {}
foreach difference $differences {
    lassign $difference key text
    set entry [listed $key]
    if {$entry eq ""} {
        incr unexpected
        puts "not met: $key: $text"
    } else {
        dict set seen $entry 1
        puts "expected: $key: $text ([dict get $expected $entry])"
    }
}
foreach entry [dict keys $expected] {
    if {![dict exists $seen $entry]} { puts "listed, not seen: $entry" }
}
puts "FIGURE abstract_change_differences [llength $differences]"
puts "FIGURE abstract_change_unexpected $unexpected"
if {$unexpected} {
    puts "CHECK FAIL abstract_change"
    exit 1
}
puts "CHECK PASS abstract_change"
