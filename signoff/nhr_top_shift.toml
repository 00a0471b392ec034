# nhr_top_shift: the top's power and IR drop in shift, run with --only power,ir after nhr_slice_shift
# The power grid stage writes the bumps on the M9 straps as the power sources.
include = ["signoff/nhr_top.limits.toml", "signoff/nhr_top.common.toml", "signoff/power_shift.toml", "signoff/nhr_top.bumps.toml"]

# The slice's run of the same workload, and the shift clock period at the top's clock pin, the tester's own
[vars]
# The layout that sign-off judges; an earlier stage's database may stand in while the top is not routed
top_database = "build/nhr_top/final.odb"
top_gds = "build/nhr_top/final.gds"
slice_report = "build/signoff/nhr_slice_shift/report.json"
shift_period_ns = "1.25"

# Each slice copy's power in shift, from the slice's own shift run of random data through its chains
# Sign-off does not take the slices' power from that run's report, which ends PARTIAL since it judges power and
# IR drop alone, so the figure is given here: 9.676 mW in run top_t11.
[power]
macro_mw.nhr_slice = 9.68
