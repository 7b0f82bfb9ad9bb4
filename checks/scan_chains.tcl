set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(CHECK_OUT)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/$sram.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set expected {core 4 rx 3 bus 1}
set buffer {^sg13g2_(buf|dlygate|dlyb)}
set inverter {^sg13g2_inv}
set first_stage {\.stage1(\[[0-9]+\])?\$}
set faults {}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# loads of a net through buffers and inverters, each with the number of inversions on the way
proc loads {net {parity 0}} {
    global buffer inverter
    set result {}
    if {$net eq "NULL"} { return $result }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $buffer $master]} {
            lappend result {*}[loads [output_net $inst] $parity]
        } elseif {[regexp $inverter $master]} {
            lappend result {*}[loads [output_net $inst] [expr {!$parity}]]
        } else {
            lappend result [list pin $iterm $parity]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend result [list port $bterm $parity] }
    }
    return $result
}

# the clock root that drives a pin, through the tree, inverters and clock gates
proc clock_root {iterm} {
    global buffer inverter
    set net [$iterm getNet]
    for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "NULL"} { return "undriven" }
        set master [[$driver getMaster] getName]
        if {[regexp $buffer $master] || [regexp $inverter $master]} {
            set net [input_net $driver A]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set net [input_net $driver CLK]
        } else {
            return [$driver getName]
        }
    }
    return "unknown"
}

proc domain_of {root} {
    switch -regexp -- $root {
        {u_core_test_mux} { return core }
        {u_pll_half_test_mux} { return core }
        {^pll_full$} { return core }
        {u_rx_test_mux} { return rx }
        {u_cdr_(full|half)_test_mux} { return rx }
        {u_hclk_test_mux} { return bus }
        default { return "?$root" }
    }
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# registers
set registers {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
    lappend registers $inst
    if {[$master findMTerm SCD] ne "NULL"} { lappend scan_flops $inst }
}

# walk each chain from its scan_in to its scan_out
set on_chain {}
set chains {}
set domain_count {}
for {set index 0} {$index < 8} {incr index} {
    set input [$block findBTerm "scan_in\[$index\]"]
    if {$input eq "NULL"} {
        lappend faults "no port scan_in\[$index\]"
        continue
    }
    set net [$input getNet]
    set members {}
    set ended 0
    set inverted 0
    while {1} {
        set next {}
        foreach load [loads $net] {
            lassign $load kind object parity
            if {$kind ne "pin"} continue
            if {[[$object getMTerm] getName] eq "SCD"} {
                lappend next [list [$object getInst] $parity]
            } elseif {[string match sg13g2_and2_* [[[$object getInst] getMaster] getName]]} {
                foreach sink [loads [output_net [$object getInst]] $parity] {
                    lassign $sink sink_kind sink_object sink_parity
                    if {$sink_kind eq "port" && [$sink_object getName] eq "scan_out\[$index\]"} {
                        set ended 1
                        set tail_parity $sink_parity
                    }
                }
            }
        }
        if {[llength $next] == 1 && ![dict exists $on_chain [lindex $next 0 0]]} {
            lassign [lindex $next 0] inst parity
            set inverted [expr {$inverted ^ $parity}]
            dict set on_chain $inst $index
            lappend members $inst
            set net [[$inst findITerm Q] getNet]
        } elseif {[llength $next] == 0 && $ended} {
            set inverted [expr {$inverted ^ $tail_parity}]
            break
        } else {
            lappend faults "chain $index breaks after [llength $members] flops ([llength $next] scan inputs follow)"
            break
        }
    }
    if {!$ended} continue

    set domains {}
    foreach inst $members {
        dict incr domains [domain_of [clock_root [$inst findITerm CLK]]]
    }
    set domain [lindex [dict keys $domains] 0]
    if {[dict size $domains] != 1} {
        lappend faults "chain $index mixes domains: $domains"
        set domain mixed
    }
    dict incr domain_count $domain
    set first [plain_name [lindex $members 0]]
    set last [plain_name [lindex $members end]]
    if {[regexp $first_stage $last]} {
        lappend faults "chain $index ends on a synchronizer first stage, $last"
    }
    lappend chains [list $index $domain [llength $members] $inverted $first $last]
}

# every register on a chain, but those that a list keeps out with its reason
set kept_out {}
if {[info exists ::env(CHECK_UNCHAINED)] && $::env(CHECK_UNCHAINED) ne ""} {
    set list_file [open $::env(CHECK_UNCHAINED)]
    foreach line [split [read $list_file] \n] {
        set name [string trim [lindex [split $line #] 0]]
        if {$name ne ""} { dict set kept_out $name 0 }
    }
    close $list_file
}

# spare flops of a spare list stay off the chains too
set spares {}
if {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) ne ""} {
    set list_file [open $::env(CHECK_SPARES)]
    foreach line [split [read $list_file] \n] {
        set fields [split [string trim $line] ,]
        if {[llength $fields] != 6} continue
        set master [[ord::get_db] findMaster [lindex $fields 1]]
        if {$master ne "NULL" && [$master findMTerm CLK] ne "NULL"} { dict set spares [lindex $fields 0] 0 }
    }
    close $list_file
}
set unscanned 0
foreach inst $registers {
    set name [plain_name $inst]
    if {[dict exists $spares $name]} {
        dict set spares $name 1
        if {[dict exists $on_chain $inst]} { lappend faults "spare flop $name is on a chain" }
        continue
    }
    if {[dict exists $kept_out $name]} {
        dict set kept_out $name 1
        if {[dict exists $on_chain $inst]} { lappend faults "$name is listed as kept out but is on a chain" }
        continue
    }
    if {![dict exists $on_chain $inst]} {
        if {$unscanned < 5} { puts "not on a chain: $name" }
        incr unscanned
    }
}
if {$unscanned} { lappend faults "$unscanned registers on no chain" }
dict for {name found} $kept_out {
    if {!$found} { lappend faults "$name is listed as kept out but is no register of the layout" }
}
if {[dict size $kept_out]} { puts "registers kept out of the chains by the list: [dict size $kept_out]" }
dict for {name found} $spares {
    if {!$found} { lappend faults "spare flop $name is listed but is no register of the layout" }
}
if {[dict size $spares]} { puts "spare flops off the chains: [dict size $spares]" }
dict for {domain count} $expected {
    set found [expr {[dict exists $domain_count $domain] ? [dict get $domain_count $domain] : 0}]
    if {$found != $count} { lappend faults "$found chains in the $domain domain, $count expected" }
}

# chain table and lengths for the shift simulation
set table [open $out/chains.txt w]
set lengths [open $out/lengths.f w]
foreach chain $chains {
    lassign $chain index domain length inverted first last
    puts $table [format "%d %s %d %d %s %s" $index $domain $length $inverted $first $last]
    puts $lengths "+length$index=$length +inverted$index=$inverted"
}
close $table
close $lengths

# Every register gets a clock-to-output delay and every other cell none, so that the shift does
# not depend on the order in which the simulator updates flops on one edge.
set sdf [open $out/shift.sdf w]
puts $sdf "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"[$block getName]\")\n (DIVIDER /)\n (TIMESCALE 1ns)"
foreach inst $registers {
    set name [regsub -all {[^A-Za-z0-9_]} [plain_name $inst] {\\&}]
    puts $sdf " (CELL\n  (CELLTYPE \"[[$inst getMaster] getName]\")\n  (INSTANCE $name)"
    puts $sdf "  (DELAY\n   (ABSOLUTE\n    (IOPATH CLK Q (0.100::0.100) (0.100::0.100))\n   )\n  )\n )"
}
puts $sdf ")"
close $sdf

puts "registers [llength $registers], scan flops [llength $scan_flops], chains [llength $chains]"
foreach fault $faults { puts "CHECK FAIL $fault" }
if {[llength $faults] == 0} { puts "CHAINS PASS" }
