source flow/route_settings.tcl

# a scratch session on the patched layout, in which every net that the change leaves alone is held as special
# wiring. The router then lays only the touched nets and can move no other wire.
foreach lef $lefs { read_lef $lef }
read_def $route_build/6_0_patched.def
set block [ord::get_db_block]

# the touched nets, and neighbours released by an earlier round because their wires stood in the way
set touched {}
foreach list {nets_touched.txt nets_released.txt} {
    if {![file exists $route_build/$list]} continue
    set file [open $route_build/$list]
    foreach name [split [read $file] \n] {
        if {$name ne ""} { dict set touched $name 1 }
    }
    close $file
}

set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net FIXED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { error "eco2: a generated via on [$net getName]" }
            set outline [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$outline xMin]}] \
                [expr {[$shape yMin] - [$outline yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco2: $held nets held as special wiring, [dict size $touched] nets to route"

# the touched nets stay below Metal5, so that Metal5's mask and Via4's are release 2.0's
set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4

# nets laid whole keep twice the spacing on Metal2 to Metal4, since a new wire beside an unchanged path
# added 3 fF and 12 ps to the scan_shift reset path with the plain rule
create_ndr -name eco2_spaced -spacing {Metal2:Metal4 *2}
set file [open $route_build/nets_whole.txt]
foreach name [split [read $file] \n] {
    if {$name ne ""} { assign_ndr -ndr eco2_spaced -net $name }
}
close $file
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -output_drc $route_build/6_1_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal4 \
    -via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal1 \
    -verbose 1

# a neighbour named in a marker that remains is released for the next round
set released {}
set report [open $route_build/6_1_route_drc.rpt]
set markers [read $report]
foreach {- name} [regexp -all -inline {net:(\S+)} $markers] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $touched $name] || [$net getSigType] in {POWER GROUND}} continue
    dict set released $name 1
}
close $report

# a marker against a cell alone releases the held wires that pass within 1.5 um of it, but none with wires on
# Metal5, which the touched nets may not use
proc on_metal5 {net} {
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            set layer [expr {[$box isVia] ? [[$box getTechVia] getTopLayer] : [$box getTechLayer]}]
            if {[$layer getName] eq "Metal5"} { return 1 }
        }
    }
    return 0
}
set units [$block getDbUnitsPerMicron]
set reach [expr {round(1.5 * $units)}]
set boxes {}
foreach {- x0 y0 x1 y1} [regexp -all -inline {srcs: net:\S+ inst:\S+\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $markers] {
    lappend boxes [list [expr {round($x0 * $units) - $reach}] [expr {round($y0 * $units) - $reach}] \
        [expr {round($x1 * $units) + $reach}] [expr {round($y1 * $units) + $reach}]]
}
if {[llength $boxes]} {
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $touched [$net getName]]} continue
        if {[on_metal5 $net]} continue
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                foreach near $boxes {
                    lassign $near x0 y0 x1 y1
                    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                        dict set released [$net getName] 1
                    }
                }
            }
        }
    }
}
if {[dict size $released]} {
    set file [open $route_build/nets_released.txt a]
    puts $file [join [dict keys $released] \n]
    close $file
    puts "eco2: released for the next round: [join [dict keys $released] {, }]"
    file delete $route_build/6_1_touched.def
    exit
}

set left [regexp -all {violation type} $markers]
if {$left} { error "eco2: $left router markers left on the touched nets" }

# only the touched nets' wiring is wanted from this session
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    $net destroySWires
    $net clearSpecial
}
write_def $route_build/6_1_touched.def
