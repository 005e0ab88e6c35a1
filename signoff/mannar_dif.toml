# ============================================================================
# mannar_dif.toml
# Sign-off configuration of the mannar_dif level
# ============================================================================

# The limits, the supply feed points that make feeds writes from the grid, and
# the modes, macros and exceptions of every configuration
include = ["signoff/mannar_dif.limits.toml", "signoff/mannar_dif.feeds.toml", "signoff/mannar_dif.common.toml"]

[files]
synth = "build/flow/results/1_synth.v"
odb   = "build/flow/results/6_final.odb"
gds   = "build/flow/results/6_final.gds"

# The kit's extra DRC rules run on one core for over an hour on this die; a
# release of over 10,000 cells leaves them out, and every run prints that.
# signoff/mannar_dif_extra.toml runs them once on a release's layout. The
# density rules run on the filled GDS.
[decks]
extra_rules = false
density     = true
