# nhr_slice: the hardened slice, placed eight times under nhr_top, with the functional peak's power
include = ["signoff/nhr_slice.limits.toml", "signoff/nhr_slice.common.toml", "signoff/power.toml", "signoff/power_macros.toml"]
design = "designs/nhr_slice.json"

# The committed views that the top is built on, against those of this run's slice
[[rebuilt]]
committed = "views/nhr_slice/nhr_slice.lef"
built = "build/nhr_slice/nhr_slice.lef"

[[rebuilt]]
committed = "views/nhr_slice/nhr_slice_slow.lib"
built = "build/nhr_slice/nhr_slice_slow.lib"

[[rebuilt]]
committed = "views/nhr_slice/nhr_slice_typical.lib"
built = "build/nhr_slice/nhr_slice_typical.lib"

[[rebuilt]]
committed = "views/nhr_slice/nhr_slice_fast.lib"
built = "build/nhr_slice/nhr_slice_fast.lib"

[[rebuilt]]
committed = "views/nhr_slice/scan_chains.txt"
built = "build/nhr_slice/scan_chains.txt"
