source [file join [file dirname [info script]] .. flow settings.tcl]

set reach 150.0
set faults {}
proc stop {text} {
    puts "CHECK FAIL spare_cells: $text"
    exit 1
}
proc fault {text} {
    lappend ::faults $text
}

# inputs
foreach name {CHECK_DEF CHECK_SPARES} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} { stop "no file in $name" }
}
foreach lef $lefs { read_lef $lef }
if {[catch {read_def $::env(CHECK_DEF)} message]} { stop "$::env(CHECK_DEF) can't be read: $message" }
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the list
set listed {}
set header 0
set number 0
set file [open $::env(CHECK_SPARES)]
foreach line [split [read $file] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {!$header} {
        if {$line ne "name,type,group,x,y,orient"} { stop "line $number of the list is not its header: $line" }
        set header 1
        continue
    }
    set fields [split $line ,]
    lassign $fields name type group x y orient
    if {[llength $fields] != 6 || ![regexp {^spare_\w+$} $name] || ![regexp {^\w+$} $group]
        || ![string is double -strict $x] || ![string is double -strict $y] || $orient ni {R0 MX}} {
        stop "line $number of the list is not understood: $line"
    }
    if {[dict exists $listed $name]} { stop "$name is listed twice" }
    dict set listed $name [list $type $group $x $y $orient]
}
close $file
if {![dict size $listed]} { stop "the list names no spare" }

# spares taken by a change, and the inputs of older cells that it ties, when a list of them is given
set used {}
set tied {}
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
    if {![file isfile $::env(CHECK_SPARES_USED)]} { stop "no file $::env(CHECK_SPARES_USED)" }
    set header 0
    set number 0
    set file [open $::env(CHECK_SPARES_USED)]
    foreach line [split [read $file] \n] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {!$header} {
            if {$line ne "name,type,function"} { stop "line $number of the used list is not its header: $line" }
            set header 1
            continue
        }
        set fields [split $line ,]
        lassign $fields name type function
        if {[llength $fields] != 3 || $name eq "" || ![regexp {^sg13g2_\w+$} $type] || $function eq ""} {
            stop "line $number of the used list is not understood: $line"
        }
        if {[regexp {^tied (\w+)$} $function -> pin]} {
            dict lappend tied $name $pin
            dict set used $name $type
            continue
        }
        if {[dict exists $used $name]} { fault "$name is used twice" }
        if {[dict exists $listed $name]} { fault "$name is both used and free" }
        dict set used $name $type
    }
    close $file
    if {![dict size $used]} { stop "the used list names no cell" }
}

# cells of the used list: every input on a net with a driver, and each tied input on a tie cell
dict for {name type} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fault "$name is not in the layout"
        continue
    }
    if {[[$inst getMaster] getName] ne $type} { fault "$name is a [[$inst getMaster] getName], listed as $type" }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fault "input $pin of $name is on no net"
            continue
        }
        set drivers {}
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { lappend drivers [$other getInst] } }
        if {![llength $drivers] && ![llength [$net getBTerms]]} { fault "input $pin of $name is open ([$net getName])" }
        if {[dict exists $tied $name] && $pin in [dict get $tied $name]
            && ([llength $drivers] != 1 || ![regexp {^sg13g2_tie(hi|lo)$} [[[lindex $drivers 0] getMaster] getName]])} {
            fault "input $pin of $name is not tied"
        }
    }
}

proc is_tie {master} {
    regexp {^sg13g2_tie(hi|lo)$} [$master getName]
}

# each listed cell against the layout
set groups {}
set area 0.0
set ties 0
dict for {name entry} $listed {
    lassign $entry type group x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fault "$name is not in the layout"
        continue
    }
    set master [$inst getMaster]
    if {[$master getName] ne $type} { fault "$name is a [$master getName], listed as $type" }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        fault "$name is not placed ([$inst getPlacementStatus])"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] != round($x * $units) || [$box yMin] != round($y * $units) || [$inst getOrient] ne $orient} {
        fault [format "%s is at (%.3f, %.3f) %s, listed at (%.3f, %.3f) %s" $name \
            [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [$inst getOrient] $x $y $orient]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units) / $units}]
    dict lappend groups $group $inst

    if {[is_tie $master]} {
        incr ties
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            if {[set net [$iterm getNet]] eq "NULL"} {
                fault "tie cell $name drives nothing"
                continue
            }
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                set other [[$load getInst] getName]
                if {[dict exists $tied $other]} continue
                if {![dict exists $listed $other] || [lindex [dict get $listed $other] 1] ne $group} {
                    fault "tie cell $name also drives $other"
                }
            }
        }
        continue
    }

    foreach mterm {SCD SCE} {
        if {[$master findMTerm $mterm] ne "NULL"} { fault "$name is a scan cell" }
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                fault "input $pin of $name is on no net"
                continue
            }
            set drivers {}
            foreach other [$net getITerms] { if {[$other isOutputSignal]} { lappend drivers [$other getInst] } }
            if {[llength [$net getBTerms]] || [llength $drivers] != 1 || ![is_tie [[lindex $drivers 0] getMaster]]} {
                fault "input $pin of $name is not driven by a tie cell alone ([$net getName])"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [llength [$net getBTerms]]
            foreach other [$net getITerms] { if {[$other isInputSignal]} { incr loads } }
            if {$loads} { fault "output $pin of $name drives $loads loads on [$net getName]" }
        }
    }
}

# spares that the list lacks
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![dict exists $listed $name] && ![dict exists $used $name]} {
        fault "$name is in the layout but not in the list"
    }
}

# group contents
set kinds {inverter ^sg13g2_inv_ nand2 ^sg13g2_nand2_ nor2 ^sg13g2_nor2_ and2 ^sg13g2_and2_ or2 ^sg13g2_or2_
    xor2 ^sg13g2_xor2_ mux ^sg13g2_mux2_ buffer ^sg13g2_buf_ flop ^sg13g2_dfrbp_}
set centres {}
dict for {group members} $groups {
    foreach {kind pattern} $kinds {
        set found [llength [lsearch -all -regexp [lmap inst $members { [$inst getMaster] getName }] $pattern]]
        set wanted [expr {$kind eq "inverter" ? 2 : 1}]
        if {$found < $wanted && ![dict size $used]} { fault "group $group holds $found of $wanted $kind" }
    }
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst $members {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# spread
# the farthest point is sought on the lower and upper edge of every row, which is exact to half a row height.
# Along an edge the nearest centre changes only where two centres are equally far, so the ends of the edge
# and those crossings are the only candidates there. Centres further off in y than twice the bound are left
# out, which changes no distance up to twice the bound.
set edges {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set edges [list [$box xMin] [$box yMin] [$box xMax]] 1
    dict set edges [list [$box xMin] [$box yMax] [$box xMax]] 1
}
set worst {0 0 0}
foreach edge [dict keys $edges] {
    lassign $edge x0 y x1
    set near {}
    foreach centre $centres {
        lassign $centre cx cy
        if {abs($cy - $y) <= 2 * $reach * $units} { lappend near $cx [expr {($cy - $y) ** 2}] }
    }
    set candidates [list $x0 $x1]
    foreach {ax ay} $near {
        foreach {bx by} $near {
            if {$bx <= $ax} continue
            set x [expr {($bx * $bx + $by - $ax * $ax - $ay) / (2.0 * ($bx - $ax))}]
            if {$x > $x0 && $x < $x1} { lappend candidates $x }
        }
    }
    foreach x $candidates {
        set nearest Inf
        foreach {cx cy} $near { set nearest [expr {min($nearest, ($x - $cx) ** 2 + $cy)}] }
        if {$nearest > [lindex $worst 0]} { set worst [list $nearest $x $y] }
    }
}
lassign $worst distance x y
set distance [expr {sqrt($distance) / $units}]
if {$distance > $reach} {
    fault [format "the row point (%.1f, %.1f) is %.1f um from the nearest group, more than %.0f um" \
        [expr {$x / $units}] [expr {$y / $units}] $distance $reach]
}

# result
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($units) / $units}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units) / $units}]
}
puts "FIGURE spare_cells [expr {[dict size $listed] - $ties}]"
puts "FIGURE spare_tie_cells $ties"
puts "FIGURE spare_groups [dict size $groups]"
if {[dict size $used]} { puts "FIGURE spare_cells_used [expr {[dict size $used] - [dict size $tied]}]" }
puts [format "FIGURE spare_area_um2 %.1f" $area]
puts [format "FIGURE spare_cell_fraction_pct %.2f" [expr {100 * $area / $cell_area}]]
puts [format "FIGURE spare_core_fraction_pct %.2f" [expr {100 * $area / $core_area}]]
puts [format "FIGURE spare_worst_distance_um %.1f" $distance]
foreach text [lrange $faults 0 19] { puts "CHECK FAIL spare_cells: $text" }
if {[llength $faults] > 20} { puts "CHECK FAIL spare_cells: [llength $faults] faults in all" }
if {[llength $faults]} { exit 1 }
puts "CHECK PASS spare_cells"
