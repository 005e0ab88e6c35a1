# ==============================================================================
# eco_route.tcl
# Route an ECO's changed nets, every other net held
# ==============================================================================

source flow/setup.tcl
set eco_dir $::env(ECO_BUILD)
set step    $::env(ECO_ROUTE_STEP)

proc read_names {path} {
    set handle [open $path]
    set names [lsearch -all -inline -not -exact [split [read $handle] "\n"] {}]
    close $handle
    return $names
}

proc write_names {path names} {
    set handle [open $path w]
    puts -nonewline $handle [join [concat $names {{}}] "\n"]
    close $handle
}

# ==============================================================================
# Held-net route
# ==============================================================================
# The scratch session starts from the patched DEF, because one started from
# the .odb crashed in the router. Only the changed nets' wiring leaves it.
if {$step eq "held"} {
    set session_start [clock milliseconds]
    read_physical_views
    read_def $eco_dir/1_patched.def
    set block [ord::get_db_block]

    set changed {}
    foreach name [read_names $eco_dir/changed_nets.txt] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            error "eco_route: $name is no signal net of the patched DEF"
        }
        dict set changed $name $net
    }
    if {![dict size $changed]} {
        error "eco_route: $eco_dir/changed_nets.txt names no net"
    }

    # --------------------------------------------------------------------------
    # Held nets as special wires
    # --------------------------------------------------------------------------
    # The router neither routes nor moves special nets and keeps clear of their
    # shapes, so each held net becomes special, with every segment, via and
    # patch of its wire as a special box. The boxes carry a shape type because
    # the router extends a plain special box by half its width at both ends.
    set wire_path  [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set path_items [odb::dbWirePathItr]
    set decoder    [odb::dbWireDecoder]

    proc add_box {swire layer x1 y1 x2 y2} {
        set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE $direction
    }

    # The path iterator skips patches, and the decoder gives a patch's layer
    # and origin but not its size, which is read from the raw wire data
    # (opcode 14, then four offsets).
    proc wire_patches {wire} {
        set patches {}
        set length [$wire length]
        for {set index 0} {$index < $length} {incr index} {
            if {([$wire getOpcode $index] & 31) == 14} {
                lappend patches [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]
            }
        }
        return $patches
    }

    proc hold_net {net} {
        global wire_path path_shape path_items decoder
        set wire [$net getWire]
        $net setSpecial
        if {$wire eq "NULL"} {
            return 0
        }
        set swire [odb::dbSWire_create $net ROUTED]

        $path_items begin $wire
        while {[$path_items getNextPath $wire_path]} {
            while {[$path_items getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set origin [$path_shape cget -point]
                    odb::dbSBox_create $swire $via [$origin getX] [$origin getY] COREWIRE
                } else {
                    add_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }

        set patches [wire_patches $wire]
        if {[llength $patches]} {
            set x 0
            set y 0
            $decoder begin $wire
            while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
                if {$opcode == $::odb::dbWireDecoder_POINT} {
                    lassign [$decoder getPoint] x y
                } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint_ext] x y
                } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
                    set patches [lassign $patches patch]
                    lassign $patch x1 y1 x2 y2
                    add_box $swire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
                }
            }
            if {[llength $patches]} {
                error "eco_route: [$net getName] has patches that the decoder did not reach"
            }
        }
        odb::dbWire_destroy $wire
        return 1
    }

    set held 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
            incr held [hold_net $net]
        }
    }
    puts [format "ECO held nets: %d, as special wires after %.0f s; changed nets: %d" \
        $held [expr {([clock milliseconds] - $session_start) / 1000.0}] [dict size $changed]]

    # --------------------------------------------------------------------------
    # Global and detailed route of the changed nets
    # --------------------------------------------------------------------------
    # Layers and adjustments as in the flow's routing. The global router does
    # not count the held wires, so crowding is left to the detailed router.
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15

    proc route_changed {round} {
        global eco_dir
        global_route -allow_congestion -congestion_report_file $eco_dir/2_congestion_$round.rpt
        repair_antennas sg13g2_antennanp -jumper_only -ratio_margin 10
        detailed_route \
            -output_drc $eco_dir/2_route_drc.rpt \
            -or_seed 1 \
            -droute_end_iter 64 \
            -verbose 1
    }

    proc violating_nets {} {
        global changed
        lmap net [dict values $changed] { expr {[check_antennas -net [$net getName]] ? $net : [continue]} }
    }

    set started [clock milliseconds]
    route_changed 1
    set released {}

    # --------------------------------------------------------------------------
    # Antennas without new cells
    # --------------------------------------------------------------------------
    # Jumpers to a higher layer come first, in the global route above. A net
    # that still breaks the rule gets a free spare diode, taken off its tie:
    # that of a spare group on the net, or else the one nearest a load. The
    # changed nets are routed again, the diode's tie net among them, released
    # from the held ones.
    proc free_spare_diodes {} {
        global block
        set diodes {}
        foreach inst [$block getInsts] {
            if {![string match spare_*_diode [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
            set net [[$inst findITerm A] getNet]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                lappend diodes $inst
            }
        }
        return $diodes
    }

    proc centre {inst} {
        set box [$inst getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    proc attach_spare_diode {net} {
        global block changed released
        set diodes [free_spare_diodes]
        set diode ""
        foreach iterm [$net getITerms] {
            if {[regexp {^(spare_.+)_[^_]+$} [[$iterm getInst] getName] -> group]
                && [set own [$block findInst ${group}_diode]] in $diodes} {
                set diode $own
                break
            }
        }
        if {$diode eq ""} {
            set best ""
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [centre [$iterm getInst]] x y
                foreach candidate $diodes {
                    lassign [centre $candidate] dx dy
                    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $candidate]
                    }
                }
            }
            set diode [lindex $best 1]
        }
        if {$diode eq ""} {
            error "eco_route: [$net getName] breaks the antenna rule and no spare diode is free"
        }
        set pin [$diode findITerm A]
        set tie [$pin getNet]
        $pin disconnect
        foreach swire [$tie getSWires] {
            odb::dbSWire_destroy $swire
        }
        $tie clearSpecial
        $pin connect $net
        dict set changed [$tie getName] $tie
        lappend released [$diode getName]
        puts "ECO antenna: [$diode getName] joins [$net getName], off [$tie getName]"
    }

    for {set round 2} {$round <= 3} {incr round} {
        set violating [violating_nets]
        if {![llength $violating]} break
        foreach net $violating {
            attach_spare_diode $net
        }
        foreach net [dict values $changed] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        route_changed $round
    }
    set antennas [llength [violating_nets]]
    set route_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

    # --------------------------------------------------------------------------
    # Results
    # --------------------------------------------------------------------------
    # The router's own connectivity check stops the session on an open net.
    # A run with violations, antennas or unrouted nets keeps its DEF for
    # inspection, and the stage fails. A changed net left with one pin, such
    # as a tie net whose loads all went, gets no wire.
    set handle [open $eco_dir/2_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    set rerouted [lmap net [dict values $changed] { expr {[$net getWire] ne "NULL" ? [$net getName] : [continue]} }]

    write_names $eco_dir/rerouted_nets.txt [lsort [dict keys $changed]]
    write_names $eco_dir/2_dont_touch.txt [lmap line [read_names $eco_dir/dont_touch.txt] {
        expr {[lindex $line 1] in $released ? [continue] : $line}
    }]
    write_def $eco_dir/2_held.def
    puts [format "ECO nets rerouted: %d of %d changed; route %.0f s, session %.0f s" [llength $rerouted] \
        [dict size $changed] $route_seconds [expr {([clock milliseconds] - $session_start) / 1000.0}]]
    puts "ECO detailed routing violations: $violations; antenna violations: $antennas"
    if {$violations || $antennas || ![design_is_routed -verbose]} {
        error "eco_route: $violations violations, $antennas antenna violations, or nets left unrouted"
    }
}

# ==============================================================================
# Database, DEF and netlist
# ==============================================================================
# The DEF carries no dont_touch, so the patched database's marks are set again,
# less those of spare diodes that the route put to use.
if {$step eq "outputs"} {
    read_physical_views
    read_def $eco_dir/3_spliced.def
    set block [ord::get_db_block]

    foreach line [read_names $eco_dir/2_dont_touch.txt] {
        lassign $line kind name
        set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
        if {$object eq "NULL"} {
            error "eco_route: dont_touch $kind $name is not in the spliced DEF"
        }
        $object setDoNotTouch 1
    }
    if {![design_is_routed -verbose]} {
        error "eco_route: the spliced DEF has unrouted nets"
    }

    write_db      $eco_dir/eco.odb
    write_def     $eco_dir/eco.def
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $eco_dir/eco.v
    puts "STAGE eco written"
}
