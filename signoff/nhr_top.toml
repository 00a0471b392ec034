# nhr_top: the top, which places eight nhr_slice copies, with the functional peak's power
# The power grid stage writes the bumps on the M9 straps as the power sources.
include = ["signoff/nhr_top.limits.toml", "signoff/nhr_top.common.toml", "signoff/power.toml", "signoff/nhr_top.bumps.toml"]

# The slice's run of the same workload
[vars]
# The layout that sign-off judges; an earlier stage's database may stand in while the top is not routed
top_database = "build/nhr_top/final.odb"
top_gds = "build/nhr_top/final.gds"
slice_report = "build/signoff/nhr_slice/report.json"

# The committed chain and phase map, against the one written from this run's final database
[[rebuilt]]
committed = "doc/scan_map.txt"
built = "build/nhr_top/scan_map.txt"
