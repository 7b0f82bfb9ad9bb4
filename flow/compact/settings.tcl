# floorplan
# the SRAM rows face each other in pairs across a shared channel, so the block needs two channels instead
# of five and the receive band keeps 340 um at 62 %.
set utilization 0.62
set band_held 340.0
set channel_widest 60.0
set channel_narrowest 40.0
set back_gap 10.0
