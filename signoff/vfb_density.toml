# The kit's main and density DRC rules on the layout, in a run of its own:
#   signoff run signoff/vfb_density.toml --only drc --out build/signoff/density
# The block carries no metal or front-end fill; the chip's fill adds it (integration notes, Fill and density).
name = "vfb"
include = ["signoff/vfb.limits.toml", "signoff/vfb.power.toml", "signoff/vfb.common.toml", "signoff/vfb.base.toml"]

[decks]
extra_rules = false
density = true
