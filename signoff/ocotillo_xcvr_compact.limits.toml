# The compact derivative: the function of revision 1.1 and every limit of the
# release, in a 1.6:1 outline sized for 62 % starting utilization instead of 53 %.
include = "signoff/ocotillo_xcvr.limits.toml"

[[goal]]
figure = "die_area_um2"
max = 1455000
