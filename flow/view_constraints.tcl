source [file join [file dirname [info script]] route_settings.tcl]
set view_mode $::env(VIEW_MODE)
set view_corner $::env(VIEW_CORNER)
set views_build $::env(VIEWS_BUILD)
set parasitics $::env(VIEW_SPEF)
set view_corners {slow fast}

foreach lef $lefs { read_lef $lef }
if {$view_corner eq "slow"} {
    set corner_libs $libs
} else {
    set corner_libs $fast_libs
}
foreach lib $corner_libs { read_liberty $lib }
read_db $route_build/6_final.odb
read_spef $parasitics

# record the constraint commands
# every command that the constraint files give is kept with its file and line, so that the written file
# carries the comments above it. The files are sourced rather than read for the same reason, because the
# reader gives a command no file. Calls from the port budget helper are run but not kept.
namespace eval record { variable calls {} }
set constraint_folder [file normalize constraints]
set recorded {create_clock create_generated_clock set_case_analysis set_clock_uncertainty set_clock_latency
    set_clock_transition set_clock_groups set_clock_sense set_clock_gating_check set_propagated_clock
    set_timing_derate set_max_fanout set_max_transition set_max_capacitance set_driving_cell set_input_transition
    set_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing set_sense set_logic_zero set_logic_one}
foreach command $recorded {
    rename ::$command ::record::$command
    proc ::$command {args} [format {
        set caller [info frame -1]
        if {[dict get $caller type] eq "source"} {
            set file [file normalize [dict get $caller file]]
            if {[file dirname $file] eq $::constraint_folder} {
                lappend ::record::calls [list %1$s $file [dict get $caller line] $args]
            }
        }
        uplevel 1 [list ::record::%1$s {*}$args]
    } $command]
}

set ::clock_tree_built 1
source constraints/$view_mode$grade.sdc
read_spef $parasitics

# object lists as queries
set bus_widths {}
foreach port [get_ports *] {
    if {[regexp {^(.*)\[[0-9]+\]$} [get_full_name $port] -> base]} { dict incr bus_widths $base }
}

proc query {objects} {
    if {![llength $objects]} { return {} }
    set names {}
    foreach object $objects {
        if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $object -> type]} { return {} }
        dict lappend names $type [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
    }
    set parts {}
    dict for {type members} $names {
        set command [dict get {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets} $type]
        if {$type eq "Port"} { set members [whole_buses $members] }
        set members [lsort -dictionary -unique $members]
        if {[llength $members] == 1 && [regexp {^[A-Za-z0-9_./]+$} $members]} {
            lappend parts "\[$command $members\]"
        } else {
            lappend parts "\[$command {[join $members]}\]"
        }
    }
    if {[llength $parts] == 1} { return [lindex $parts 0] }
    return "\[concat [join $parts]\]"
}

# every bit of a bus is written as one pattern
proc whole_buses {names} {
    set bits {}
    set kept {}
    foreach name $names {
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> base]} { dict lappend bits $base $name } else { lappend kept $name }
    }
    dict for {base members} $bits {
        if {[llength [lsort -unique $members]] == [dict get $::bus_widths $base]} {
            lappend kept "$base\[*\]"
        } else {
            lappend kept {*}$members
        }
    }
    return $kept
}

proc number {value} {
    set text [format %.6f $value]
    regsub {0+$} $text {} text
    regsub {\.$} $text {} text
    if {$text eq "-0"} { set text 0 }
    return $text
}

proc command_text {command arguments} {
    set words [list $command]
    foreach argument $arguments {
        if {$argument eq $::top} {
            lappend words {[current_design]}
            continue
        }
        set objects [query $argument]
        lappend words [expr {$objects eq "" ? [list $argument] : $objects}]
    }
    return [join $words]
}

# comments of the constraint files
proc file_lines {file} {
    if {![info exists ::file_text($file)]} {
        set channel [open $file]
        set ::file_text($file) [split [read $channel] \n]
        close $channel
    }
    return $::file_text($file)
}

proc is_comment {text} { regexp {^\s*#} $text }
proc is_blank {text} { regexp {^\s*$} $text }

# comment block right above a line, as {first last}
proc block_above {file line} {
    set lines [file_lines $file]
    set last [expr {$line - 1}]
    set first $last
    while {$first >= 1 && [is_comment [lindex $lines $first-1]]} { incr first -1 }
    incr first
    if {$first > $last} { return {} }
    return [list $first $last]
}

proc paragraph_start {file line} {
    set lines [file_lines $file]
    set first [expr {$line - 1}]
    while {$first >= 1 && ![is_blank [lindex $lines $first-1]]} { incr first -1 }
    return [incr first]
}

# comment block that opens the paragraph of a line
proc paragraph_block {file line} {
    set lines [file_lines $file]
    set first [paragraph_start $file $line]
    set last [expr {$first - 1}]
    while {$last + 1 < $line && [is_comment [lindex $lines $last]]} { incr last }
    if {$last < $first} { return {} }
    return [list $first $last]
}

# explanations at the top level of a file between two lines, which stand above variables rather than commands.
# Bare labels carry no period and are left out.
proc explanations {file from to} {
    global commanded
    set lines [file_lines $file]
    set found {}
    set line [expr {$from + 1}]
    while {$line < $to} {
        if {[regexp {^#} [lindex $lines $line-1]]} {
            set first $line
            while {$line < $to && [regexp {^#} [lindex $lines $line-1]]} { incr line }
            set block [list $first [expr {$line - 1}]]
            set explained [expr {[string first . [join [lrange $lines $first-1 $line-2]]] >= 0}]
            set paragraph [paragraph_start $file $first]
            if {$explained && ![info exists commanded($file,$paragraph)]} { lappend found $block }
        } else {
            incr line
        }
    }
    return $found
}

# writes the comments that belong before a recorded command, each once a section
proc comments {section file line indent} {
    upvar #0 ::emitted_$section emitted ::last_line_$section last
    if {![info exists last($file)]} { set last($file) 0 }
    set blocks {}
    set paragraph [paragraph_block $file $line]
    set start [expr {[llength $paragraph] ? [lindex $paragraph 0] : $line}]
    lappend blocks {*}[explanations $file $last($file) $start]
    if {[llength $paragraph]} { lappend blocks $paragraph }
    set above [block_above $file $line]
    if {[llength $above]} { lappend blocks $above }
    set last($file) $line
    set text ""
    foreach block $blocks {
        if {[info exists emitted($file,$block)]} continue
        set emitted($file,$block) 1
        foreach comment [lrange [file_lines $file] [lindex $block 0]-1 [lindex $block 1]-1] {
            append text "$indent[string trim $comment]\n"
        }
    }
    return $text
}

# clock arrival at a register's clock pin, early and late, for the rising edge
proc arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}

# worst path to an output
proc worst_end {port side} {
    set worst ""
    foreach end [sta::find_timing_paths -to $port -path_delay $side -group_path_count 1] {
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    return $worst
}

# the output delay that gives the same requirement without the reference register. The reference pin also
# earns the common path credit of the tree that the output's register shares with it, which a plain delay
# does not, so that credit is taken into the delay. A path delay that ignores clock latency never reads the
# reference, and keeps the delay as given.
proc output_delay {port side delay early late} {
    set end [worst_end $port $side]
    if {$end ne "" && [$end is_path_delay]} { return $delay }
    set credit [expr {$end eq "" ? 0.0 : abs([$end crpr]) * 1e9}]
    if {$side eq "max"} {
        return [expr {$delay - $early - $credit}]
    }
    return [expr {$delay - $late + $credit}]
}

# port delays at this corner
# a budget against the mean arrival becomes a delay from the clock's edge at its source pin, by the
# reference register's arrival: late for the latest input, early for the earliest output requirement.
proc port_delays {command arguments} {
    set clock ""
    set reference ""
    set sides {}
    set flags {}
    set positional {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        switch -- $word {
            -clock { set clock [lindex $arguments [incr at]] }
            -reference_pin { set reference [lindex $arguments [incr at]] }
            -max - -min { lappend sides $word }
            -add_delay { lappend flags $word }
            default {
                if {[string match -* $word] && ![string is double $word]} {
                    error "$command: $word is not written as a plain delay"
                }
                lappend positional $word
            }
        }
    }
    lassign $positional delay ports
    if {[string match _*_p_Clock $clock]} { set clock [get_name $clock] }
    if {![llength $sides]} { set sides {-max -min} }
    lassign [arrival $reference $clock] early late
    set text ""
    foreach side $sides {
        set groups {}
        foreach port $ports {
            if {$command eq "set_input_delay"} {
                set value [expr {$delay + ($side eq "-max" ? $late : $early)}]
            } else {
                set value [output_delay $port [string range $side 1 end] $delay $early $late]
            }
            dict lappend groups [number $value] $port
        }
        foreach value [lsort -real [dict keys $groups]] {
            append text "[command_text $command [list -clock $clock $side $value -source_latency_included \
                {*}$flags [dict get $groups $value]]]\n"
        }
    }
    return $text
}

# write this corner's part
set clock_commands {create_clock create_generated_clock}
set last_clock 0
set index 0
foreach call $record::calls {
    lassign $call command file line
    incr index
    if {$command in $clock_commands} { set last_clock $index }
    set commanded($file,[paragraph_start $file $line]) 1
}
set common ""
set ports ""
set index 0
foreach call $record::calls {
    lassign $call command file line arguments
    incr index
    if {$command in {set_input_delay set_output_delay} && "-reference_pin" in $arguments} {
        append ports [comments ports $file $line "    "]
        append ports [string map {\n "\n    "} "    [string trimright [port_delays $command $arguments]]"]\n
        continue
    }
    append common [comments common $file $line ""]
    append common [command_text $command $arguments]\n
    if {$index == $last_clock} {
        append common "# the clock tree is built, so every clock is propagated\n"
        append common "set_propagated_clock \[all_clocks\]\n"
    }
}

set target $views_build/${top}_$view_mode.sdc
set channel [open $target.$view_corner w]
puts $channel [list $common $ports]
close $channel

# join the corners once every part is written
set waiting {}
foreach corner $view_corners {
    if {![file exists $target.$corner]} { lappend waiting $corner }
}
if {[llength $waiting]} {
    puts "constraints: $view_mode waits for the [join $waiting { and }] corner"
} else {
    set parts {}
    foreach corner $view_corners {
        set channel [open $target.$corner]
        dict set parts $corner [read $channel]
        close $channel
    }
    set common [lindex [dict get $parts slow] 0]
    foreach corner $view_corners {
        if {[lindex [dict get $parts $corner] 0] ne $common} {
            error "constraints: $view_mode has other commands at the $corner corner than at the slow one"
        }
    }

    set text $common
    append text "\n# port delays\n"
    append text "# the budgets count from the mean clock arrival at the port registers, which differs by corner. Each delay\n"
    append text "# here counts from its clock's edge at the source pin and holds that corner's tree insertion, so set corner\n"
    append text "# to slow or fast before this file is read.\n"
    append text "if \{!\[info exists ::corner\]\} \{\n"
    append text "    error \"set corner to slow or fast before reading the constraints\"\n"
    append text "\}\n"
    set keyword if
    foreach corner $view_corners {
        append text "$keyword \{\$::corner eq \"$corner\"\} \{\n"
        append text [lindex [dict get $parts $corner] 1]
        set keyword "\} elseif"
    }
    append text "\} else \{\n"
    append text "    error \"no port delays for corner \$::corner\"\n"
    append text "\}\n"
    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
    foreach corner $view_corners { file delete $target.$corner }
    puts "constraints: wrote $target"
}
