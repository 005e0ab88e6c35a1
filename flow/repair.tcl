# ==============================================================================
# repair.tcl
# Setup and hold repair on the built clock tree
# ==============================================================================

# Port budgets take their reference registers once the tree exists, so the
# constraints are read with the tree marked as built.
source flow/setup.tcl
set ::clock_tree_built 1
load_stage 4_1_scan

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every data port gets a buffer of its own. The clock inputs have theirs from
# the tree stage, marked here so that buffer_ports passes over them.
source flow/pin_nets.tcl
set pin_nets [pin_nets_read $pin_net_file]
set clock_ports {clk_a clk_b clk_ctrl scan_clk}
pin_nets_keep $pin_nets $clock_ports
buffer_ports -inputs -outputs

# Each port cell takes release 1.3's master and place (flow/pin_nets.tcl).
pin_nets_place $pin_nets [lmap port [dict keys $pin_nets] { expr {$port in $clock_ports ? [continue] : $port} }]

# ------------------------------------------------------------------------------
# East hold delay
# ------------------------------------------------------------------------------
# clk_fwd leaves the same leaf as the east registers, so their outputs change
# only a clock-to-output delay after it, about 0.3 ns short of the 0.4 ns hold
# window (0.5 ns in the general mode) at the fast corner. Three
# sg13g2_dlygate4sd3_1 ahead of each east output buffer add about 0.9 ns there
# and 2.1 ns at the slow corner, where these outputs have more than 3 ns of
# setup slack; two left the general mode 6 ps short in run 009. The figures come from sessions with one corner loaded, since a
# session with both gives clk_fwd the slow corner's latency at the fast one.
set block [ord::get_db_block]
set delays 0
foreach bterm [$block getBTerms] {
    if {![string match vid_* [$bterm getName]]} continue
    set buffer [[[$bterm getNet] getFirstOutput] getInst]
    set input  [$buffer findITerm A]
    foreach stage {1 2 3} {
        set name  east_hold_[incr delays]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] $name]
        $delay setLocation {*}[$buffer getLocation]
        $delay setPlacementStatus PLACED
        # A net may not share its driver's name in a written netlist
        set net [odb::dbNet_create $block ${name}_net]
        [$delay findITerm A] connect [$input getNet]
        $input disconnect
        $input connect $net
        [$delay findITerm X] connect $net
        set input [$delay findITerm A]
    }
}
global_connect

# Setup repair on global routes removed one of these as a buffer in run 014,
# so every later repair must keep them.
foreach instance [$block getInsts] {
    if {[string match east_hold_* [$instance getName]]} {
        $instance setDoNotTouch 1
    }
}
puts "REPAIR east hold: $delays delay cells"

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
repair_design -slew_margin 20 -cap_margin 20

# ------------------------------------------------------------------------------
# Setup, then hold, at both corners
# ------------------------------------------------------------------------------
# The moves are those of placement, for the same reason. The margins cover
# what sign-off adds to the flow's figures: its extraction is scaled by 1.12 at
# the slow corner and 0.88 at the fast one, and in run 009 it read setup 0.19 ns
# and the SRAM inputs' hold about 0.1 ns worse than the routed flow did.
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_utilization 75 \
    -sequence "unbuffer,sizeup,swap,clone,split"

# With both corners in one session, clk_fwd keeps the slow corner's latency
# at the fast corner too, which shows the east outputs 1.4 ns short of hold.
# Their hold is left out of this repair, since the delay above meets it, and
# judged one corner at a time by flow/report.tcl.
set_false_path -hold -to [get_ports {vid_*}]
repair_timing -hold -setup_margin 0.10 -hold_margin 0.12 -max_utilization 75
pin_nets_restore $pin_nets

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
pin_nets_padding $pin_nets
detailed_placement
optimize_mirroring
check_placement -verbose
pin_nets_restore $pin_nets

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast

save_stage 4_2_repair
