lassign $argv grade property

# the one-hot wander unit equals 2^(15 - shift) in every cycle after a receive reset; the crossing's own
# synchronizers and clock gates are left as boxes, whose outputs the proof takes as free
yosys read_verilog -lib $grade/rtl/sync_2ff.v $grade/rtl/clk_gate.v
yosys read_verilog -formal $grade/rtl/cfg_cdc.v $property
yosys prep -top unit_property
yosys async2sync
yosys flatten
yosys delete t:sync_2ff t:clk_gate
yosys setundef -undriven -expose
yosys sat -verify -tempinduct -prove-asserts -set-at 1 rx_rst_n 0 -seq 1 -maxsteps 4
