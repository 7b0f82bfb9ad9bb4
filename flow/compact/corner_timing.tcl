source [file join [file dirname [info script]] .. route_settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
set timing_mode $::env(TIMING_MODE)
set timing_corner $::env(TIMING_CORNER)
set timing_build $::env(TIMING_BUILD)
set layout [expr {[info exists ::env(TIMING_DEF)] ? $::env(TIMING_DEF) : "$route_build/6_final.def"}]
file mkdir $timing_build

# one mode and corner a session, as sign-off times them
# with other scenes loaded, the port budgets' reference register is chosen against their clock arrivals too.
# The session runs in OpenROAD, on the routed DEF with OpenROAD's own extraction, for two reasons seen on the
# compact layout. The router's timer gives an input or output delay set against a reference pin no credit for
# the clock path that it shares with the register, which read func_full hold 76 ps under sign-off. The
# router's extraction, even calibrated, left slow-corner setup up to 34 ps off on single paths.
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_names $timing_corner] cell_corner sram_corner
set corner_libs [list $platform/lib/sg13g2_stdcell_$cell_corner.lib $pdk/sg13g2_sram/lib/${sram}_$sram_corner.lib]
foreach lef $lefs { read_lef $lef }
foreach lib $corner_libs { read_liberty $lib }
read_def $layout

# nominal extraction, once for all sessions of a layout
set nominal $timing_build/nominal.spef
if {![file exists $nominal]} {
    set tech [ord::get_db_tech]
    dict for {via ohms} [lef_via_resistance] { [$tech findLayer $via] setResistance $ohms }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $nominal.new
    file rename $nominal.new $nominal
}

# wires before constraints, so that the port budgets find the mean clock arrival of the routed tree
set scene ${timing_mode}_$timing_corner
scale_spef $nominal $timing_corner $timing_build/$scene.spef 1.0
read_spef $timing_build/$scene.spef

set ::clock_tree_built 1
utl::redirectStringBegin
read_sdc constraints/$timing_mode$grade.sdc
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[regexp {WARNING STA-[0-9]+[^\n]*} $messages found]} { error "constraints, $timing_mode: $found" }

set setup [worst_slack max]
set hold [worst_slack min]
set row [open $timing_build/$scene.txt w]
puts $row "$timing_mode $timing_corner $setup $hold"
close $row
puts "$scene: setup $setup ns, hold $hold ns"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3

# worst setup and hold through each output of the cells of a list, for a change on the layout
if {[info exists ::env(TIMING_THROUGH)]} {
    set list [open $::env(TIMING_THROUGH)]
    set through [open $timing_build/${scene}_through.txt w]
    foreach line [split [read $list] \n] {
        set name [lindex [split $line ,] 0]
        if {![string match spare_* $name]} continue
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            if {[get_nets -quiet -of_objects $pin] eq ""} continue
            set slacks {}
            foreach side {max min} {
                set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
                lappend slacks [expr {[llength $paths] ? [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]] : "untimed"}]
            }
            puts $through "[get_full_name $pin] [join $slacks { }]"
        }
    }
    close $list
    close $through
}

# table of every mode and corner timed so far
set table [open $timing_build/corner_timing.txt w]
puts $table [format "%-10s %-6s %8s %8s" mode corner setup hold]
foreach mode $modes {
    foreach corner {slow typ fast} {
        set file $timing_build/${mode}_$corner.txt
        if {[file exists $file]} {
            set in [open $file]
            lassign [read $in] - - setup hold
            close $in
        } else {
            lassign {"not run" "not run"} setup hold
        }
        puts $table [format "%-10s %-6s %8s %8s" $mode $corner $setup $hold]
    }
}
close $table
