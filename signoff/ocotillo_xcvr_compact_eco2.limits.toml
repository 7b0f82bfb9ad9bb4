# Revision 2.1: a metal-only change on the compact derivative's routed layout.
# Every limit and goal of the derivative holds unchanged.
include = "signoff/ocotillo_xcvr_compact.limits.toml"
