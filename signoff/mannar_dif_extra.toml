# ============================================================================
# mannar_dif_extra.toml
# The kit's extra DRC rules on the release layout
# ============================================================================

# Run once on a release's layout, with --only drc and its own --out, because
# the extra rules take over an hour on one core at this size.
include = ["signoff/mannar_dif.limits.toml", "signoff/mannar_dif.feeds.toml", "signoff/mannar_dif.common.toml"]

[files]
synth = "build/flow/results/1_synth.v"
odb   = "build/flow/results/6_final.odb"
gds   = "build/flow/results/6_final.gds"

[decks]
extra_rules = true
