lassign $argv reference grade

# revision 3.0's slicer against the grade's, for each wander step: the grade takes the step as its one-hot
# unit, 2^(15 - step)
for {set step 0} {$step < 16} {incr step} {
    yosys design -reset
    yosys read_verilog $reference/rtl/rx_slicer.v
    yosys prep -top rx_slicer
    yosys async2sync
    yosys rename rx_slicer gold
    yosys cd gold
    yosys delete -port wander_step
    yosys connect -set wander_step [format "4'd%d" $step]
    yosys cd ..
    yosys design -stash gold
    yosys read_verilog $grade/rtl/rx_slicer.v
    yosys prep -top rx_slicer
    yosys async2sync
    yosys rename rx_slicer gate
    yosys cd gate
    yosys delete -port wander_unit
    yosys connect -set wander_unit [format "16'd%d" [expr {1 << (15 - $step)}]]
    yosys cd ..
    yosys design -stash gate
    yosys design -copy-from gold -as gold gold
    yosys design -copy-from gate -as gate gate
    set names [open build_ignored.txt w]
    puts $names center_next
    close $names
    yosys equiv_make -blacklist build_ignored.txt gold gate equiv
    yosys hierarchy -top equiv
    yosys equiv_simple -seq 2
    yosys equiv_induct -seq 2
    yosys equiv_status -assert
    puts "wander step $step: proved"
}
