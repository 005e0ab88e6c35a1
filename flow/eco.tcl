# ==============================================================================
# eco.tcl
# Timing repair on extracted parasitics of the routed database
# ==============================================================================

# The stage runs each step in a session of its own: ECO_STEP=extract extracts
# ECO_INPUT, electrical counts its slew and capacitance violations, and round
# repairs and reroutes ECO_INPUT into 5_4_eco. Extraction rewrites the wires it
# reads and drops the router's patches, so no session extracts a database that
# it still has to write.
source flow/setup.tcl
set ::clock_tree_built 1
set step    [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "stage"}]
set threads [ord::thread_count]

proc extract_spef {name} {
    global build_dir platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$name.spef
}

# ------------------------------------------------------------------------------
# Net and guide records
# ------------------------------------------------------------------------------
# A net keeps its wires only if its pins, their cells and places are unchanged.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                          {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# The diodes' nets are routed in a global router that knows only the changed
# nets, and it marks their guides through its one crowded Metal2 edge as
# congested, which stops the detailed router (DRT-0352). Those guides are
# written again unmarked, and the detailed router's own check decides.
proc unmark_congested_guides {block} {
    set congested {}
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                lappend congested $guide
            }
        }
    }
    foreach guide $congested {
        set net    [$guide getNet]
        set layer  [$guide getLayer]
        set via    [$guide getViaLayer]
        set box    [$guide getBox]
        set term   [$guide isConnectedToTerm]
        set jumper [$guide isJumper]
        odb::dbGuide_destroy $guide
        set copy [odb::dbGuide_create $net $layer $via $box 0]
        $copy setIsConnectedToTerm $term
        $copy setIsJumper $jumper
    }
    return [llength $congested]
}

# ==============================================================================
# Extraction
# ==============================================================================
if {$step eq "extract"} {
    read_db $build_dir/$::env(ECO_INPUT).odb
    extract_spef $::env(ECO_INPUT)
}

# ==============================================================================
# Electrical violations
# ==============================================================================
# repair_design counts the violations at the flow's margins before it repairs
# them. The session writes nothing, so its repairs are discarded. The flow's
# own transition limit is lifted here, so that only the Liberty limits that
# sign-off judges are counted.
if {$step eq "electrical"} {
    load_stage $::env(ECO_INPUT)
    set_max_transition 100.0 [current_design]
    read_spef $build_dir/$::env(ECO_INPUT).spef
    repair_design -slew_margin 20 -cap_margin 20
    puts "ECO electrical session ended"
}

# ==============================================================================
# Repair round
# ==============================================================================
if {$step eq "round"} {
    set input $::env(ECO_INPUT)
    load_stage $input
    source flow/pin_nets.tcl
    set pin_nets [pin_nets_read $pin_net_file]
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    read_spef $build_dir/$input.spef

    # With both corners in one session, clk_fwd keeps the slow corner's
    # latency at the fast corner too, which shows the east outputs 1.1 ns
    # short of hold. Their hold is left out of this repair and judged by the
    # cellular figures.
    set_false_path -hold -to [get_ports {vid_*}]

    set block [ord::get_db_block]
    set pins_before {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set pins_before [$net getName] [net_pins $net]
        }
    }
    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # --------------------------------------------------------------------------
    # Slew and capacitance, setup, then hold, at both corners
    # --------------------------------------------------------------------------
    # The global router follows the repair's changes from here on. Without
    # it, the first resized cell or swapped pin stops the session in the
    # router. The database's guides stay out of the router: once
    # grt::have_routes had loaded them, repair_timing read setup 0.9 ns worse
    # after two resized cells.
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20

    # Setup is repaired only where the cellular figures miss it: on this
    # database repair_timing -setup stops with RSZ-0074 once it resizes a
    # driver whose net the global router has not rerouted, and its swapped
    # pins read 0.17 ns too fast. Changed nets are timed on global routes,
    # which read hold up to 0.07 ns better than extraction after routing,
    # hence the wider hold margin.
    if {$::env(ECO_SETUP)} {
        repair_timing -setup -setup_margin 0.20 -repair_tns 100 -max_utilization 75 \
            -sequence "unbuffer,sizeup,swap,clone,split"
    }
    repair_timing -hold -setup_margin 0.05 -hold_margin 0.10 -max_utilization 75
    pin_nets_restore $pin_nets

    # --------------------------------------------------------------------------
    # Legalization of new and resized cells
    # --------------------------------------------------------------------------
    # Every other cell is locked, so that the placer moves only the changes.
    # Only these get the flow's padding, which some cells beside antenna
    # diodes lack.
    set locked  {}
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set cell [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed [sta::find_instance $name]
        }
    }

    if {[llength $changed]} {
        set_placement_padding -instances $changed -left 1 -right 1
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set added   0
    set resized 0
    set moved   0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            incr added
            continue
        }
        lassign [dict get $cells_before $name] master x y
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {[list $x $y] ne [$inst getLocation]} {
            incr moved
        }
    }
    set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
    puts "ECO cells: $added added, $resized resized, $moved moved, $removed removed"

    # --------------------------------------------------------------------------
    # Incremental routing
    # --------------------------------------------------------------------------
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    puts "ECO nets to reroute: $rerouted"

    # The global router sees only the changed nets, so its congestion is left
    # to the detailed router, which sees every wire.
    global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_4_congestion.rpt

    # Every net is then routed again from its guides. An incremental detailed
    # route rewrote the clock tree's nets and left some of them open at their
    # Metal1 pins (26 in run 010, 3 with the tree's rule taken off), while a
    # full route of the same guides left none.
    proc destroy_wires {block} {
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }

    # The pin nets keep release 1.3's wiring (flow/pin_nets.tcl).
    destroy_wires $block
    pin_nets_wire $pin_nets
    detailed_route \
        -output_drc $build_dir/5_4_eco_drc.rpt \
        -or_seed 1 \
        -droute_end_iter 64 \
        -verbose 1

    # Wires that the router lengthened can break the antenna rule.
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        repair_antennas sg13g2_antennanp
        puts "ECO congested guides written again: [unmark_congested_guides $block]"
        destroy_wires $block
        pin_nets_wire $pin_nets
        detailed_route \
            -output_drc $build_dir/5_4_eco_drc.rpt \
            -or_seed 1 \
            -droute_end_iter 64 \
            -verbose 1
    }
    check_antennas -report_file $build_dir/5_4_antennas.rpt

    # A run that ends with violations or unrouted nets is kept under another
    # name for inspection, and the stage fails.
    set handle [open $build_dir/5_4_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    puts "ECO detailed routing violations: $violations"
    if {$violations || ![design_is_routed]} {
        save_stage 5_4_eco_failed
        error "eco: $violations violations, or nets left unrouted"
    }
    save_stage 5_4_eco
    extract_spef 5_4_eco
}

# ==============================================================================
# Stage
# ==============================================================================
# Rounds repeat, each on the last one's extracted parasitics, until the
# cellular figures meet setup and hold at both corners.
if {$step eq "stage"} {
    proc eco_session {step input} {
        global threads
        set ::env(ECO_STEP)  $step
        set ::env(ECO_INPUT) $input
        set failed [catch {exec openroad -no_init -exit -threads $threads [info script] >@ stdout 2>@ stdout}]
        unset ::env(ECO_STEP) ::env(ECO_INPUT)
        if {$failed} {
            error "eco: the $step session on $input stopped"
        }
    }

    # Sign-off scales the extraction by 1.12 at the slow corner, which a
    # wire-dominated slew takes about squared: an SRAM enable that the flow
    # read at 0.544 ns signed off at 0.606 ns against 0.595 ns (run 013). A
    # routed design with any slew or capacitance beyond the limit less 20%
    # therefore gets a round, as one that misses slack does. Only the Liberty
    # limits count, since the flow's own transition limit guards setup alone.
    proc electrical_violations {name} {
        global threads
        set ::env(ECO_STEP)  electrical
        set ::env(ECO_INPUT) $name
        set failed [catch {exec openroad -no_init -exit -threads $threads [info script] 2>@1} output]
        unset ::env(ECO_STEP) ::env(ECO_INPUT)
        if {$failed || ![string match "*ECO electrical session ended*" $output]} {
            puts $output
            error "eco: the electrical session on $name stopped"
        }
        set violations 0
        foreach kind {slew capacitance} {
            set count 0
            regexp "Found (\\d+) $kind violations" $output -> count
            puts "ECO $name: $count $kind violations at the flow's margins"
            incr violations $count
        }
        return $violations
    }

    # flow/report.tcl times each corner alone, since a session with both
    # gives clk_fwd the slow corner's latency at the fast one. A report that
    # stops or lacks a figure stops the stage.
    proc cellular_figures {name} {
        global build_dir
        set ::env(FLOW_DB)         $build_dir/$name.odb
        set ::env(FLOW_PARASITICS) $build_dir/$name.spef
        unset -nocomplain ::env(REPORT_CORNER)
        if {[catch {exec openroad -no_init -exit -threads 4 flow/report.tcl 2>@1} output]} {
            puts $output
            error "eco: the timing report of $name stopped"
        }
        set figures {}
        foreach line [split $output "\n"] {
            if {[regexp {^REPORT \S+ (slow|fast) cellular \S+ setup_wns (\S+) setup_tns \S+ hold_wns (\S+)} \
                    $line -> corner setup hold]} {
                dict set figures $corner [list $setup $hold]
            } elseif {[regexp {^REPORT \S+ area cells (\d+)} $line -> cells]} {
                dict set figures cells $cells
            } else {
                continue
            }
            puts $line
        }
        if {[dict size $figures] != 3} {
            puts $output
            error "eco: the timing report of $name lacks a figure"
        }
        return $figures
    }

    # Setup is the first figure of a corner and hold the second. A figure is
    # met only with the margin that sign-off's RC scaling takes from it.
    proc slack_met {figures sides} {
        set margins {0.15 0.05}
        foreach corner {slow fast} {
            foreach side $sides {
                if {[lindex [dict get $figures $corner] $side] < [lindex $margins $side]} {
                    return 0
                }
            }
        }
        return 1
    }

    file delete $build_dir/5_3_route.spef
    eco_session extract 5_3_route
    set before [cellular_figures 5_3_route]

    set before_electrical [electrical_violations 5_3_route]

    set input  5_3_route
    set after  $before
    set after_electrical $before_electrical
    set rounds 0

    # A routed design that already meets both is kept as it is, because every
    # round routes the whole design again.
    if {[slack_met $before {0 1}] && !$before_electrical} {
        # The copies keep their source's time in whole seconds, which make
        # would take as older than the routed database.
        foreach extension {odb spef} {
            file copy -force $build_dir/5_3_route.$extension $build_dir/5_4_eco.$extension
            file mtime $build_dir/5_4_eco.$extension [clock seconds]
        }
        puts "ECO not needed: the routed design meets setup, hold and the electrical limits with margin"
        set rounds -1
    }
    # A round that gains nothing on what it was run for is not repeated,
    # because the next starts from the same figures. Run 047 spent two full
    # routes on two capacitance figures inside the flow's margin that each
    # round moved to other nets.
    proc round_gained {previous after previous_electrical after_electrical} {
        set margins {0.15 0.05}
        if {$after_electrical < $previous_electrical} {
            return 1
        }
        foreach corner {slow fast} {
            foreach side {0 1} {
                set was [lindex [dict get $previous $corner] $side]
                set now [lindex [dict get $after $corner] $side]
                if {$was < [lindex $margins $side] && $now > $was + 0.005} {
                    return 1
                }
            }
        }
        return 0
    }

    while {$rounds >= 0 && $rounds < 3} {
        set previous $after
        set previous_electrical $after_electrical
        set ::env(ECO_SETUP) [expr {![slack_met $after 0]}]
        eco_session round $input
        set after [cellular_figures 5_4_eco]
        set after_electrical [electrical_violations 5_4_eco]
        set input 5_4_eco
        incr rounds
        if {[slack_met $after {0 1}] && !$after_electrical} break
        if {![round_gained $previous $after $previous_electrical $after_electrical]} {
            puts "ECO round $rounds gained nothing on the figures it was run for, so no further round"
            break
        }
    }

    set summary {}
    foreach corner {slow fast} {
        lassign [dict get $before $corner] setup_before hold_before
        lassign [dict get $after $corner]  setup_after  hold_after
        lappend summary "$corner setup $setup_before -> $setup_after hold $hold_before -> $hold_after"
    }
    set added [expr {[dict get $after cells] - [dict get $before cells]}]
    set rounds [expr {max($rounds, 0)}]
    puts "ECO cellular WNS (ns) after $rounds rounds: [join $summary {, }]; $added cells added"
    puts "ECO electrical violations at the flow's margins: $before_electrical -> $after_electrical"
    if {![slack_met $after {0 1}] || $after_electrical} {
        puts "ECO timing or electrical limits still missed after $rounds rounds"
    }
}
