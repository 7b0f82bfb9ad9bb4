source flow/settings.tcl

foreach lef $lefs { read_lef $lef }
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]

# the new cells of the patch, highlighted over the area that holds them
set names {}
foreach line [split [read [open $::env(ECO_PATCH)]] \n] {
    if {[lindex $line 0] eq "eco_cell"} { lappend names [lindex $line 1] }
}
set cells [lmap name $names { $block findInst $name }]
set xs {}
set ys {}
foreach inst $cells {
    if {$inst eq "NULL"} { error "picture: a new cell is missing from the layout" }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
set unit [$block getDefUnits]
set margin [expr {40 * $unit}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($unit)}] \
    [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($unit)}] \
    [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($unit)}] \
    [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($unit)}]]
gui::clear_highlights -1
foreach inst $cells { gui::highlight_inst [$inst getName] 1 }

set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 Via1 Via2 Via3 Via4 TopVia1} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -area $area -width 1400 {*}$options $::env(FLOW_IMAGE)
