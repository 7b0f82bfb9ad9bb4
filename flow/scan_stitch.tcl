source [file join [file dirname [info script]] settings.tcl]
open_stage 3_1_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# flops by domain
set clock_domain {}
dict for {domain clocks} $scan_clocks {
    foreach clock $clocks { dict set clock_domain $clock $domain }
}
set flops {}
set tails {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set name [$inst getName]
    set clocks [get_property [get_pins -of_objects [get_cells $name] -filter "name == CLK"] clocks]
    if {[llength $clocks] != 1} {
        error "scan: $name has [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    set domain [dict get $clock_domain $clock]
    lassign [$inst getLocation] x y
    if {$clock in $tree_clocks} {
        dict lappend flops $domain [list $inst $x $y]
    } else {
        dict lappend tails $domain [list $inst $name]
    }
}

# order by location
# a domain's flops are cut into as many upright strips as it has chains, and each strip is walked as a
# snake in bands of ten rows, so neighbours in a chain are neighbours on the die.
proc snake {items} {
    set band [expr {10 * $::row_height}]
    set order {}
    set rows {}
    foreach item $items { dict lappend rows [expr {[lindex $item 2] / $band}] $item }
    set east 1
    foreach row [lsort -integer [dict keys $rows]] {
        set line [lsort -integer -index 1 [dict get $rows $row]]
        if {!$east} { set line [lreverse $line] }
        lappend order {*}$line
        set east [expr {!$east}]
    }
    return $order
}

set chains {}
dict for {domain count} $scan_chains {
    set members [lsort -integer -index 1 [dict get $flops $domain]]
    set tail [lsort -index 1 [expr {[dict exists $tails $domain] ? [dict get $tails $domain] : {}}]]
    set total [expr {[llength $members] + [llength $tail]}]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set size [expr {($total * ($chain + 1)) / $count - ($total * $chain) / $count}]
        if {$chain == $count - 1} {
            set size [expr {$size - [llength $tail]}]
        }
        set strip [lrange $members $start [expr {$start + $size - 1}]]
        incr start $size
        set order [lmap item [snake $strip] { lindex $item 0 }]
        if {$chain == $count - 1} {
            lappend order {*}[lmap item $tail { lindex $item 0 }]
        }
        lappend chains [list $domain $order]
    }
}

# a chain must not end on a synchronizer's first stage
set fixed {}
foreach entry $chains {
    lassign $entry domain order
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [regexp $first_stage [[lindex $order $last] getName]]} { incr last -1 }
    set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]
    lappend fixed [list $domain $order]
}
set chains $fixed

# stitch
# scan_out is scan_en AND the chain's last Q, so it stays 0 in the functional modes.
set scan_en [[[lindex [dict get $flops core] 0 0] findITerm SCE] getNet]
set and2 [$db findMaster sg13g2_and2_1]

# synthesis drives each constant scan_out through a port buffer from a tie cell. The buffer stays, and the
# tie goes once nothing reads it.
proc port_driver {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {![info exists driver] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "scan: $name is not driven by a buffer"
    }
    return $driver
}
proc drop_if_unread {net} {
    set readers 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr readers } }
    if {$readers || [llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
}
set index 0
foreach entry $chains {
    lassign $entry domain order
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $order {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    set gate [odb::dbInst_create $block $and2 "scan_out_gate_$index"]
    [$gate findITerm A] connect $scan_en
    [$gate findITerm B] connect $previous
    set tail [odb::dbNet_create $block "scan_tail_$index"]
    [$gate findITerm X] connect $tail
    set driver [port_driver "scan_out\[$index\]"]
    set source [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $tail
    drop_if_unread $source
    set last [lindex $order end]
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED
    puts [format "scan: chain %d, %s, %d flops, ends on %s" $index $domain [llength $order] [$last getName]]
    incr index
}

# scan_in ports drive nothing until now, so they get their buffers here
for {set index 0} {$index < [llength $chains]} {incr index} {
    insert_buffer -net "scan_in\[$index\]" -buffer_cell sg13g2_buf_1 -buffer_name scan_in_buffer_$index \
        -net_name scan_in_$index
}
global_connect

save_stage 3_2_scan_stitch
write_verilog $build/3_2_scan_stitch.v
