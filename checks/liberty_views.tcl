set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top ocotillo_xcvr
proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }
set views [setting CHECK_VIEWS build/views]
set route [setting CHECK_ROUTE build/route]
set out [setting CHECK_OUT build/checks/liberty_views]
set side [setting CHECK_SIDE ""]

# read conditions
# no port driver and ideal pin clocks at 0 ns slew, as the views are written. Data inputs switch at 0.06 ns,
# about what an sg13g2_buf_4 gives into a port at the slow corner, so both table axes are interpolated.
set data_slew 0.06
set load 0.010

# a view agrees when every arc is within 15 ps of flat timing. That covers interpolation in the tables, and
# the port nets, whose wire the view folds into tables read at one port slew and load. The heaviest of them
# (scan_in at 0.1 pF, haddr at 13 fF) came within 13 ps at every slew tried.
set tolerance 0.015

set modes {func_full func_half scan_shift}
set corners {slow fast}
set corner_files {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}

# port groups: name, direction, domain, ports
set groups {
    packetizer_in input core {pkt_data* pkt_valid pkt_last}
    packetizer_out output core {pkt_ready pkt_rate_half}
    stream_out output core {rx_data* rx_valid rx_last rx_error rx_rate_half}
    samples_in input receive {fe_samples*}
    transmit_out output core {fe_tx_bits*}
    rate_select_out output core {fe_rate_half}
    decisions_out output receive {fe_decisions* fe_errors*}
    bus_in input bus {hsel hwrite hready haddr* htrans* hsize* hwdata* hresetn}
    bus_out output bus {hrdata* hreadyout hresp irq}
    core_reset input core {rst_core_n}
    receive_reset input receive {rst_rx_n}
    core_scan_in input core {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
    receive_scan_in input receive {scan_in[4] scan_in[5] scan_in[6]}
    bus_scan_in input bus {scan_in[7]}
    scan_out output core {scan_out*}
}

# each domain's pin clock, then the clocks that capture or launch its ports
proc domain_clocks {mode domain} {
    if {$mode eq "scan_shift"} { return pll_full }
    set rate [expr {$mode eq "func_full" ? "full" : "half"}]
    dict get [list core [list pll_$rate core_clk] receive [list cdr_$rate rx_clk] bus hclk] $domain
}

proc side_file {mode corner side} { return $::out/${mode}_${corner}_$side.txt }

# ports of each group as the design has them
proc group_ports {direction patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            if {[get_property $port direction] eq $direction} { lappend names [get_full_name $port] }
        }
    }
    return $names
}

proc worst_slack {args} {
    with_output_to_variable text {report_checks {*}$args -format slack_only -digits 5}
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {^\S+\s+(-?[0-9.]+)$} [string trim $line] -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

# setup and hold of each input against its pin clock edge, and clock-to-output of each output, both edges.
# With input delays of 0 and no uncertainty, setup is the period less the slack and hold the negative slack.
proc measure {mode file} {
    foreach {group direction domain patterns} $::groups {
        set pin_clock [lindex [domain_clocks $mode $domain] 0]
        foreach port [group_ports input $patterns] { set_input_delay 0 -clock $pin_clock [get_ports $port] }
    }
    set results [open $file w]
    foreach {group direction domain patterns} $::groups {
        set clocks [domain_clocks $mode $domain]
        set pin_clock [lindex $clocks 0]
        set period [get_property [get_clocks $pin_clock] period]
        set capture [get_clocks -quiet $clocks]
        foreach port [group_ports $direction $patterns] {
            if {$direction eq "input"} {
                foreach edge {rise fall} {
                    set slack [worst_slack -${edge}_from [get_ports $port] -to $capture -path_delay max]
                    if {$slack ne ""} {
                        puts $results "$group $port setup_$edge [format %.5f [expr {$period - $slack}]]"
                    }
                    set slack [worst_slack -${edge}_from [get_ports $port] -to $capture -path_delay min]
                    if {$slack ne ""} { puts $results "$group $port hold_$edge [format %.5f [expr {-$slack}]]" }
                }
                continue
            }
            with_output_to_variable text {report_arrival -digits 5 [get_ports $port]}
            set found {}
            foreach line [split $text \n] {
                if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} {
                    continue
                }
                if {$clock ni $clocks} continue
                foreach {name value} [list early_rise $rise_early late_rise $rise_late early_fall $fall_early late_fall $fall_late] {
                    if {![string is double -strict $value]} continue
                    set better [expr {[string match early* $name] ? "min" : "max"}]
                    if {[dict exists $found $name]} { set value [tcl::mathfunc::$better [dict get $found $name] $value] }
                    dict set found $name $value
                }
            }
            dict for {name value} $found { puts $results "$group $port $name [format %.5f $value]" }
        }
    }
    puts $results "end"
    close $results
}

proc read_conditions {} {
    set clocks [get_ports {pll_full pll_half cdr_full cdr_half hclk}]
    set_input_transition 0 $clocks
    set_input_transition $::data_slew [all_inputs -no_clocks]
    set_load $::load [all_outputs]
    set_clock_uncertainty 0 [all_clocks]
}

# flat timing of the routed layout, from the parasitics that the views are written from
if {$side eq "flat"} {
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    lassign [dict get $corner_files $corner] cell_corner sram_corner
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $pdk/sg13g2_sram/lef/$sram.lef
    read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
    read_liberty $pdk/sg13g2_sram/lib/${sram}_$sram_corner.lib
    read_db $route/6_final.odb
    source $platform/setRC.tcl

    # the port drivers and budgets stay out, as they do when the views are written
    proc set_driving_cell {args} {}
    rename set_input_delay budget_input_delay
    proc set_input_delay {args} {}
    rename set_output_delay budget_output_delay
    proc set_output_delay {args} {}

    # the resets and the scan inputs of the functional modes are bounded without clock latency, which no
    # Liberty arc can hold. The view carries their clocked check instead, so flat timing drops the bound too.
    rename set_max_delay bound_max_delay
    proc set_max_delay {args} {
        set from [lsearch -exact $args -from]
        if {$from >= 0} {
            set names [lmap object [lindex $args $from+1] { get_full_name $object }]
            if {[llength [lsearch -all -regexp $names {^(rst_core_n|rst_rx_n|scan_in\[[0-9]+\])$}]]} return
        }
        bound_max_delay {*}$args
    }
    set ::clock_tree_built 1
    read_sdc constraints/$mode[setting CHECK_GRADE ""].sdc
    foreach command {set_input_delay set_output_delay set_max_delay} {
        rename $command {}
    }
    rename budget_input_delay set_input_delay
    rename budget_output_delay set_output_delay
    rename bound_max_delay set_max_delay
    if {[info exists ::env(CHECK_PARASITICS)]} {
        read_spef [glob $::env(CHECK_PARASITICS)/*${corner}*.spef]
    } else {
        read_spef $route/6_final.spef
    }
    read_conditions

    # wrapper and pin clocks for the view's session
    set wrapper [open $out/${mode}_${corner}_wrapper.v w]
    set widths {}
    set directions {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set bit -1
        regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
        dict set directions $name [string tolower [$bterm getIoType]]
        if {![dict exists $widths $name] || [dict get $widths $name] < $bit + 1} { dict set widths $name [expr {$bit + 1}] }
    }
    set names [lsort [dict keys $widths]]
    puts $wrapper "module view_wrapper ([join $names {, }]);"
    foreach name $names {
        set width [dict get $widths $name]
        puts $wrapper "  [dict get $directions $name] [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
    }
    puts $wrapper "  $top u_view ([join [lmap name $names { string cat ".$name" "($name)" }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    set clocks [open $out/${mode}_${corner}_clocks.sdc w]
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} continue
        set waveform [lmap time [$clock waveform] { format %.4f [expr {$time * 1e9}] }]
        puts $clocks "create_clock -name [get_name $clock] -period [get_property $clock period] -waveform {$waveform} \[get_ports [get_full_name [get_property $clock sources]]\]"
    }
    close $clocks

    measure $mode [side_file $mode $corner flat]
    exit 0
}

# the view as the one cell of a wrapper, with the pin clocks and derates of the flat session
if {$side eq "view"} {
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    read_liberty $views/${top}_${mode}_$corner.lib
    read_verilog $out/${mode}_${corner}_wrapper.v
    link_design view_wrapper
    source $out/${mode}_${corner}_clocks.sdc
    set_clock_transition 0 [all_clocks]
    set_propagated_clock [all_clocks]
    foreach line [split [read [open constraints/clocks.sdc]] \n] {
        if {[string match set_timing_derate* $line]} { eval $line }
    }
    read_conditions
    measure $mode [side_file $mode $corner view]
    exit 0
}

# arcs of a view that the groups do not compare, by port and clock
proc other_arcs {file mode} {
    set own {}
    foreach {group direction domain patterns} $::groups {
        foreach pattern $patterns { lappend own $pattern [lindex [domain_clocks $mode $domain] 0] }
    }
    set pin ""
    set others {}
    foreach line [split [read [open $file]] \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
        if {![regexp {related_pin : "([^"]+)"} $line -> clock] || $pin eq $clock} continue
        set matched 0
        foreach {pattern pin_clock} $own {
            if {($pattern eq $pin || [string match $pattern $pin]) && $clock eq $pin_clock} { set matched 1 }
        }
        if {!$matched} { dict set others "[regsub {\[[0-9]+\]$} $pin {}] to $clock" 1 }
    }
    return [dict keys $others]
}

# both sessions for every mode and corner, then the comparison
if {![info exists ::env(LAYOUT)]} {
    puts "CHECK FAIL liberty_views: no command for the router's timer (LAYOUT)"
    exit 1
}
file delete -force $out
file mkdir $out
set faults {}
set rows {}
foreach mode $modes {
    foreach corner $corners {
        set view $views/${top}_${mode}_$corner.lib
        if {![file exists $view]} {
            lappend faults "$mode $corner: no view $view"
            continue
        }
        set values {}
        foreach side {flat view} {
            set log $out/${mode}_${corner}_$side.log
            set failed [catch {exec env CHECK_SIDE=$side CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_OUT=$out \
                CHECK_VIEWS=$views CHECK_ROUTE=$route {*}$::env(LAYOUT) [info script] >& $log}]
            set file [side_file $mode $corner $side]
            if {$failed || ![file exists $file] || [lindex [split [string trim [read [open $file]]] \n] end] ne "end"} {
                lappend faults "$mode $corner: the $side session did not finish, see $log"
                continue
            }
            foreach line [split [string trim [read [open $file]]] \n] {
                if {$line eq "end"} continue
                lassign $line group port quantity value
                dict set values $group $port $quantity $side $value
            }
        }
        if {[llength $faults] && [string match "$mode $corner:*" [lindex $faults end]]} continue

        foreach {group direction domain patterns} $groups {
            if {![dict exists $values $group]} continue
            set kinds [expr {$direction eq "input" ? {setup hold} : {late early}}]
            foreach kind $kinds {
                set worst {flat "" view ""}
                set widest 0.0
                set count 0
                dict for {port quantities} [dict get $values $group] {
                    foreach edge {rise fall} {
                        if {![dict exists $quantities ${kind}_$edge]} continue
                        set pair [dict get $quantities ${kind}_$edge]
                        if {![dict exists $pair flat]} {
                            lappend faults "$mode $corner $port ${kind}_$edge: the view has an arc that flat timing lacks"
                            continue
                        }
                        if {![dict exists $pair view]} {
                            lappend faults "$mode $corner $port ${kind}_$edge: the view has no arc"
                            continue
                        }
                        incr count
                        set better [expr {$kind eq "early" ? "min" : "max"}]
                        foreach side {flat view} {
                            set value [dict get $pair $side]
                            set held [dict get $worst $side]
                            dict set worst $side [expr {$held eq "" ? $value : [tcl::mathfunc::$better $held $value]}]
                        }
                        set difference [expr {[dict get $pair view] - [dict get $pair flat]}]
                        if {abs($difference) > abs($widest)} { set widest $difference }
                        if {abs($difference) > $tolerance} {
                            lappend faults [format "%s %s %s %s_%s: view %.3f, flat %.3f, %+.3f ns" $mode $corner \
                                $port $kind $edge [dict get $pair view] [dict get $pair flat] $difference]
                        }
                    }
                }
                if {!$count} continue
                set quantity [dict get {setup setup hold hold late clock_to_output_max early clock_to_output_min} $kind]
                lappend rows [format "%-10s %-5s %-16s %-20s %8.3f %8.3f %+8.3f %5d" $mode $corner $group $quantity \
                    [dict get $worst view] [dict get $worst flat] $widest $count]
            }
        }
        set others [other_arcs $view $mode]
        if {[llength $others]} { puts "$mode $corner, arcs not compared: [join $others {, }]" }
    }
}

set table [open $out/liberty_views.txt w]
set parasitics [expr {[info exists ::env(CHECK_PARASITICS)] ? "$::env(CHECK_PARASITICS)/*CORNER*.spef" : "6_final.spef"}]
puts $table "views $views against flat timing of $route/6_final.odb and $parasitics"
puts $table "data inputs at $data_slew ns, clock pins ideal at 0 ns, outputs at [expr {$load * 1000}] fF, tolerance $tolerance ns"
puts $table "worst value of each group, and the widest difference of one arc (view less flat), in ns"
puts $table [format "%-10s %-5s %-16s %-20s %8s %8s %8s %5s" mode corner group quantity view flat diff arcs]
foreach row $rows { puts $table $row }
close $table
puts [read [open $out/liberty_views.txt]]
foreach fault $faults { puts "not met: $fault" }
puts "FIGURE liberty_view_misses [llength $faults]"
if {[llength $faults]} {
    puts "CHECK FAIL liberty_views"
    exit 1
}
puts "CHECK PASS liberty_views"
