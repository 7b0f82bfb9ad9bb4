lassign $argv grade here

# the coefficient copies equal their accumulator's top bits in every cycle after a reset
yosys read_verilog -formal $grade/rtl/rx_lms.v $here/copies_property.v
yosys prep -top copies_property
yosys async2sync
yosys flatten
yosys sat -verify -tempinduct -prove-asserts -set-at 1 rst_n 0 -seq 1 -maxsteps 4
