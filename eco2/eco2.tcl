source flow/route_settings.tcl
set start $::env(ECO_START)

open_built_stage $start/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# spares of release 2.0
set spares {}
set file [open $::env(ECO_SPARES)]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match name,* $line]} continue
    lassign [split $line ,] name type group x y orient
    dict set spares $name [list $type $group $x $y $orient]
}
close $file

# revision 2.1's logic, one spare a line: function, spare kind, pins
# Nets named eco2_* are new. The others are release 2.0's: the synchronized word_lock, ~settled, the write
# strobes of IRQ_STATUS and IRQ_ENABLE, hwdata[5] behind its input buffer, the read decodes of IRQ_STATUS,
# IRQ_ENABLE and ID, the old next state of irq and the old read data of bits 5 and 9.
set change {
    word_lock_last   flop  {D u_cfg_cdc.u_status_sync.stage2\[1\] Q eco2_word_lock_last}
    settled_unlocked nor2  {A _04611_ B u_cfg_cdc.u_status_sync.stage2\[1\] Y eco2_unlocked_settled}
    lock_lost        and2  {A eco2_unlocked_settled B eco2_word_lock_last X eco2_lock_lost}
    clear_n          nand2 {A _04610_ B net84 Y eco2_clear_n}
    status_kept      and2  {A eco2_status B eco2_clear_n X eco2_status_kept}
    status_next      or2   {A eco2_status_kept B eco2_lock_lost X eco2_status_next}
    irq_status_5     flop  {D eco2_status_next Q eco2_status}
    enable_next      mux2  {A0 eco2_enable A1 net84 S _04551_ X eco2_enable_next}
    irq_enable_5     flop  {D eco2_enable_next Q eco2_enable}
    irq_term         and2  {A eco2_status_next B eco2_enable_next X eco2_irq_term}
    irq_next         or2   {A _27886_ B eco2_irq_term X eco2_irq_next}
    enable_read      and2  {A _04542_ B eco2_enable_next X eco2_enable_read}
    interrupt_read   mux2  {A0 eco2_enable_read A1 eco2_status_next S _04609_ X eco2_interrupt_read}
    read_5           or2   {A _04808_ B eco2_interrupt_read X eco2_read_5}
    read_9           or2   {A _04888_ B _04536_ X eco2_read_9}
}

# inputs of release 2.0's cells moved to new nets; "tie" is a spare tie cell's net
# ID bit 8 falls from 1 to 0, so the ID decode leaves that bit's read gate.
set rewired {
    u_ahb_regs.irq$_DFF_PN0_ D eco2_irq_next
    _32469_ B1 eco2_read_5
    _32549_ B1 eco2_read_9
    _32512_ C1 tie
}

set kinds {flop sg13g2_dfrbp_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1
    mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 buffer sg13g2_buf_1 inverter sg13g2_inv_1}

# the interrupt flops' clock leaves and resets
set clock_leaves {}
set resets {}
foreach inst [$block getInsts] {
    if {![string match {u_ahb_regs.irq*} [$inst getName]]} continue
    lappend clock_leaves [[$inst findITerm CLK] getNet]
    lappend resets [[$inst findITerm RESET_B] getNet]
}
if {![llength $clock_leaves]} { error "eco2: no interrupt flops found" }
set clock_suffix [lindex [split [[lindex $clock_leaves 0] getName] _] end-1]
set clock_leaves {}
foreach net [$block getNets] {
    if {[string match "clknet_leaf_*__${clock_suffix}_" [$net getName]]} { lappend clock_leaves $net }
}
set resets [lsort -unique $resets]
puts "eco2: [llength $clock_leaves] leaves of the bus clock, [llength $resets] interrupt resets"

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}
proc on_metal5 {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
        if {[$layer getName] eq "Metal5"} { return 1 }
    }
    return 0
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# each net's fixed ends: release 2.0's driver, and cells rewired to it
set fixed {}
foreach {function kind pins} $change {
    foreach {pin name} $pins {
        if {[string match eco2_* $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco2: no net $name" }
        dict set fixed $name [list [centre [driver $net]]]
    }
}
foreach {name pin target} $rewired {
    if {[$block findInst $name] eq "NULL"} { error "eco2: no cell $name" }
    if {$target ne "tie"} { dict lappend fixed $target [centre [$block findInst $name]] }
}

# wire length of the change: half perimeter of every net that it joins
proc wire_length {chosen} {
    global change fixed spare_centres
    set points $fixed
    foreach {function kind pins} $change {
        if {![dict exists $chosen $function]} continue
        foreach {pin name} $pins { dict lappend points $name [dict get $spare_centres [dict get $chosen $function]] }
    }
    set total 0.0
    dict for {name list} $points {
        set xs [lmap point $list {lindex $point 0}]
        set ys [lmap point $list {lindex $point 1}]
        set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    return $total
}

# spares by distance: each function first on the free spare of its kind that adds least wire, in the order of
# the list, then moved or swapped with another of its kind while the wire gets shorter
set spare_centres {}
dict for {name entry} $spares { dict set spare_centres $name [centre [$block findInst $name]] }
set functions {}
foreach {name kind pins} $change { dict set functions $name [dict get $kinds $kind] }
set chosen {}
dict for {function master} $functions {
    set best ""
    dict for {name entry} $spares {
        if {[lindex $entry 0] ne $master || $name in [dict values $chosen]} continue
        set length [wire_length [dict merge $chosen [list $function $name]]]
        if {$best eq "" || $length < $best_length} {
            set best $name
            set best_length $length
        }
    }
    if {$best eq ""} { error "eco2: no free spare left for $function" }
    dict set chosen $function $best
}
set length [wire_length $chosen]
set improved 1
while {$improved} {
    set improved 0
    dict for {function master} $functions {
        dict for {name entry} $spares {
            if {[lindex $entry 0] ne $master || $name eq [dict get $chosen $function]} continue
            set trial $chosen
            dict for {other spare} $chosen {
                if {$spare eq $name} { dict set trial $other [dict get $chosen $function] }
            }
            dict set trial $function $name
            set trial_length [wire_length $trial]
            if {$trial_length < $length - 0.5 * $units} {
                set chosen $trial
                set length $trial_length
                set improved 1
            }
        }
    }
}
set taken {}
dict for {function spare} $chosen {
    if {[dict exists $taken $spare]} { error "eco2: $spare used twice" }
    dict set taken $spare $function
    [$block findInst $spare] setDoNotTouch 0
    puts [format "eco2: %-16s on %s" $function $spare]
}
puts [format "eco2: %.1f um of wire by half perimeter" [expr {$length / $units}]]

# connections
# a net that only gains pins keeps its wires and gets a branch; one that loses a pin is routed again whole
set touched {}
set lost {}
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco2: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        dict set ::lost [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}
proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

foreach {function kind pins} $change {
    set inst [$block findInst [dict get $chosen $function]]
    foreach {pin name} $pins { connect $inst $pin [net_named $name] }

    # new flops on the nearest bus-clock leaf with room under the fanout limit of 8, and the interrupt reset
    # whose buffer is nearest. A net with wires on Metal5 is passed over, because its new branch would be
    # laid below Metal5 and the router then moves its Metal5 wires too.
    if {$kind eq "flop"} {
        set here [centre $inst]
        foreach {pin nets} [list CLK $clock_leaves RESET_B $resets] {
            set nearest ""
            foreach net $nets {
                if {[loads $net] >= 8 || [on_metal5 $net]} continue
                set far [distance [centre [driver $net]] $here]
                if {$nearest eq "" || $far < $nearest_far} {
                    set nearest $net
                    set nearest_far $far
                }
            }
            if {$nearest eq ""} { error "eco2: no net with room for $function $pin" }
            connect $inst $pin $nearest
            puts [format "eco2: %-16s %-7s on %s, %.1f um from its driver" $function $pin [$nearest getName] \
                [expr {$nearest_far / $units}]]
        }
    }
}

# rewired inputs; a tied input goes to the tie cell of the nearest group with a spare still free
foreach {name pin target} $rewired {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco2: no cell $name" }
    if {$target eq "tie"} {
        set nearest ""
        dict for {spare entry} $spares {
            if {[lindex $entry 0] ne "sg13g2_tielo"} continue
            set tie_net [[[$block findInst $spare] findITerm L_LO] getNet]
            set free 0
            foreach iterm [$tie_net getITerms] {
                if {[$iterm isInputSignal] && ![dict exists $taken [[$iterm getInst] getName]]} { incr free }
            }
            if {!$free || [loads $tie_net] >= 8} continue
            set far [distance [centre [$block findInst $spare]] [centre $inst]]
            if {$nearest eq "" || $far < $nearest_far} {
                set nearest $tie_net
                set nearest_far $far
            }
        }
        set net $nearest
    } else {
        set net [net_named $target]
    }
    connect $inst $pin $net
    puts [format "eco2: %s/%s to %s" $name $pin [$net getName]]
}

# every input of a spare in use is on a net with a driver
dict for {spare function} $taken {
    foreach iterm [[$block findInst $spare] getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [driver $net] eq "NULL"} { error "eco2: input [[$iterm getMTerm] getName] of $spare is open" }
    }
}

# spares used and spares still free, for the spare-cell check of revision 2.1
set used [open $route_build/spares_used.csv w]
puts $used "# generated by eco2/eco2.tcl; spares that revision 2.1 uses, and release 2.0's inputs that it ties"
puts $used "name,type,function"
dict for {spare function} $taken { puts $used "$spare,[lindex [dict get $spares $spare] 0],$function" }
foreach {name pin target} $rewired {
    if {$target eq "tie"} { puts $used "$name,[[[$block findInst $name] getMaster] getName],tied $pin" }
}
close $used
set free [open $route_build/spares.csv w]
puts $free "# generated by eco2/eco2.tcl from flow/compact/spares.csv; spares still free in revision 2.1, lower-left corners in um"
puts $free "name,type,group,x,y,orient"
dict for {name entry} $spares {
    if {[dict exists $taken $name]} continue
    puts $free [join [list $name {*}$entry] ,]
}
close $free

# the nets that lost a pin lose their wires; the router lays them again in a session of its own
set rerouted 0
foreach name [dict keys $lost] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco2: [dict size $taken] spares used, [dict size $touched] nets touched, $rerouted wires destroyed"
set touched_file [open $route_build/nets_touched.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file
set whole_file [open $route_build/nets_whole.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND}} { puts $whole_file $name }
}
close $whole_file
save_route_stage 6_0_patched
