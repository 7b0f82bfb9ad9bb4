lassign $argv reference grade

# the grade's equalizer with both coefficient copies fed from one bus, against revision 3.0's
yosys read_verilog $reference/rtl/rx_ffe.v
yosys prep -top rx_ffe
yosys async2sync
yosys rename rx_ffe gold
yosys design -stash gold
yosys read_verilog $grade/rtl/rx_ffe.v
yosys prep -top rx_ffe
yosys async2sync
yosys rename rx_ffe gate
yosys delete -port gate/coefficients_high
yosys cd gate
yosys connect -set coefficients_high coefficients_low
yosys rename coefficients_low coefficients
yosys cd ..
yosys design -stash gate
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2
yosys equiv_status -assert
