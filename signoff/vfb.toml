include = ["signoff/vfb.limits.toml", "signoff/vfb.power.toml", "signoff/vfb.common.toml", "signoff/vfb.base.toml"]

# DECKS
# The kit's extra rules take over an hour at this size, so the whole run leaves them out, as a release run of
# this size does; signoff/vfb_drc_extra.toml runs them, with the main rules, in a DRC run of its own.
[decks]
extra_rules = false
