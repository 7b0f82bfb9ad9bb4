source [file join [file dirname [info script]] .. settings.tcl]

read_views
read_verilog $build/1_synth.v
link_design $top
read_constraints

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [expr {[$site getWidth] / double($units)}]
set row_height [expr {[$site getHeight] / double($units)}]

# core size
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units) / $units}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set sram_master [[lindex $macros 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($units)}]
set sram_height [expr {[$sram_master getHeight] / double($units)}]
set macro_area [expr {[llength $macros] * $sram_width * $sram_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]

# SRAM block
# two columns of four rows hang from the north edge. The first and second rows face each other across one
# channel with their pins, as do the third and fourth, and the second and third stand back to back. Both
# channels take what the core height leaves above a 340 um receive band, between 40 and 60 um.
set rows_of_macros [expr {[llength $macros] / 2}]
set pairs [expr {$rows_of_macros / 2}]
set stack [expr {$rows_of_macros * $sram_height + ($pairs - 1) * $back_gap}]
set channel [expr {($core_height - $stack - $band_held) / $pairs}]
set channel [expr {min($channel_widest, max($channel_narrowest, $channel))}]
set band [expr {$core_height - $stack - $pairs * $channel}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]
puts [format "floorplan: receive band %.1f um, channels %.1f um" $band $channel]

set x0 $core_margin
set y0 [expr {2 * $row_height}]
set die_right [expr {$core_width + 2 * $x0}]
set die_top [expr {$core_height + 2 * $y0}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_right $die_top] \
    -core_area [list $x0 $y0 [expr {$x0 + $core_width}] [expr {$y0 + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um, %.0f um2" $die_right $die_top [expr {$die_right * $die_top}]]

# tracks
# on the cells' pin grid, as in the release
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros in name order, west to east and north to south, as the address interleave runs
set block_west [expr {$x0 + $transmit_width}]
set block_east [expr {$block_west + 2 * $sram_width + $column_gap}]
set core_top [expr {$y0 + $core_height}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set column [expr {$index % 2}]
    set row [expr {$index / 2}]
    set pair [expr {$row / 2}]
    set x [expr {$block_west + $column * ($sram_width + $column_gap)}]
    set y [expr {$core_top - ($row + 1) * $sram_height - $pair * ($channel + $back_gap) - ($row % 2) * $channel}]
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {round($y * 200) / 200.0}]
    set orientation [expr {$row % 2 ? "MX" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr index
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Metal1 keep-out around each SRAM
# the router spaces Metal1 from an SRAM's obstruction at the narrow-wire rule, while the SRAM's own Metal1 at
# its edge is wide and wants 0.22 um over a long run. A wire along the pin edge of a turned row was laid
# 0.2 um away, so no Metal1 is allowed within 0.3 um of any SRAM.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set keep_out [expr {round(0.3 * $units)}]
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
        [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]
}

# pins
proc spread {pins layer edge from to} {
    set step [expr {($to - $from) / max(1, [llength $pins])}]
    set at [expr {$from + $step / 2.0}]
    foreach pin $pins {
        set location [dict get [list south [list $at 0] north [list $at $::die_top] west [list 0 $at] \
            east [list $::die_right $at]] $edge]
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}
proc bus {name width} {
    lmap bit [lsearch -all [lrepeat $width x] x] { string cat $name \[ $bit \] }
}

# south: transmit bits, clocks, then the receive lanes in order
set roots_east [expr {$block_west + $roots_width}]
spread [concat [bus fe_tx_bits 8] fe_rate_half] Metal2 south $x0 $block_west
spread {pll_full pll_half cdr_full cdr_half} Metal2 south $block_west $roots_east
set lane_width [expr {($x0 + $core_width - $roots_east) / 8.0}]
for {set lane 0} {$lane < 8} {incr lane} {
    set pins [lrange [bus fe_samples 48] [expr {6 * $lane}] [expr {6 * $lane + 5}]]
    lappend pins "fe_decisions\[[expr {2 * $lane}]\]" "fe_decisions\[[expr {2 * $lane + 1}]\]" "fe_errors\[$lane\]"
    set middle [expr {$roots_east + ($lane + 0.5) * $lane_width}]
    spread $pins Metal2 south [expr {$middle - 27}] [expr {$middle + 27}]
}

# west: packetizer, east: receive stream, both above the band
set band_top [expr {$y0 + $band}]
spread [concat [bus pkt_data 32] pkt_valid pkt_last pkt_ready pkt_rate_half] Metal3 west \
    [expr {$band_top + 125}] [expr {$band_top + 425}]
spread [concat [bus rx_data 32] rx_valid rx_last rx_error rx_rate_half] Metal3 east \
    [expr {$band_top + 75}] [expr {$band_top + 325}]

# north, east of the SRAM block: bus, resets and test
set north [concat hclk hresetn hsel hwrite [bus htrans 2] [bus hsize 3] hready [bus haddr 12] \
    [bus hwdata 32] [bus hrdata 32] hreadyout hresp irq rst_core_n rst_rx_n test_mode scan_en \
    [bus scan_in 8] [bus scan_out 8]]
spread $north Metal2 north [expr {$block_east + 10}] [expr {$x0 + $core_width - 10}]

# clock roots beside the clock pins
set region [odb::dbRegion_create $block clock_roots]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($block_west * $units)}] [expr {round($y0 * $units)}] \
    [expr {round($roots_east * $units)}] [expr {round(($y0 + $roots_height) * $units)}]
set held 0
foreach inst [$block getInsts] {
    foreach pattern $clock_roots {
        if {[string match $pattern [$inst getName]]} {
            $region addInst $inst
            incr held
            break
        }
    }
}
puts "floorplan: $held cells at the clock roots"

set unplaced 0
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { incr unplaced }
}
if {$unplaced} {
    error "floorplan: $unplaced ports have no place"
}

save_stage 2_1_floorplan
