# Power and static drop of release 3.0 at the slow corner, where leakage is about seven times
# that at TT. Only power and ir are run from this file.
include = ["signoff/hge_dual.toml"]
name = "hge_dual_ss"

[power]
corner = "SS"
