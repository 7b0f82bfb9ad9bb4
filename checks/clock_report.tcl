set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(CHECK_OUT)
set corner slow
if {[info exists ::env(CHECK_CORNER)]} { set corner $::env(CHECK_CORNER) }
set corner_files [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $corner_files $corner]} { error "unknown corner $corner" }
lassign [dict get $corner_files $corner] cell_corner sram_corner

# targets at the slow corner, in ns. The fast corner is reported only.
set core_window {2.0 2.7}
set receive_latest 2.7
set skew_limit 0.6
foreach {name variable} {CHECK_CORE_WINDOW core_window CHECK_RECEIVE_LATEST receive_latest CHECK_SKEW skew_limit} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}
set domains {core core_clk receive rx_clk bus hclk}
set modes {func_full func_half}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/$sram.lef
set libs [list $platform/lib/sg13g2_stdcell_$cell_corner.lib $pdk/sg13g2_sram/lib/${sram}_$sram_corner.lib]
foreach lib $libs { read_liberty $lib }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# modes
foreach mode $modes { set_mode $mode }
foreach mode $modes { define_scene $mode -mode $mode -liberty $libs }

# wires: extracted when the layout is routed, else estimated from the placement. Either must follow the
# scenes, or the later scenes are timed without wires.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
source $platform/setRC.tcl
if {$routed && [info exists ::env(CHECK_PARASITICS)]} {
    # sign-off's extraction of the corner, which reads the slow corner's wires later than the router's rules
    set spef $::env(CHECK_PARASITICS)/$cell_corner.spef
    if {![file exists $spef]} { error "no extraction $spef" }
    read_spef $spef
    puts "wires: $spef"
} elseif {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

# the mode files of a faster grade carry a suffix (func_full_156.sdc)
set ::clock_tree_built 1
set grade [expr {[info exists ::env(CHECK_GRADE)] ? $::env(CHECK_GRADE) : ""}]
foreach mode $modes { read_sdc -mode $mode constraints/$mode$grade.sdc }

# insertion is the nominal arrival from the pin, so the sign-off derates are taken off here. Macro clock pins
# count as sinks of the core tree.
proc window {mode clock} {
    set_mode $mode
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    with_output_to_variable text {report_clock_latency -scenes $mode -clocks $clock -digits 3}
    if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $text -> earliest latest]} {
        return {}
    }
    return [list $earliest $latest]
}

set faults {}
set lines {}
foreach mode $modes {
    foreach {domain clock} $domains {
        set found [window $mode $clock]
        if {![llength $found]} {
            lappend faults "$mode: $clock reaches no sink"
            continue
        }
        lassign $found earliest latest
        set skew [format %.3f [expr {$latest - $earliest}]]
        set target "skew $skew_limit"
        if {$corner ne "slow"} {
            lappend lines [format "%-10s %-8s %8.3f %8.3f %6.3f   %s" $mode $domain $earliest $latest $skew "reported"]
            puts "FIGURE insertion_${domain}_${mode}_${corner}_ns [format %.3f $latest]"
            puts "FIGURE insertion_earliest_${domain}_${mode}_${corner}_ns [format %.3f $earliest]"
            puts "FIGURE skew_${domain}_${mode}_${corner}_ns [format %.3f $skew]"
            continue
        }
        if {$skew > $skew_limit} { lappend faults "$mode: $domain skew $skew ns over $skew_limit" }
        switch $domain {
            core {
                lassign $core_window least most
                set target "$least to $most, $target"
                if {$earliest < $least} { lappend faults "$mode: core insertion $earliest ns under $least" }
                if {$latest > $most} { lappend faults "$mode: core insertion $latest ns over $most" }
            }
            receive {
                set target "at most $receive_latest, $target"
                if {$latest > $receive_latest} {
                    lappend faults "$mode: receive insertion $latest ns over $receive_latest"
                }
            }
        }
        lappend lines [format "%-10s %-8s %8.3f %8.3f %6.3f   %s" $mode $domain $earliest $latest $skew $target]
        puts "FIGURE insertion_${domain}_${mode}_ns [format %.3f $latest]"
        puts "FIGURE insertion_earliest_${domain}_${mode}_ns [format %.3f $earliest]"
        puts "FIGURE skew_${domain}_${mode}_ns [format %.3f $skew]"
    }
}

set report [open $out/clock_report_$corner.txt w]
puts $report "$corner corner, [expr {$routed ? {extracted} : {estimated}}] wires, nominal arrivals from the clock pins (ns)"
puts $report [format "%-10s %-8s %8s %8s %6s   %s" mode domain earliest latest skew target]
foreach line $lines { puts $report $line }
close $report
puts [exec cat $out/clock_report_$corner.txt]

foreach fault $faults { puts "not met: $fault" }
puts [expr {[llength $faults] ? "CHECK FAIL clock_tree" : "CHECK PASS clock_tree"}]
