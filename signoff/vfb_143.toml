# The same layout against the 143 MHz grade's limits, with the core clock at 7.0 ns.
include = ["signoff/vfb_143.limits.toml", "signoff/vfb.power.toml", "signoff/vfb.common.toml", "signoff/vfb.base.toml"]
name = "vfb_143"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vfb_func.sdc"]
vars = { CLK_PERIOD = "7.0" }

[[mode]]
name = "shift"
sdc = ["constraints/vfb_shift.sdc"]
vars = { CLK_PERIOD = "7.0" }

# POWER
# The bench takes the first period it is given, so the workload runs at the grade's clock.
[power]
workload = "test=workload +period_ns=7.0"

# GOALS
# Release 1.4 makes the block smaller: a die of at most 4,500,000 um2, and at the workload no more power than
# release 1.3 drew at this grade.
[[goal]]
figure = "die_area_um2"
max = 4500000

[[goal]]
figure = "power_mw"
max = 45.91

# DECKS
# As at 8.0 ns, the whole run leaves the kit's extra DRC rules to signoff/vfb_drc_extra.toml.
[decks]
extra_rules = false
