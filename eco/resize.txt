# start cells resized in place, master and reason
# the new wires of the register decode run beside net10665, the rst_core_n trunk, on Metal3 for about 60 um
# and add 3.3 fF, which cost the func_half recovery path to the pll_half mux synchronizer 16.5 ps at the slow
# corner; the trunk buffer that drives it is doubled into the free site on its right
load_slew10665 sg13g2_buf_4
