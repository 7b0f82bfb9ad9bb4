set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top ocotillo_xcvr
set abstract [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "build/views/$top.lef"}]
set route [expr {[info exists ::env(CHECK_ROUTE)] ? $::env(CHECK_ROUTE) : "build/route"}]
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set strap_layer TopMetal1
set chip_layer TopMetal2
# antenna areas are written with six decimals
set area_tolerance 0.000002

proc fail {message} {
    puts "CHECK FAIL abstract: $message"
    exit 1
}

foreach file [list $abstract $route/6_final.odb] {
    if {![file exists $file]} { fail "no $file" }
}

# abstract: outline, pins with their shapes and antenna areas, obstructions
set pins {}
set obstructions {}
set size {}
set origin {0 0}
set section ""
set macro ""
set layer ""
set text [open $abstract]
while {[gets $text line] >= 0} {
    set words [regexp -inline -all {\S+} [string map {";" " "} $line]]
    switch -- [lindex $words 0] {
        MACRO { set macro [lindex $words 1] }
        SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
        ORIGIN { set origin [lrange $words 1 2] }
        PIN {
            set section pin
            set pin [lindex $words 1]
            dict set pins $pin {direction "" use SIGNAL shapes {} gate 0.0 diff 0.0 gate_given 0 diff_given 0}
        }
        OBS { set section obstruction }
        DIRECTION { if {$section eq "pin"} { dict set pins $pin direction [lindex $words 1] } }
        USE { if {$section eq "pin"} { dict set pins $pin use [lindex $words 1] } }
        ANTENNAGATEAREA {
            dict set pins $pin gate [expr {[dict get $pins $pin gate] + [lindex $words 1]}]
            dict set pins $pin gate_given 1
        }
        ANTENNADIFFAREA {
            dict set pins $pin diff [expr {[dict get $pins $pin diff] + [lindex $words 1]}]
            dict set pins $pin diff_given 1
        }
        LAYER { set layer [lindex $words 1] }
        RECT {
            set box [lmap value [lrange $words 1 4] { expr {round($value * 1000)} }]
            if {$section eq "pin"} {
                dict set pins $pin shapes [concat [dict get $pins $pin shapes] [list [list $layer {*}$box]]]
            } elseif {$section eq "obstruction"} {
                dict lappend obstructions $layer $box
            }
        }
        END { if {[lindex $words 1] eq $macro} { set section "" } }
    }
}
close $text
if {$macro ne $top || [llength $size] != 2} { fail "$abstract holds no macro $top with a size" }

# routed layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/$sram.lef
read_db $route/6_final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
if {$units != 1000} { fail "the layout counts $units units a micron, where the comparison assumes 1000" }
set die [$block getDieArea]
set faults {}

# area of a box that the union of some rectangles covers, over a grid of their edges
proc covered {box rects} {
    lassign $box x0 y0 x1 y1
    set clipped {}
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach rect $rects {
        lassign $rect a b c d
        set a [expr {max($a, $x0)}]
        set b [expr {max($b, $y0)}]
        set c [expr {min($c, $x1)}]
        set d [expr {min($d, $y1)}]
        if {$a >= $c || $b >= $d} continue
        lappend clipped [list $a $b $c $d]
        lappend xs $a $c
        lappend ys $b $d
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set left [lindex $xs $i]
        set right [lindex $xs $i+1]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set bottom [lindex $ys $j]
            set upper [lindex $ys $j+1]
            foreach rect $clipped {
                lassign $rect a b c d
                if {$a <= $left && $c >= $right && $b <= $bottom && $d >= $upper} {
                    incr area [expr {($right - $left) * ($upper - $bottom)}]
                    break
                }
            }
        }
    }
    return $area
}

# outline
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set lef_size [lmap value $size { expr {round($value * 1000)} }]
if {$lef_size ne [list $width $height]} {
    lappend faults "outline: abstract [join $size { by }] um, layout [expr {$width / 1000.0}] by [expr {$height / 1000.0}] um"
}
if {[$die xMin] != 0 || [$die yMin] != 0 || [lmap value $origin { expr {double($value)} }] ne {0.0 0.0}} {
    lappend faults "outline: die origin ([$die xMin] [$die yMin]) or abstract origin ($origin) is not 0 0"
}

# pins: direction, use, every shape with its layer
set shapes_compared 0
set layout_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lappend layout_pins $name
    if {![dict exists $pins $name]} {
        lappend faults "pin $name: not in the abstract"
        continue
    }
    set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU FEEDTHRU} [$bterm getIoType]]
    if {[dict get $pins $name direction] ne $direction} {
        lappend faults "pin $name: direction [dict get $pins $name direction] in the abstract, $direction in the layout"
    }
    set use [dict get {SIGNAL SIGNAL POWER POWER GROUND GROUND CLOCK CLOCK RESET SIGNAL ANALOG ANALOG} [$bterm getSigType]]
    if {[dict get $pins $name use] ne $use} {
        lappend faults "pin $name: use [dict get $pins $name use] in the abstract, $use in the layout"
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set shapes [lsort $shapes]
    set written [lsort [dict get $pins $name shapes]]
    incr shapes_compared [llength $shapes]
    if {$shapes ne $written} {
        set missing [lmap shape $shapes { if {$shape in $written} continue; set shape }]
        set extra [lmap shape $written { if {$shape in $shapes} continue; set shape }]
        lappend faults "pin $name: [llength $written] shapes in the abstract, [llength $shapes] in the layout;\
            layout only: [lrange $missing 0 2], abstract only: [lrange $extra 0 2]"
    }
}
foreach name [dict keys $pins] {
    if {$name ni $layout_pins} { lappend faults "pin $name: not in the layout" }
}

# antenna areas that the layout puts on each signal pin's net: gates of the cells' inputs, and diffusion of
# the driver and of any antenna diode
set antenna_compared 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK RESET}} continue
    set name [$bterm getName]
    if {![dict exists $pins $name]} continue
    set gate 0.0
    set diff 0.0
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            foreach {area layer} [join [$mterm getDiffArea]] { set diff [expr {$diff + $area}] }
            set model [$mterm getDefaultAntennaModel]
            if {$model ne "NULL"} {
                foreach {area layer} [join [$model getGateArea]] { set gate [expr {$gate + $area}] }
            }
        }
    }
    foreach {kind expected} [list gate $gate diff $diff] {
        set written [dict get $pins $name $kind]
        set label [dict get {gate ANTENNAGATEAREA diff ANTENNADIFFAREA} $kind]
        if {$expected > 0 && ![dict get $pins $name ${kind}_given]} {
            lappend faults [format "antenna %s: no %s, the layout has %.4f um2" $name $label $expected]
        } elseif {abs($written - $expected) > $area_tolerance} {
            lappend faults [format "antenna %s: %s %.4f um2 in the abstract, %.4f um2 in the layout" $name $label $written $expected]
        }
        if {$expected > 0} { incr antenna_compared }
    }
}

# obstructions: whole die on the signal layers, every supply strap on TopMetal1, nothing for the chip's layer
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set die_area [expr {$width * $height}]
foreach layer $blocked_layers {
    set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set area [covered $die_box $rects]
    if {$area != $die_area} {
        lappend faults [format "obstruction %s: covers %.1f%% of the die" $layer [expr {100.0 * $area / $die_area}]]
    }
}
set strap_rects [expr {[dict exists $obstructions $strap_layer] ? [dict get $obstructions $strap_layer] : {}}]
dict for {name pin} $pins {
    foreach shape [dict get $pin shapes] {
        if {[lindex $shape 0] eq $strap_layer} { lappend strap_rects [lrange $shape 1 4] }
    }
}
set straps 0
set uncovered 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq "NULL"} continue
            set layer [[$box getTechLayer] getName]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$layer eq $chip_layer} { lappend faults "layout: [$net getName] has a $chip_layer wire at $rect" }
            if {$layer ne $strap_layer} continue
            incr straps
            set area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
            if {[covered $rect $strap_rects] != $area} {
                if {[incr uncovered] <= 5} { lappend faults "obstruction $strap_layer: strap of [$net getName] at $rect is open" }
            }
        }
    }
}
if {$uncovered > 5} { lappend faults "obstruction $strap_layer: [expr {$uncovered - 5}] more straps are open" }
if {!$straps} { lappend faults "layout: no $strap_layer straps" }
if {[dict exists $obstructions $chip_layer]} { lappend faults "obstruction $chip_layer: the chip's layer is blocked" }
dict for {name pin} $pins {
    foreach shape [dict get $pin shapes] {
        if {[lindex $shape 0] eq $chip_layer} { lappend faults "pin $name: a shape on $chip_layer" }
    }
}
foreach layer [dict keys $obstructions] {
    if {$layer ni [concat $blocked_layers $strap_layer $chip_layer]} {
        lappend faults "obstruction $layer: not expected"
    }
}

puts "abstract $abstract against $route/6_final.odb"
puts [format "outline %.2f by %.2f um" [expr {$width / 1000.0}] [expr {$height / 1000.0}]]
puts "pins [dict size $pins] in the abstract, [llength $layout_pins] in the layout, $shapes_compared shapes compared"
puts "antenna areas compared $antenna_compared"
puts "obstructions on [join [lsort [dict keys $obstructions]] {, }], $straps $strap_layer straps checked"
puts "FIGURE abstract_pins [dict size $pins]"
puts "FIGURE abstract_misses [llength $faults]"
foreach fault $faults { puts "not met: $fault" }
if {[llength $faults]} {
    puts "CHECK FAIL abstract"
    exit 1
}
puts "CHECK PASS abstract"
