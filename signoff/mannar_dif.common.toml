# ============================================================================
# mannar_dif.common.toml
# Modes, macros and exceptions shared by every configuration
# ============================================================================

# The sign-off of the release, of its ECOs, of the density rules and of the
# extra DRC rules differ only in their design file, files and decks, which
# each top configuration sets.

# Modes, main mode first
[[mode]]
name = "cellular"
sdc  = ["sdc/cellular.sdc"]

[[mode]]
name = "general"
sdc  = ["sdc/general.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/shift.sdc"]

# SRAMs of the kit
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan chains
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties scan_out low"

# Power is averaged over the sweep of the workload run, without the host
# writes and the trace read-back around it. make power-window measures the
# sweep on the RTL from its first west beat (116,562 ns) to the interrupt of
# its SWEEP_DONE (184,329 ns). The window must reach at least 300 ns past both
# ends, which is the 21-cycle pipeline with room to spare, and at most 800 ns,
# so that the idle time it takes in stays near 1% of the sweep.
[power]
workload = "test=workload"
from_ns  = 116190
to_ns    = 184690

# Structure
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word, and the interface description ignores address bits 1 and 0"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ctrl_n"]
reason = "outside pins, asserted asynchronously and released through a two-stage reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request_level", "u_bridge.ack_level", "u_regs.irq_level"]
reason = "the bridge's request and acknowledge levels and the interrupt level, each through sync_2ff"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_axil.clk_sel"]
gated_by = ["u_clock_switch.u_enable_a.q", "u_clock_switch.u_enable_b.q"]
reason   = "the clock select enters each source's falling-edge synchronizer, ANDed with the other source's enable"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clock_switch.u_enable_a.q", "u_clock_switch.u_enable_b.q"]
gated_by = ["u_axil.clk_sel"]
reason   = "each source's gate enable is synchronized into the other source and, for CLK_STATUS, into the control domain"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.held_write", "u_bridge.held_addr", "u_bridge.held_wdata", "u_bridge.held_window", "u_bridge.answer_rdata", "u_bridge.answer_err"]
reason = "held data of the four-phase handshake, taken only after the synchronized request or acknowledge"
