source [file join [file dirname [info script]] .. rev3 roots.tcl]

# SRAM clock pins
# the read path keeps 0.29 ns at 6.4 ns, and the tree builder hangs each SRAM alone on a small leaf buffer,
# which clocked every SRAM 0.20 to 0.28 ns after the capture registers in its channel. Each SRAM's clock pin
# is taken up to the net ahead of its own leaf buffer, and the buffer is removed.
set block [ord::get_db_block]
foreach sram_cell [get_cells -filter "ref_name == $sram" *] {
    set clock [[$block findInst [get_full_name $sram_cell]] findITerm A_CLK]
    set leaf [$clock getNet]
    set leaf_buffer [driver_of $leaf]
    if {$leaf_buffer eq "NULL" || [loads_of $leaf] != 1} continue
    set input ""
    foreach iterm [$leaf_buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} continue
    $clock disconnect
    $clock connect $input
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf
    puts "clock roots: [get_full_name $sram_cell] clocked from [$input getName]"
}
estimate_parasitics -placement
