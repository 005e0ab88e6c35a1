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
    # Repairs of earlier sessions
    # --------------------------------------------------------------------------
    # A session that ends on a repair names it for the next one, because a net
    # released or reconnected inside a session is not seen by that session's
    # global router. Held nets in a routing violation are released, so they are
    # routed with the changed nets. A spare diode leaves its tie for the net
    # whose antenna it repairs, and its tie net is routed too.
    set released_file $eco_dir/released_nets.txt
    set diodes_file   $eco_dir/diodes.txt
    foreach name [expr {[file exists $released_file] ? [read_names $released_file] : {}}] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_route: released net $name is not in the patched DEF"
        }
        dict set changed $name $net
    }
    set used_diodes {}
    foreach line [expr {[file exists $diodes_file] ? [read_names $diodes_file] : {}}] {
        lassign $line diode_name net_name
        set diode [$block findInst $diode_name]
        set net   [$block findNet $net_name]
        if {$diode eq "NULL" || $net eq "NULL"} {
            error "eco_route: diode line '$line' names no instance or net of the patched DEF"
        }
        set pin [$diode findITerm A]
        set tie [$pin getNet]
        $pin disconnect
        $pin connect $net
        dict set changed [$tie getName] $tie
        dict set changed $net_name $net
        lappend used_diodes $diode_name
        puts "ECO antenna: $diode_name joins $net_name, off [$tie getName]"
    }
    foreach net [dict values $changed] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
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
            -droute_end_iter 20 \
            -verbose 1
    }

    proc violating_nets {} {
        global changed
        lmap net [dict values $changed] { expr {[check_antennas -net [$net getName]] ? $net : [continue]} }
    }

    set started [clock milliseconds]
    route_changed 1
    set route_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

    # --------------------------------------------------------------------------
    # Violations that the next session repairs
    # --------------------------------------------------------------------------
    # Clock and supply nets are never released.
    proc violation_nets {} {
        global eco_dir
        set handle [open $eco_dir/2_route_drc.rpt]
        set text [read $handle]
        close $handle
        set names {}
        foreach {line sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
            # Bus bits stay escaped, as the database names them
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend names $name
                }
            }
        }
        lsort -unique $names
    }

    proc is_clock_net {net} {
        if {[$net getSigType] in {CLOCK POWER GROUND}} {
            return 1
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                return 1
            }
        }
        return 0
    }

    set handle [open $eco_dir/2_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle

    set releasing {}
    if {$violations} {
        foreach name [violation_nets] {
            if {[dict exists $changed $name]} continue
            set net [$block findNet $name]
            if {$net eq "NULL" || [is_clock_net $net]} {
                error "eco_route: a routing violation involves $name, which is a clock or supply net or none"
            }
            lappend releasing $name
        }
    }
    if {[llength $releasing]} {
        set handle [open $released_file a]
        puts $handle [join $releasing "\n"]
        close $handle
        puts "ECO route again: releasing [join $releasing {, }], held nets in $violations routing violations"
        exit 3
    }

    # A net that still breaks the antenna rule after the jumpers takes a free
    # spare diode: that of a spare group on the net, or else the one nearest a
    # load.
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

    # A diode named for one net in this session is not free for the next.
    proc spare_diode {net taken} {
        global block
        set diodes [lmap diode [free_spare_diodes] { expr {$diode in $taken ? [continue] : $diode} }]
        foreach iterm [$net getITerms] {
            if {[regexp {^(spare_.+)_[^_]+$} [[$iterm getInst] getName] -> group]
                && [set own [$block findInst ${group}_diode]] in $diodes} {
                return $own
            }
        }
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
        if {$best eq ""} {
            error "eco_route: [$net getName] breaks the antenna rule and no spare diode is free"
        }
        return [lindex $best 1]
    }

    set violating [violating_nets]
    if {[llength $violating] && [llength $used_diodes] < 8} {
        set handle [open $diodes_file a]
        set taken {}
        foreach net $violating {
            # The next session routes the net again, so its ratios are kept
            # in this session's log.
            check_antennas -verbose -net [$net getName]
            set diode [spare_diode $net $taken]
            lappend taken $diode
            puts $handle "[$diode getName] [$net getName]"
            puts "ECO route again: [$diode getName] for the antenna of [$net getName]"
        }
        close $handle
        exit 3
    }
    set antennas [llength $violating]

    # --------------------------------------------------------------------------
    # Results
    # --------------------------------------------------------------------------
    # The router's own connectivity check stops the session on an open net.
    # A run with violations, antennas or unrouted nets keeps its DEF for
    # inspection, and the stage fails. A changed net left with one pin, such
    # as a tie net whose loads all went, gets no wire.
    set rerouted [lmap net [dict values $changed] { expr {[$net getWire] ne "NULL" ? [$net getName] : [continue]} }]

    write_names $eco_dir/rerouted_nets.txt [lsort [dict keys $changed]]
    write_names $eco_dir/2_dont_touch.txt [lmap line [read_names $eco_dir/dont_touch.txt] {
        expr {[lindex $line 1] in $used_diodes ? [continue] : $line}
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

    # Extracted as the flow extracts its final database, for the own checks
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $eco_dir/eco.spef
    puts "STAGE eco written"
}
