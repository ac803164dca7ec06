# The kit's main and extra DRC rules on the layout, in a run of its own:
#   signoff run signoff/vfb_drc_extra.toml --only drc --out build/signoff/drc-extra
name = "vfb"
include = ["signoff/vfb.limits.toml", "signoff/vfb.power.toml", "signoff/vfb.common.toml", "signoff/vfb.base.toml"]

[decks]
extra_rules = true
