source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lef $lefs { read_lef $lef }
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set faults 0
proc fault {text} {
    if {[incr ::faults] <= 25} { puts "FAIL $text" }
}
proc um {value} { expr {$value / double($::units)} }

# settings
# the release and its compact derivative differ in utilization and in the turn of the SRAM rows
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "release"}]
set wanted_utilization [dict get {release 0.53 compact 0.62} $variant]
set row_turns [dict get {release {R0 R0 R0 R0} compact {R0 MX R0 MX}} $variant]
if {$utilization != $wanted_utilization} { fault "starting utilization is $utilization, not $wanted_utilization" }
if {$aspect != 1.6} { fault "aspect ratio is $aspect, not 1.6" }
if {$signal_layers ne "Metal1-Metal5" || $clock_layers ne "Metal1-Metal5"} {
    fault "routing layers are $signal_layers and $clock_layers, not Metal1-Metal5"
}
if {[dict get $scan_chains core] != 4 || [dict get $scan_chains rx] != 3 || [dict get $scan_chains bus] != 1} {
    fault "scan chains per domain are $scan_chains"
}

# core and utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {abs($core_width / $core_height - 1.6) > 0.01} {
    fault [format "core is %.1f by %.1f um, not 1.6:1" $core_width $core_height]
}
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        lappend cells $inst
    }
}
set macro_area [expr {[llength $macros] * [um [[[lindex $macros 0] getMaster] getWidth]] \
    * [um [[[lindex $macros 0] getMaster] getHeight]]}]
set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "utilization %.1f%%" [expr {100 * $used}]]
lassign [dict get {release {0.50 0.70} compact {0.58 0.80}} $variant] least most
if {$used < $least || $used > $most} {
    fault [format "utilization %.1f%% is outside %.0f to %.0f%%" [expr {100 * $used}] [expr {100 * $least}] [expr {100 * $most}]]
}

# macros
if {[llength $macros] != 8} { fault "[llength $macros] SRAMs, not 8" }
set tops {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { fault "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "$name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { fault "$name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fault "$name overlaps [$other getName]"
        }
    }
    dict incr tops [$box yMax]
    set halo [expr {round($macro_halo * $units)}]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set area [$cell getBBox]
        if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
            fault "[$cell getName] lies in the keep-out of $name"
        }
    }
}
if {[dict size $tops] != 4 || abs([lindex [lsort -integer [dict keys $tops]] end] - [$core yMax]) > 10} {
    fault "the SRAMs do not form four rows hanging from the north edge"
}

# pins face a channel: south in the release, and in the derivative each pair of rows faces the channel between
set tops_down [lsort -integer -decreasing [dict keys $tops]]
foreach inst $macros {
    set row [lsearch $tops_down [[$inst getBBox] yMax]]
    set turn [lindex $row_turns $row]
    if {[$inst getOrient] ne $turn} {
        fault "[$inst getName] is turned [$inst getOrient], not $turn, so its pins do not face its channel"
    }
}
set block_east [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] xMax }]]
set block_west [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] xMin }]]

# clock roots
set roots_east [expr {$block_west + round($roots_width * $units)}]
set roots_north [expr {[$core yMin] + round($roots_height * $units)}]
foreach inst $cells {
    set name [$inst getName]
    if {![llength [lmap pattern $clock_roots { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $block_west || [$box xMax] > $roots_east || [$box yMin] < [$core yMin] || [$box yMax] > $roots_north} {
        fault "$name lies outside the clock roots"
    }
}

# pins
set die [$block getDieArea]
proc side {term} {
    set die [[ord::get_db_block] getDieArea]
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y <= [$die yMin] + 1000} { return [list south $x $y] }
    if {$y >= [$die yMax] - 1000} { return [list north $x $y] }
    if {$x <= [$die xMin] + 1000} { return [list west $x $y] }
    return [list east $x $y]
}
set lanes {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    lassign [side $term] edge x y
    switch -regexp -matchvar match $name {
        {^pkt_} { set want west }
        {^rx_} { set want east }
        {^(fe_|pll_|cdr_)} { set want south }
        default { set want north }
    }
    if {$edge ne $want} {
        fault "$name is on the $edge edge, not $want"
        continue
    }
    if {$want eq "north" && $x < $block_east} { fault "$name lies west of the SRAM block's east edge" }
    foreach box [[lindex [$term getBPins] 0] getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > 5} { fault "$name is above Metal5" }
    }
    if {[regexp {^fe_samples\[([0-9]+)\]} $name -> bit]} { dict lappend lanes [expr {$bit / 6}] $x }
    if {[regexp {^fe_decisions\[([0-9]+)\]} $name -> bit]} { dict lappend lanes [expr {$bit / 2}] $x }
    if {[regexp {^fe_errors\[([0-9]+)\]} $name -> bit]} { dict lappend lanes $bit $x }
}
for {set lane 1} {$lane < 8} {incr lane} {
    set previous [tcl::mathfunc::max {*}[dict get $lanes [expr {$lane - 1}]]]
    if {[tcl::mathfunc::min {*}[dict get $lanes $lane]] <= $previous} { fault "lane $lane pins are not east of lane [expr {$lane - 1}]" }
}

# pin order
# each edge keeps the order of a reference layout, release 1.0's for the derivative
proc edge_order {pins} {
    set order {}
    foreach edge {south north west east} {
        set along [lsort -real -index 1 [lmap pin $pins {
            lassign $pin name side x y
            if {$side ne $edge} continue
            list $name [expr {$edge in {south north} ? $x : $y}]
        }]]
        dict set order $edge [lmap pin $along { lindex $pin 0 }]
    }
    return $order
}
if {[info exists ::env(CHECK_ORDER_DEF)]} {
    set reference {}
    set file [open $::env(CHECK_ORDER_DEF)]
    set text [read $file]
    close $file
    if {![regexp {\nDIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $text -> rx0 ry0 rx1 ry1]} {
        fault "no die area in $::env(CHECK_ORDER_DEF)"
    }
    set name ""
    set signal 0
    foreach line [split $text \n] {
        if {[regexp {^    - (\S+) \+ NET } $line -> name]} { set signal [string match {*USE SIGNAL*} $line] }
        if {$signal && [regexp {\+ (?:FIXED|PLACED) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> x y] && [string match {*;} $line]} {
            set side [expr {$y <= $ry0 + 1000 ? "south" : $y >= $ry1 - 1000 ? "north" : $x <= $rx0 + 1000 ? "west" : "east"}]
            lappend reference [list $name $side $x $y]
            set signal 0
        }
        if {[string match "END PINS*" $line]} break
    }
    if {![llength $reference]} { fault "no signal pins in $::env(CHECK_ORDER_DEF)" }
    set placed {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        lappend placed [list [$term getName] {*}[side $term]]
    }
    set wanted [edge_order $reference]
    set found [edge_order $placed]
    foreach edge {south north west east} {
        if {[dict get $found $edge] ne [dict get $wanted $edge]} {
            fault "the $edge edge's pins are not in the reference order"
        } else {
            puts "$edge edge: [llength [dict get $found $edge]] pins in the reference order"
        }
    }
}

# supply wires
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} { fault "[$net getName] has a wire on TopMetal2" }
        }
    }
}

# scan chains
# each chain is followed from its scan_in buffer through the scan data pins. A flop's domain is the clock
# root found by walking back from its clock pin through buffers, inverters and clock gates.
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return none }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} { return [$cell getName] }
        set input [expr {[regexp {gcp} $master] ? "CLK" : "A"}]
        set net [[$cell findITerm $input] getNet]
    }
    return none
}
set roots {
    u_clocking.u_core_test_mux.u_mux core u_clocking.u_pll_half_test_mux.u_mux core pll_full core
    u_clocking.u_rx_test_mux.u_mux rx u_clocking.u_cdr_full_test_mux.u_mux rx u_clocking.u_cdr_half_test_mux.u_mux rx
    u_clocking.u_hclk_test_mux.u_mux bus
}
# the loads of a net and the ports that it drives, seen through buffers and inverter pairs
proc repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_} $master]} { return 0 }
    if {[regexp {^sg13g2_inv_} $master]} { return 1 }
    return ""
}
proc fanout_of {net} {
    set loads {}
    set ports {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        foreach term [$net getBTerms] { if {!$inverted} { lappend ports [$term getName] } }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set flip [repeater $inst]
            if {$flip eq ""} {
                if {!$inverted} { lappend loads $iterm }
            } else {
                set out [$inst findITerm [expr {$flip ? "Y" : "X"}]]
                lappend nets [$out getNet] [expr {$inverted ^ $flip}]
            }
        }
    }
    return [list $loads $ports]
}
proc loads_of {net} { lindex [fanout_of $net] 0 }
proc ports_of {net} { lindex [fanout_of $net] 1 }
proc source_of {net} {
    set inverted 0
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set flip [repeater [$driver getInst]]
        if {$flip eq ""} { return "" }
        set inverted [expr {$inverted ^ $flip}]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [expr {$inverted ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

set chain_count 0
set scanned 0
set lengths {}
foreach term [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]} [$term getName] -> index]} continue
    incr chain_count
    set net [$term getNet]
    set length 0
    set domains {}
    set last ""
    set gate ""
    while {$length < 100000} {
        set next [lmap iterm [loads_of $net] {
            if {[[$iterm getMTerm] getName] ne "SCD"} continue
            $iterm getInst
        }]
        if {[llength $next] != 1} {
            foreach iterm [loads_of $net] {
                if {[string match sg13g2_and2_* [[[$iterm getInst] getMaster] getName]]} { set gate [$iterm getInst] }
            }
            if {[llength $next] > 1} { fault "chain $index forks after [expr {$last eq {} ? {scan_in} : [$last getName]}]" }
            break
        }
        set next [lindex $next 0]
        incr length
        set root [clock_root $next]
        if {![dict exists $roots $root]} {
            fault "chain $index: [$next getName] is clocked from $root"
        } else {
            dict set domains [dict get $roots $root] 1
        }
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    incr scanned $length
    if {[dict size $domains] != 1} { fault "chain $index spans the domains [dict keys $domains]" }
    dict lappend lengths [lindex [dict keys $domains] 0] $length
    if {$last eq ""} {
        fault "chain $index holds no flop"
        continue
    }
    if {[regexp $first_stage [$last getName]]} { fault "chain $index ends on the synchronizer stage [$last getName]" }
    if {$gate eq "" || [source_of [[$gate findITerm A] getNet]] ne "scan_en"
        || [lindex [ports_of [[$gate findITerm X] getNet]] 0] ne "scan_out\[$index\]"} {
        fault "scan_out\[$index\] is not scan_en AND the chain's last flop"
    }
    puts "chain $index: [lindex [dict keys $domains] 0], $length flops, ends on [$last getName]"
}
if {$chain_count != 8} { fault "$chain_count scan chains, not 8" }
# spare flops stay off the chains
set flops 0
set spares 0
foreach inst $cells {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm GATE] ne "NULL"} continue
    if {[string match spare_* [$inst getName]]} {
        if {[$inst findITerm SCD] ne "NULL"} { fault "spare [$inst getName] is a scan flop" }
        incr spares
        continue
    }
    incr flops
}
if {$spares} { puts "$spares spare flops off the chains" }
if {$scanned != $flops} { fault "$scanned of $flops flops are on a chain" }
dict for {domain list} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
    if {$spread > 1} { fault "$domain chains are unbalanced: $list" }
}

if {$faults} {
    puts "flow check: $faults faults"
    exit 1
}
puts "flow check: pass"
