# ==============================================================================
# route.tcl
# Global routing, antenna repair and detailed routing
# ==============================================================================

# ROUTE_STEP=global routes the repaired placement globally, antenna repairs
# antennas on the global routes, and detail runs the detailed router.
source flow/setup.tcl
set ::clock_tree_built 1
set step $::env(ROUTE_STEP)

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
# Signals and clocks use Metal2 to Metal5, and nothing runs above Metal5.
# Metal2 is crowded by cell pins, so the router takes less of it.
proc routing_layers {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

# With both corners in one session, clk_fwd keeps the slow corner's latency
# at the fast corner too, which shows the east outputs 1.4 ns short of hold.
# Their hold is judged one corner at a time by flow/report.tcl, and is left
# out of this session's repair and reports.
proc route_reports {} {
    report_design_area
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 5 -format end -corner slow
    report_checks -path_delay min -group_path_count 5 -format end -corner fast
}

# ==============================================================================
# Global routing
# ==============================================================================
# The router stops on overflow, and its congestion report then shows where.
if {$step eq "global"} {
    load_stage 4_2_repair
    routing_layers
    set_false_path -hold -to [get_ports {vid_*}]
    source flow/pin_nets.tcl
    set pin_nets [pin_nets_read $pin_net_file]

    # An SRAM output is allowed 64 fF, and global routes read about a third of
    # the coupling that extraction finds on its long nets (run 047: 20 fF on
    # global routes, 70 fF at sign-off, for a load 244 um from the pin), so
    # the repair below misses them. An output whose farthest load is over
    # 150 um away drives a buffer placed beside its pin.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set far_outputs 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach driver [$inst getITerms] {
            if {[$driver getIoType] ne "OUTPUT" || [$driver getNet] eq "NULL"} {
                continue
            }
            lassign [$driver getAvgXY] found x y
            set farthest 0
            foreach load [[$driver getNet] getITerms] {
                if {$load ne $driver} {
                    lassign [$load getAvgXY] found load_x load_y
                    set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
                }
            }
            if {$farthest > 150 * $dbu} {
                incr far_outputs
                insert_buffer -net [get_nets [[$driver getNet] getName]] -buffer_cell sg13g2_buf_2 \
                    -buffer_name sram_out_buffer_$far_outputs -net_name sram_out_$far_outputs \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
        }
    }
    puts "ROUTE SRAM outputs buffered beside their pins: $far_outputs"

    # A clock gate's register branch whose pins span more than 500 um (half
    # perimeter) gets sg13g2_inv_16 for its sg13g2_inv_8. Routed, such a
    # branch carries about 0.16 pF of wire, and the inv_8 gave 159 ps at its
    # farthest clock pin at the typical corner against the 150 ps limit (run
    # 047's clk_gated_450, 658 um); the inv_16 gives 112 ps on the same wires.
    set wide_branches 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_inv_8"} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set box [$net getTermBBox]
        set span [expr {[$box dx] + [$box dy]}]
        if {$span > 500 * $dbu} {
            replace_cell [get_cells [$inst getName]] sg13g2_inv_16
            incr wide_branches
        }
    }
    puts "ROUTE clock branches over 500 um given sg13g2_inv_16: $wide_branches"
    set_placement_padding -global -left 1 -right 1
    pin_nets_padding $pin_nets
    detailed_placement
    check_placement -verbose

    pin_access
    global_route -congestion_iterations 100 \
        -congestion_report_file $build_dir/5_1_congestion.rpt -verbose

    # --------------------------------------------------------------------------
    # Repair on global routes
    # --------------------------------------------------------------------------
    # Routed wires load some drivers far more than placement showed, so slew
    # and setup are repaired again, then hold, with the same moves and margins
    # as after the tree. Each repair is routed incrementally.
    estimate_parasitics -global_routing
    repair_design -slew_margin 20 -cap_margin 20
    pin_nets_restore $pin_nets
    global_route -start_incremental
    set_placement_padding -global -left 1 -right 1
    pin_nets_padding $pin_nets
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_design.rpt

    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_utilization 75 \
        -sequence "unbuffer,sizeup,swap,clone,split"

    # Detailed routes took up to 0.11 ns of hold from the two-port SRAMs' data
    # inputs that global routes had met with 0.12 ns (run 010). The wider
    # margin is given to the SRAMs' inputs alone, as 0.08 ns more hold
    # uncertainty at their clock pins, so that the other endpoints keep the
    # margin of the repair after the tree.
    set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input && name =~ *_CLK"]
    set_clock_uncertainty -hold 0.13 $sram_clocks
    puts "ROUTE SRAM clock pins with the wider hold margin: [llength $sram_clocks]"
    repair_timing -hold -setup_margin 0.10 -hold_margin 0.12 -max_utilization 75
    pin_nets_restore $pin_nets
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_timing.rpt
    check_placement -verbose

    estimate_parasitics -global_routing
    route_reports
    save_stage 5_1_grt
}

# ==============================================================================
# Antennas
# ==============================================================================
# Diodes go where a global route breaks the ratio by the technology LEF's
# rules, and the routes through them are renewed.
if {$step eq "antenna"} {
    load_stage 5_1_grt
    routing_layers
    set_false_path -hold -to [get_ports {vid_*}]
    if {![grt::have_routes]} {
        error "route: 5_1_grt holds no global routes"
    }

    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    check_placement -verbose
    check_antennas -report_file $build_dir/5_2_antennas.rpt

    estimate_parasitics -global_routing
    route_reports
    save_stage 5_2_antenna
}

# ==============================================================================
# Detailed routing
# ==============================================================================
# The seed is fixed and the thread count comes from the command line, so
# that a run repeats.
if {$step eq "detail"} {
    load_stage 5_2_antenna
    routing_layers
    if {![grt::have_routes]} {
        error "route: 5_2_antenna holds no global routes"
    }

    # Pin nets take release 1.3's wiring as fixed, which the router keeps.
    source flow/pin_nets.tcl
    set pin_nets [pin_nets_read $pin_net_file]
    pin_nets_wire $pin_nets

    detailed_route \
        -output_drc $build_dir/5_3_route_drc.rpt \
        -or_seed 1 \
        -droute_end_iter 64 \
        -drc_report_iter_step 10 \
        -verbose 1

    # Wires that the router lengthened can break the antenna rule again.
    # repair_antennas drops the wiring of nets near the diodes that it adds,
    # fixed pin nets too (scan_out[3] in run 043), so those are laid again.
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        repair_antennas sg13g2_antennanp
        pin_nets_wire $pin_nets
        detailed_route \
            -output_drc $build_dir/5_3_route_drc.rpt \
            -or_seed 1 \
            -droute_end_iter 64 \
            -verbose 1
    }
    check_antennas -report_file $build_dir/5_3_antennas.rpt

    # A run that ends with violations or unrouted nets is kept under another
    # name for inspection, and the stage fails.
    set handle [open $build_dir/5_3_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    puts "ROUTE detailed routing violations: $violations"
    if {$violations || ![design_is_routed]} {
        save_stage 5_3_route_failed
        error "route: $violations violations, or nets left unrouted"
    }
    save_stage 5_3_route
}
