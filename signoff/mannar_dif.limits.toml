# Mannar-DIF sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                          # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 2.0                      # per rail, at sustained-sweep activity

[routing]
top_layer = "Metal5"                   # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"         # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

[timing]
max_delay_ns = 8.0                     # longest bound on a crossing or an asynchronous input

# Clock periods, by source
[[timing.clock]]
name = ["clk_a"]
modes = ["cellular", "general", "shift"]
period_ns = 8.138                      # 122.88 MHz

[[timing.clock]]
name = ["clk_b"]
modes = ["cellular", "general", "shift"]
period_ns = 10.0                       # 100 MHz

[[timing.clock]]
name = ["clk_ctrl"]
modes = ["cellular", "general", "shift"]
period_ns = 16.276                     # 61.44 MHz

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0                       # 25 MHz, shift only

# Uncertainty, by mode: [hold, setup]
[[timing.clock]]
name = ["*"]
modes = ["cellular"]
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["general"]
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
uncertainty_ns = [0.05, 0.30]

# West: samples and markers, against the downconverter's clock
[[timing.port]]
name = ["if_*"]
modes = ["cellular"]
input_ns = [0.4, 3.3]

[[timing.port]]
name = ["if_*"]
modes = ["general"]
input_ns = [0.5, 4.0]

# East: video, rate correction and markers, against the forwarded clock
[[timing.port]]
name = ["vid_*"]
modes = ["cellular"]
output_ns = [-0.4, 3.7]
against = "pin"

[[timing.port]]
name = ["vid_*"]
modes = ["general"]
output_ns = [-0.5, 4.5]
against = "pin"

# North: AXI4-Lite and interrupt, against the control clock
[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["cellular", "general"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

# South: scan data in the functional modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["cellular", "general"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Every port in scan shift, against the tester's clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained sweep at the widest RBW: one sample every four core cycles
[[goal]]
figure = "bench_cycles_per_sample"
max = 4.0

# Latency at the widest RBW, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 22

# Clock-switch test: no core-clock phase under 4.0 ns
[[goal]]
figure = "bench_core_pulse_min_ns"
min = 4.0

# Outline frozen with the RTL: 2464.56 x 1232.28 um, twice as wide as tall,
# from 53% starting utilization of the standard cells after scan and the SRAMs
[[goal]]
figure = "die_area_um2"
max = 3037100
