# the router's current extraction engine keeps about twice sign-off's coupling and 3 % more capacitance on
# release 1.0's routed layout, which cost 80 ps of slow-corner setup. Its engine of commit e6c046fa comes within
# 1 %, so the derivative's extraction runs on that one and the estimates go back to the current engine after.
proc extract_like_signoff {rules} {
    set_extraction_version e6c046fa
    extract_parasitics -ext_model_file $rules
    set_extraction_version main
}
