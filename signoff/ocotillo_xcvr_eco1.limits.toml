include = "signoff/ocotillo_xcvr.limits.toml"
