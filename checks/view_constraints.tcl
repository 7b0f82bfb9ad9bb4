set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top ocotillo_xcvr
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set views build/views
set route build/route
set out build/checks/view_constraints
foreach {name variable} {CHECK_VIEWS views CHECK_ROUTE route CHECK_OUT out} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}
file mkdir $out

# slack may differ by at most 1 ps at any endpoint. The port delays are written to 1e-6 ns, so the two
# constraint sets are expected to agree to that.
set tolerance 0.001

proc fail {text} {
    puts "CHECK FAIL view_constraints $::mode $::corner: $text"
    exit 1
}

set corner_files [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $corner_files $corner]} { fail "unknown corner $corner" }
lassign [dict get $corner_files $corner] cell_corner sram_corner
set parasitics $views/${top}_$corner.spef
set netlist $views/$top.v
set handoff $views/${top}_$mode.sdc
set figures $out/${mode}_${corner}_project.txt
foreach file [list $parasitics $netlist $handoff] {
    if {![file exists $file]} { fail "no $file" }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $pdk/sg13g2_sram/lib/${sram}_$sram_corner.lib

# the project's constraints on the routed layout, as sign-off reads them: the port budgets measure the tree
# during the reading, so the parasitics come first and are read again after the loads are set.
# The hand-off constraints are read in a fresh session with the views alone.
if {$side eq "project"} {
    if {![file exists $route/6_final.odb]} { fail "no $route/6_final.odb" }
    read_db $route/6_final.odb
    read_spef $parasitics
    set ::clock_tree_built 1
    # the mode files of a faster grade carry a suffix (func_full_156.sdc)
    set grade [expr {[info exists ::env(CHECK_GRADE)] ? $::env(CHECK_GRADE) : ""}]
    if {[catch { read_sdc constraints/$mode$grade.sdc } message]} { fail "project constraints: $message" }
    set_propagated_clock [all_clocks]
    read_spef $parasitics
} elseif {$side eq "hand-off"} {
    read_verilog $netlist
    link_design $top
    set ::corner $corner
    if {[catch { read_sdc $handoff } message]} { fail "$handoff: $message" }
    read_spef $parasitics
} else {
    fail "unknown side $side"
}

# worst slack and the slack of every endpoint, in ns
proc slacks {path_side} {
    set found {}
    foreach end [sta::find_timing_paths -path_delay $path_side -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_full_name [$end pin]]
        set slack [expr {[$end slack] * 1e9}]
        if {![dict exists $found $pin] || $slack < [dict get $found $pin]} { dict set found $pin $slack }
    }
    return $found
}

set measured {}
foreach path_side {max min} {
    dict set measured $path_side worst [expr {[sta::worst_slack_cmd $path_side] * 1e9}]
    dict set measured $path_side ends [slacks $path_side]
}

if {$side eq "project"} {
    set channel [open $figures w]
    puts $channel $measured
    close $channel
    puts "project figures of $mode at the $corner corner: $figures"
    exit 0
}

if {![file exists $figures]} { fail "no project figures in $figures" }
set channel [open $figures]
set project [read $channel]
close $channel

set misses {}
set rows {}
foreach path_side {max min} check {setup hold} {
    set ours [dict get $project $path_side worst]
    set theirs [dict get $measured $path_side worst]
    set difference [expr {$theirs - $ours}]
    lappend rows [format "  %-18s %10.6f %10.6f %10.6f" "worst $check" $ours $theirs $difference]
    if {abs($difference) > $tolerance} { lappend misses "worst $check differs by [format %.6f $difference] ns" }
    puts "FIGURE view_${check}_slack_${mode}_${corner}_ns [format %.6f $theirs]"

    set expected [dict get $project $path_side ends]
    set found [dict get $measured $path_side ends]
    set over 0
    set largest 0.0
    dict for {pin slack} $expected {
        if {![dict exists $found $pin]} {
            lappend misses "$check at $pin: not timed by the hand-off constraints"
            incr over
            continue
        }
        set gap [expr {abs([dict get $found $pin] - $slack)}]
        set largest [expr {max($largest, $gap)}]
        if {$gap > $tolerance} {
            incr over
            lappend misses [format "%s at %s: %.6f ns, hand-off %.6f ns" $check $pin $slack [dict get $found $pin]]
        }
    }
    dict for {pin slack} $found {
        if {![dict exists $expected $pin]} {
            incr over
            lappend misses "$check at $pin: timed only by the hand-off constraints"
        }
    }
    lappend rows [format "  %-18s %10d %10d   %d over, largest %.6f" "$check endpoints" \
        [dict size $expected] [dict size $found] $over $largest]
}

puts "hand-off constraints against the project's, $mode at the $corner corner (ns, tolerance $tolerance)"
puts [format "  %-18s %10s %10s %10s" "" project hand-off difference]
foreach row $rows { puts $row }
foreach miss [lrange $misses 0 19] { puts "not met: $miss" }
if {[llength $misses] > 20} { puts "not met: [expr {[llength $misses] - 20}] more" }
if {[llength $misses]} { fail "[llength $misses] differences" }
puts "CHECK PASS view_constraints $mode $corner"
