source [file join [file dirname [info script]] settings.tcl]
open_stage 2_1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
array set twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# each flop is replaced by its scan twin under the same name. Until the chains are stitched, the scan
# data pin reads the flop's own output, which keeps the function whatever scan_en does.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists twin($master)]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] $net }
    }
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin($master)] $name]
    if {$region ne "NULL"} { $region addInst $inst }
    foreach {pin net} $nets { [$inst findITerm $pin] connect $net }
    set q [dict get $nets Q]
    [$inst findITerm SCD] connect $q
    [$inst findITerm SCE] connect $scan_en
    incr swapped
}
puts "scan swap: $swapped flops"

save_stage 2_2_scan_swap
