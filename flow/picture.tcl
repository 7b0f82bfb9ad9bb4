source [file join [file dirname [info script]] settings.tcl]

foreach lef $lefs { read_lef $lef }
read_def $::env(FLOW_DEF)

# rails and the lower metals hide the placement, so only the straps are drawn.
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 Via4} {
    lappend options -display_option [list "Layers/$layer" false]
}
set width 1600
if {[info exists ::env(FLOW_IMAGE_WIDTH)]} { set width $::env(FLOW_IMAGE_WIDTH) }
save_image -width $width {*}$options $::env(FLOW_IMAGE)
