# ============================================================================
# mannar_dif_eco.toml
# Sign-off of the switch-done ECO on release 1.1's layout
# ============================================================================

# The same locked limits, supply feed points, modes and exceptions as the
# release's sign-off, with the patched copy's design file and testbench
include = ["signoff/mannar_dif.limits.toml", "signoff/mannar_dif.feeds.toml", "signoff/mannar_dif.common.toml"]
design  = "build/eco/design.json"

# release: the folder of the rebuilt release's final database
# eco:     the ECO stage's build folder
[vars]
release = "build/flow/results"
eco     = "build/eco/layout"

# The patched RTL, synthesized alone, is the reference of the equivalence
# check.
[files]
synth = "build/eco/synth/results/1_synth.v"
odb   = "$eco/eco.odb"
gds   = "$eco/eco.gds"

# Only wiring on Metal1 to Metal5 and their vias may change. The spares that
# the ECO takes are already placed and on the clock tree, so fill and every
# cell stay where they were.
[frozen]
start  = "$release/6_final.odb"
keep   = ["clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO on spare cells changes routing on Metal1 to Metal5 and their vias alone"

# The route lists 63 nets: the 60 that eco/switch_done/netlist.tcl changes (17
# taps, CLK_SEL's reset, 29 new nets and 13 tie nets that spares left) and 3
# held nets that routing violations released. No spare diode was needed.
[[goal]]
figure = "nets_rerouted"
min    = 63
max    = 63

# The block is judged as a block, as in the release's sign-off.
[decks]
extra_rules = false
density     = false
