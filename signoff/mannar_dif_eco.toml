# ============================================================================
# mannar_dif_eco.toml
# Sign-off configuration of the ECO'd mannar_dif layout
# ============================================================================

# The same locked limits, supply feed points, modes and exceptions as the
# release's sign-off
include = ["signoff/mannar_dif.limits.toml", "signoff/mannar_dif.feeds.toml", "signoff/mannar_dif.common.toml"]

# release: the folder of the release's synthesis netlist and final database
# eco:     the ECO stage's build folder
[vars]
release = "build/flow/results"
eco     = "build/eco_trial"

# The trial changes no function, so the release's synthesis stays the
# reference of the equivalence check.
[files]
synth = "$release/1_synth.v"
odb   = "$eco/eco.odb"
gds   = "$eco/eco.gds"

# Only wiring on Metal1 to Metal5 and their vias may change. The spares that
# an ECO takes are already placed, so fill and every cell stay where they were.
[frozen]
start  = "$release/6_final.odb"
keep   = ["logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "an ECO on spare cells changes routing on Metal1 to Metal5 alone"

# The trial ECO changes four nets: the cut net, the net between the two
# inverters, the net on to the load and the tie net of the inverters' inputs.
[[goal]]
figure = "nets_rerouted"
min    = 4
max    = 4

# The kit's extra DRC rules run on one core for over an hour on this die; a
# release of over 10,000 cells leaves them out, and every run prints that.
# signoff/mannar_dif_extra.toml runs them once on a release's layout. The
# density rules run on the filled GDS.
[decks]
extra_rules = false
density     = true
