# The layout against the specification's limits, with the core clock at 125 MHz.
include = ["signoff/vfb.limits.toml", "signoff/vfb.power.toml", "signoff/vfb.common.toml", "signoff/vfb.base.toml"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vfb_func.sdc"]
vars = { CLK_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/vfb_shift.sdc"]
vars = { CLK_PERIOD = "8.0" }

# GOALS
# Release 1.4 makes the block smaller: a die of at most 4,500,000 um2.
[[goal]]
figure = "die_area_um2"
max = 4500000

# DECKS
# The kit's extra rules take over an hour at this size, so the whole run leaves them out, as a release run of
# this size does; signoff/vfb_drc_extra.toml runs them, with the main rules, in a DRC run of its own.
[decks]
extra_rules = false
