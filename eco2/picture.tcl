source flow/settings.tcl

foreach lef $lefs { read_lef $lef }
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]

# the spares that revision 2.1 uses and the nets routed again, over the area that holds them
set cells {}
foreach line [lrange [split [read [open $::env(ECO_USED)]] \n] 2 end] {
    set name [lindex [split $line ,] 0]
    if {[string match spare_* $name]} { lappend cells [$block findInst $name] }
}
set nets {}
foreach name [split [read [open $::env(ECO_NETS)]] \n] {
    if {$name ne ""} { lappend nets [$block findNet $name] }
}
set xs {}
set ys {}
foreach inst $cells {
    if {$inst eq "NULL"} { error "picture: a spare of the list is missing from the layout" }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
set unit [$block getDefUnits]
set margin [expr {60 * $unit}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($unit)}] \
    [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($unit)}] \
    [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($unit)}] \
    [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($unit)}]]
gui::clear_highlights -1
foreach net $nets {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { gui::highlight_net [$net getName] 0 }
}
foreach inst $cells { gui::highlight_inst [$inst getName] 1 }

set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 Via1 Via2 Via3 Via4 TopVia1} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -area $area -width 1400 {*}$options $::env(FLOW_IMAGE)
