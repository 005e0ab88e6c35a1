# ============================================================================
# mannar_dif_density.toml
# The kit's density rules on a release's layout
# ============================================================================

# Run once on each release's layout, with --only drc and its own --out.
include = ["signoff/mannar_dif.limits.toml", "signoff/mannar_dif.feeds.toml", "signoff/mannar_dif.common.toml"]
design  = "build/eco13/design.json"

# Release 1.3's layout by default: the host-port ECO's database and filled
# GDS. A release built by the flow alone is named with -D.
[vars]
synth = "build/eco13/synth/results/1_synth.v"
odb   = "build/eco13/layout/eco.odb"
gds   = "build/eco13/layout/eco.gds"

[files]
synth = "$synth"
odb   = "$odb"
gds   = "$gds"

[decks]
extra_rules = false
density     = true
