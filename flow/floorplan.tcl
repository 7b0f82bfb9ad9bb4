source [file join [file dirname [info script]] settings.tcl]

read_views
read_verilog $build/1_synth.v
link_design $top
read_constraints

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site [[ord::get_db] findMaster sg13g2_inv_1]
set site_width [expr {[[$site getSite] getWidth] / double($units)}]
set row_height [expr {[[$site getSite] getHeight] / double($units)}]

# core size
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units) / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
# a later revision in a released outline keeps that core, whatever its own synthesis gives
if {[info exists core_size]} { lassign $core_size core_width core_height }

# SRAM block and receive band
# four rows of two SRAMs hang from the north edge, each row above a channel, with one more channel as a gap
# above the receive band. The channels narrow to hold the band at 320 um, and below 40 um channels the band
# shrinks to 280 um. Under that the core is held at the height that gives 280 um.
set sram_master [[lindex $macros 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($units)}]
set sram_height [expr {[$sram_master getHeight] / double($units)}]
set rows_of_macros [expr {[llength $macros] / 2}]
set stack [expr {$rows_of_macros * $sram_height}]
set channel [expr {($core_height - $stack - $band_held) / ($rows_of_macros + 1)}]
set channel [expr {min($channel_widest, max($channel_narrowest, $channel))}]
set band [expr {$core_height - $stack - ($rows_of_macros + 1) * $channel}]
if {$band < $band_least} {
    set core_height [expr {ceil(($band_least + $stack + ($rows_of_macros + 1) * $channel) / $row_height) * $row_height}]
    set core_width [expr {round($core_height * $aspect / $site_width) * $site_width}]
    set band [expr {$core_height - $stack - ($rows_of_macros + 1) * $channel}]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]
puts [format "floorplan: receive band %.1f um, channels %.1f um" $band $channel]

set x0 $core_margin
set y0 [expr {2 * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $x0}] [expr {$core_height + 2 * $y0}]] \
    -core_area [list $x0 $y0 [expr {$x0 + $core_width}] [expr {$y0 + $core_height}]]

# tracks
# the kit's default tracks miss the cells' pin grid. These follow the site width and the row pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# SRAM block
set block_west [expr {$x0 + $transmit_width}]
set block_east [expr {$block_west + 2 * $sram_width + $column_gap}]

# macros go in name order, so the buffer's address interleave runs west to east and north to south.
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set column [expr {$index % 2}]
    set row [expr {$index / 2}]
    set x [expr {$block_west + $column * ($sram_width + $column_gap)}]
    set y [expr {$y0 + $core_height - ($row + 1) * $sram_height - $row * $channel}]
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {round($y * 200) / 200.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr index
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
proc place_row {pins layer edge from to} {
    set count [llength $pins]
    set step [expr {($to - $from) / max(1, $count)}]
    set at [expr {$from + $step / 2.0}]
    foreach pin $pins {
        switch $edge {
            south { set location [list $at 0] }
            north { set location [list $at $::die_top] }
            west { set location [list 0 $at] }
            east { set location [list $::die_right $at] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}
proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
    return $names
}
set die_top [expr {$core_height + 2 * $y0}]
set die_right [expr {$core_width + 2 * $x0}]

# south: transmit bits, clocks, then the receive lanes
set roots_east [expr {$block_west + $roots_width}]
place_row [concat [bits fe_tx_bits 8] fe_rate_half] Metal2 south $x0 $block_west
place_row {pll_full pll_half cdr_full cdr_half} Metal2 south $block_west $roots_east
set lane_start $roots_east
set lane_width [expr {($x0 + $core_width - $lane_start) / 8.0}]
for {set lane 0} {$lane < 8} {incr lane} {
    set pins {}
    for {set bit 0} {$bit < 6} {incr bit} { lappend pins "fe_samples\[[expr {6 * $lane + $bit}]\]" }
    lappend pins "fe_decisions\[[expr {2 * $lane}]\]" "fe_decisions\[[expr {2 * $lane + 1}]\]" "fe_errors\[$lane\]"
    set middle [expr {$lane_start + ($lane + 0.5) * $lane_width}]
    place_row $pins Metal2 south [expr {$middle - 27}] [expr {$middle + 27}]
}

# west: packetizer, east: receive stream
set band_top [expr {$y0 + $band}]
place_row [concat [bits pkt_data 32] pkt_valid pkt_last pkt_ready pkt_rate_half] Metal3 west \
    [expr {$band_top + 125}] [expr {$band_top + 425}]
place_row [concat [bits rx_data 32] rx_valid rx_last rx_error rx_rate_half] Metal3 east \
    [expr {$band_top + 75}] [expr {$band_top + 325}]

# north, east of the SRAM block: bus, resets and test
set north [concat hclk hresetn hsel hwrite [bits htrans 2] [bits hsize 3] hready [bits haddr 12] \
    [bits hwdata 32] [bits hrdata 32] hreadyout hresp irq rst_core_n rst_rx_n test_mode scan_en \
    [bits scan_in 8] [bits scan_out 8]]
place_row $north Metal2 north [expr {$block_east + 10}] [expr {$x0 + $core_width - 10}]

# clock roots
# the glitch-free muxes, their synchronizers and the test muxes of the south pins are held in a region
# beside the clock pins, so that both rates enter the trees from the same place.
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

set unplaced [llength [lsearch -all -inline -not [lmap term [$block getBTerms] {
    expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : ""}}] ""]]
if {$unplaced} {
    error "floorplan: $unplaced ports have no place"
}

save_stage 2_1_floorplan
