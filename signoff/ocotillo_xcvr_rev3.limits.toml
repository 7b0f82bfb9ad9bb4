# Revision 3.0: an all-layer revision in the release outline, with the function
# of revision 2.1 and errata E5 to E8 fixed. Every limit and goal of the
# release holds unchanged, the die-area goal among them.
include = "signoff/ocotillo_xcvr.limits.toml"
