# ============================================================================
# mannar_dif_eco13.toml
# Sign-off of the host-port ECO on release 1.2's layout
# ============================================================================

# The same locked limits, supply feed points, modes and exceptions as the
# release's sign-off, with the design file and testbench of both patches
include = ["signoff/mannar_dif.limits.toml", "signoff/mannar_dif.feeds.toml", "signoff/mannar_dif.common.toml"]
design  = "$patched/design.json"

# patched: the folder of the patched copy and its synthesis
# release: the folder of release 1.2's final database, rebuilt by make
# eco:     this ECO's layout folder
[vars]
patched = "build/eco13"
release = "build/eco/layout"
eco     = "build/eco13/layout"

# The RTL with both patches, synthesized alone, is the reference of the
# equivalence check.
[files]
synth = "$patched/synth/results/1_synth.v"
odb   = "$eco/eco.odb"
gds   = "$eco/eco.gds"

# Only wiring on Metal1 to Metal5 and their vias may change, as in release
# 1.2's ECO.
[frozen]
start  = "$release/eco.odb"
keep   = ["clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO on spare cells changes routing on Metal1 to Metal5 and their vias alone"

# The route lists 32 nets: the 30 that eco/host_port/netlist.tcl changes (10
# taps, 12 new nets and 8 tie nets that spares left), the held net
# u_cpower.delay_bwcorr[30] that two Metal2 shorts released, and the tie net
# spare_g076_tielo2_net of the spare diode that repaired the antenna of
# eco_read_gated.
[[goal]]
figure = "nets_rerouted"
min    = 32
max    = 32

# The block is judged as a block, as in the release's sign-off.
[decks]
extra_rules = false
density     = false
