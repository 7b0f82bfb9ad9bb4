# extraction as sign-off reads it
# the router's own extraction differs from sign-off's, and tools/extraction.tcl says which of its engines comes
# closest. The estimates keep the engine that the router starts with.
source [file join [file dirname [info script]] .. .. tools extraction.tcl]
set extraction_rules $platform/rcx_patterns.rules
set extraction_corners {slow 1.12 typ 1.0 fast 0.88}

# that extraction still reads 1.0 % more capacitance in all than sign-off on release 1.0's routed layout (279.4
# against 276.6 pF), so every corner's unit is scaled down by the same ratio.
set extraction_calibration 0.990

# via resistance of the technology LEF, in ohms a cut
# the platform's wire script sets 2 ohms a cut for estimates, and extraction would take that too.
proc lef_via_resistance {} {
    set lef [open [lindex $::lefs 0]]
    set found {}
    set layer ""
    set cut 0
    foreach line [split [read $lef] \n] {
        set line [string trim $line]
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && $layer ne "" && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set found $layer $ohms
        } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    close $lef
    return $found
}

# nominal extraction, written as SPEF
proc extract_nominal {spef} {
    set tech [ord::get_db_tech]
    dict for {via ohms} [lef_via_resistance] {
        set layer [$tech findLayer $via]
        if {$layer ne "NULL"} { $layer setResistance $ohms }
    }
    extract_like_signoff $::extraction_rules
    write_spef $spef
}

# one corner's SPEF from the nominal one
# sign-off extracts once and scales the capacitance unit of each corner's file, so the same is done here.
proc scale_spef {nominal corner spef {calibration ""}} {
    if {$calibration eq ""} { set calibration $::extraction_calibration }
    set scale [format %.4f [expr {[dict get $::extraction_corners $corner] * $calibration}]]
    set in [open $nominal]
    set text [read $in]
    close $in
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} { error "parasitics: no capacitance unit in $nominal" }
    set out [open $spef w]
    puts -nonewline $out $text
    close $out
}

# extraction of the routed block for every scene of the session
# each scene named MODE_CORNER gets its corner's file. The constraints are read again afterwards, because their
# port budgets count from the register nearest the mean clock arrival, and a register chosen before the wires
# were known was up to 0.1 ns off it.
proc extract_for_timing {} {
    set folder $::route_build
    extract_nominal $folder/parasitics_nominal.spef
    set scenes [lmap scene [sta::scenes] { $scene name }]
    set made {}
    foreach scene $scenes {
        set corner [lindex [split $scene _] end]
        if {![dict exists $::extraction_corners $corner]} { error "parasitics: scene $scene names no corner" }
        if {$corner ni $made} {
            scale_spef $folder/parasitics_nominal.spef $corner $folder/parasitics_$corner.spef
            lappend made $corner
        }
        read_spef -corner $scene $folder/parasitics_$corner.spef
    }
    read_modes
}

# worst slack of the session, in ns to the ps
proc worst_slack {side} {
    utl::redirectStringBegin
    report_checks -path_delay $side -format slack_only -digits 4
    set table [utl::redirectStringEnd]
    set worst ""
    foreach line [split $table \n] {
        if {[regexp {^\S.*\s(-?[0-9.]+)$} [string trim $line] -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} { error "timing: no constrained path" }
    return [format %.3f $worst]
}
