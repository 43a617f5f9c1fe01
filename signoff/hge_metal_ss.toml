# Power and static drop of release 2.2 at the slow corner, where leakage is about seven times
# that at TT. Only power and ir are run from this file.
include = ["signoff/hge_metal.toml"]
name = "hge_metal_ss"

[power]
corner = "SS"
