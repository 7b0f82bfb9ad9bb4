set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach 150.0

# group contents, west to east on one row
# each tie cell feeds the inputs up to the next one, at most eight, the fanout limit of the constraints.
# Every input is tied low. The flop is held in reset with its clock low, so its state is known.
set group_cells {
    tie0 sg13g2_tielo nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1
    tie1 sg13g2_tielo xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1 buffer sg13g2_buf_1 inverter0 sg13g2_inv_1
    inverter1 sg13g2_inv_1
    tie2 sg13g2_tielo flop sg13g2_dfrbp_1
}
set group_width 0
foreach {kind master} $group_cells {
    incr group_width [[$db findMaster $master] getWidth]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# free stretches of every row
# SRAMs with their keep-out, cells already placed, placement blockages and regions held for other cells
set halo [expr {round($macro_halo * $units)}]
set obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc cut {stretches x0 x1} {
    set left {}
    foreach stretch $stretches {
        lassign $stretch from to
        if {$x1 <= $from || $x0 >= $to} {
            lappend left $stretch
            continue
        }
        if {$x0 > $from} { lappend left [list $from $x0] }
        if {$x1 < $to} { lappend left [list $x1 $to] }
    }
    return $left
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set stretches [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin]} { set stretches [cut $stretches $x0 $x1] }
    }
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getSpacing] [$row getOrient] $stretches]
}

# the free place nearest to a point, for a group's lower-left corner
proc nearest_place {x y} {
    global rows group_width row_height
    set best {}
    set index 0
    foreach row $rows {
        lassign $row origin row_y row_end step orient stretches
        set dy [expr {$row_y + $row_height / 2.0 - $y}]
        foreach stretch $stretches {
            lassign $stretch from to
            set low [expr {$origin + int(ceil(($from - $origin) / double($step))) * $step}]
            set high [expr {$origin + int(floor(($to - $group_width - $origin) / double($step))) * $step}]
            if {$high < $low} continue
            set at [expr {$origin + round(($x - $group_width / 2.0 - $origin) / double($step)) * $step}]
            set at [expr {min($high, max($low, $at))}]
            set distance [expr {hypot($at + $group_width / 2.0 - $x, $dy)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $index $at $row_y $orient]
            }
        }
        incr index
    }
    if {$best eq ""} { error "spares: no row has room for a group" }
    return $best
}

proc take_place {place} {
    global rows group_width
    lassign $place distance index x
    set row [lindex $rows $index]
    lset rows $index 5 [cut [lindex $row 5] $x [expr {$x + $group_width}]]
}

# the point of the rows farthest from every group centre, and its distance, in database units
# along a row edge the nearest centre changes only where two centres are equally far, so the ends of the
# edge and those crossings are the only candidates. Centres further off in y than twice the reach are
# left out, which changes no distance up to twice the reach.
proc farthest {centres} {
    global rows row_height reach units
    set limit [expr {2 * $reach * $units}]
    set edges {}
    foreach row $rows {
        lassign $row origin y x1
        dict set edges [list $origin $y $x1] 1
        dict set edges [list $origin [expr {$y + $row_height}] $x1] 1
    }
    set worst {0 0 0}
    foreach edge [dict keys $edges] {
        lassign $edge x0 y x1
        set near {}
        foreach centre $centres {
            lassign $centre cx cy
            if {abs($cy - $y) <= $limit} { lappend near $cx [expr {($cy - $y) ** 2}] }
        }
        if {![llength $near]} { return [list Inf $x0 $y] }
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
            foreach {cx cy} $near {
                set nearest [expr {min($nearest, ($x - $cx) ** 2 + $cy)}]
            }
            if {$nearest > [lindex $worst 0]} { set worst [list $nearest $x $y] }
        }
    }
    lset worst 0 [expr {sqrt([lindex $worst 0])}]
    return $worst
}

# group grid
# a grid of equal cells leaves its worst point half a cell diagonal from a group, before the groups move off
# SRAMs and regions onto free rows and leave gaps. Each grid within the reach, and one row denser, is laid out
# with its gaps filled by more groups, and the one with the fewest groups is kept.
proc centres {places} {
    global group_width row_height
    lmap place $places {
        lassign $place distance index x y
        list [expr {$x + $group_width / 2.0}] [expr {$y + $row_height / 2.0}]
    }
}

proc lay_out {columns grid_rows} {
    global rows free core reach units
    set rows $free
    set places {}
    for {set j 0} {$j < $grid_rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {[$core xMin] + ($i + 0.5) * [$core dx] / $columns}]
            set y [expr {[$core yMin] + ($j + 0.5) * [$core dy] / $grid_rows}]
            set place [nearest_place $x $y]
            take_place $place
            lappend places $place
        }
    }
    set worst [farthest [centres $places]]
    while {[lindex $worst 0] > $reach * $units} {
        if {[llength $places] > 2 * $columns * $grid_rows} { error "spares: a $columns by $grid_rows grid leaves gaps" }
        set place [nearest_place [lindex $worst 1] [lindex $worst 2]]
        take_place $place
        lappend places $place
        set worst [farthest [centres $places]]
    }
    return [list $places $worst]
}

set core [$block getCoreArea]
set grids {}
for {set columns 1} {$columns <= 100} {incr columns} {
    set half_width [expr {[$core dx] / 2.0 / $columns}]
    if {$half_width >= $reach * $units} continue
    set grid_rows [expr {int(ceil([$core dy] / 2.0 / sqrt(($reach * $units) ** 2 - $half_width ** 2)))}]
    lappend grids [list $columns $grid_rows] [list $columns [expr {$grid_rows + 1}]]
}
set smallest [tcl::mathfunc::min {*}[lmap grid $grids { expr {[lindex $grid 0] * [lindex $grid 1]} }]]
set free $rows
set best {}
foreach grid $grids {
    lassign $grid columns grid_rows
    if {$columns * $grid_rows > 1.25 * $smallest} continue
    lassign [lay_out $columns $grid_rows] places worst
    puts [format "spares: grid of %d by %d, %d groups, every row within %.1f um" \
        $columns $grid_rows [llength $places] [expr {[lindex $worst 0] / $units}]]
    if {$best eq "" || [llength $places] < [llength [lindex $best 1]]
        || ([llength $places] == [llength [lindex $best 1]] && [lindex $worst 0] < [lindex $best 2 0])} {
        set best [list $grid $places $worst]
    }
}
lassign $best grid places worst
puts "spares: grid of [join $grid { by }] kept, groups added for gaps: [expr {[llength $places] - [lindex $grid 0] * [lindex $grid 1]}]"

# cells
# the supply pins are connected here, because OpenROAD's global connection passes over dont_touch cells
foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType $type
        $net setSpecial
    }
    set supply($type) $net
}
set list [open $build/spares.csv w]
puts $list "# generated by flow/compact/spares.tcl; lower-left corners in um"
puts $list "name,type,group,x,y,orient"
set area 0.0
set count 0
set index 0
foreach place $places {
    lassign $place distance row x y orient
    set group [format g%02d $index]
    foreach {kind master} $group_cells {
        set name spare_${group}_$kind
        set cell [$db findMaster $master]
        set inst [odb::dbInst_create $block $cell $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            switch -- [$iterm getSigType] {
                POWER { $iterm connect $supply(POWER) }
                GROUND { $iterm connect $supply(GROUND) }
                default {
                    if {[$iterm isOutputSignal] && [string match sg13g2_tie* $master]} {
                        set tie [odb::dbNet_create $block spare_${group}_low[string index $kind end]]
                        $iterm connect $tie
                    } elseif {[$iterm isInputSignal]} {
                        $iterm connect $tie
                    }
                }
            }
        }
        # a dont_touch flop stops the clock tree builder, so the flop is left out
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
        puts $list [format "%s,%s,%s,%.3f,%.3f,%s" $name $master $group \
            [expr {$x / double($units)}] [expr {$y / double($units)}] $orient]
        set area [expr {$area + [$cell getWidth] * [$cell getHeight] / double($units) / $units}]
        incr count
        incr x [$cell getWidth]
    }
    incr index
}
close $list

# summary
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($units) / $units}]
}
set core_area [expr {[$core dx] * [$core dy] / double($units) / $units}]
puts [format "spares: %d groups, %d cells with their tie cells, %.1f um2" [llength $places] $count $area]
puts [format "spares: utilization %.2f%% without them, %.2f%% with them (+%.2f%% of the core)" \
    [expr {100 * ($used - $area) / $core_area}] [expr {100 * $used / $core_area}] [expr {100 * $area / $core_area}]]
puts [format "spares: every row within %.1f um of a group centre" [expr {[lindex $worst 0] / $units}]]
