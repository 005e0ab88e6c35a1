# ==============================================================================
# pin_nets.tcl
# Pin nets laid as in the record of release 1.3
# ==============================================================================

# Release 1.4 must keep release 1.3's antenna figures as bounds on every pin,
# so each pin net gets release 1.3's cells, places and wiring from the record
# that scripts/pins/pin_net_record.tcl wrote from release 1.3's layout. The
# cells' sites are held by hard blockages from the pin stage until the stage
# that creates the port cells, and the wiring is laid as fixed before global
# routing, so that the detailed router keeps it and routes around it.

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------
proc pin_nets_read {file} {
    set record {}
    set input [open $file]
    foreach line [split [read $input] \n] {
        if {$line eq "" || [string match #* $line]} continue
        set kind [lindex $line 0]
        set port [lindex $line 1]
        switch $kind {
            pin {
                dict set record $port net [lindex $line 2]
                dict set record $port cells {}
                dict set record $port ops {}
            }
            cell {
                dict with record $port {
                    lappend cells [lrange $line 2 end]
                }
            }
            default {
                dict with record $port {
                    lappend ops [concat $kind [lrange $line 2 end]]
                }
            }
        }
    }
    close $input
    return $record
}

proc pin_nets_footprint {cell} {
    lassign $cell name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "pin_nets: no master $master_name"
    }
    if {$orient ni {R0 MX MY R180}} {
        error "pin_nets: $name has orientation $orient"
    }
    list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]
}

# ------------------------------------------------------------------------------
# Sites held for the port cells
# ------------------------------------------------------------------------------
# One site clear on each side, as detailed placement pads every cell.
# Cells under the fixed Metal1 and Metal2 wiring could not be reached by
# their own nets (68 shorts on Metal2 that the router could not mend, run
# 042), so those wires' shapes inside the core are held as well, apart from
# the port cells' own sites, until the fill stage.
proc pin_nets_rect_minus {rect cut} {
    lassign $rect x1 y1 x2 y2
    lassign $cut a1 b1 a2 b2
    if {$a1 >= $x2 || $a2 <= $x1 || $b1 >= $y2 || $b2 <= $y1} {
        return [list $rect]
    }
    set pieces {}
    if {$b1 > $y1} { lappend pieces [list $x1 $y1 $x2 $b1] }
    if {$b2 < $y2} { lappend pieces [list $x1 $b2 $x2 $y2] }
    set low  [expr {max($y1, $b1)}]
    set high [expr {min($y2, $b2)}]
    if {$a1 > $x1} { lappend pieces [list $x1 $low $a1 $high] }
    if {$a2 < $x2} { lappend pieces [list $a2 $low $x2 $high] }
    return $pieces
}

proc pin_nets_reserve {record} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set site  [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
    set sites {}
    dict for {port entry} $record {
        foreach cell [dict get $entry cells] {
            lassign [pin_nets_footprint $cell] x1 y1 x2 y2
            set box [list [expr {$x1 - $site}] $y1 [expr {$x2 + $site}] $y2]
            odb::dbBlockage_create $block {*}$box
            lappend sites $box
        }
    }

    set probe [odb::dbNet_create $block pin_nets_probe]
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set held 0
    dict for {port entry} $record {
        if {[llength [dict get $entry ops]] == 0} continue
        $paths begin [pin_nets_encode $probe [dict get $entry ops]]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set box [$shape cget -shape]
                set layer [expr {[$box isVia] ? [[$box getTechVia] getBottomLayer] : [$box getTechLayer]}]
                if {[$layer getName] ni {Metal1 Metal2}} continue
                set rect [list [expr {max([$box xMin] - $site / 2, [$core xMin])}] [expr {max([$box yMin], [$core yMin])}] \
                               [expr {min([$box xMax] + $site / 2, [$core xMax])}] [expr {min([$box yMax], [$core yMax])}]]
                if {[lindex $rect 0] >= [lindex $rect 2] || [lindex $rect 1] >= [lindex $rect 3]} continue
                set pieces [list $rect]
                foreach cut $sites {
                    set pieces [concat {*}[lmap piece $pieces { pin_nets_rect_minus $piece $cut }]]
                }
                foreach piece $pieces {
                    odb::dbBlockage_create $block {*}$piece
                    incr held
                }
            }
        }
    }
    odb::dbNet_destroy $probe
    puts "PIN NETS [llength $sites] port cell sites and $held pieces of fixed Metal1 and Metal2 wiring held"
}

proc pin_nets_release {} {
    set released 0
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {![$blockage isSoft]} {
            odb::dbBlockage_destroy $blockage
            incr released
        }
    }
    puts "PIN NETS $released hard blockages released"
}

# ------------------------------------------------------------------------------
# Port cells
# ------------------------------------------------------------------------------
# The port's own cell takes the recorded master and place; a recorded diode
# is added. The pin net is then left alone by every repair, but the tree
# stage still joins its clock port cells to the tree (keep 0) and marks them
# once the tree is built. The cells themselves stay free, since repair_design
# stops (RSZ-3006) where a net that it buffers ends on a dont_touch cell;
# pin_nets_restore gives back any master that a repair changed.
# Where release 1.3's pin net fed several buffers (scan_en), the port cell
# takes the recorded buffer nearest the pin, and each further one is added
# and takes the port cell's loads that lie nearer to it than to the others.
proc pin_nets_distance {x y iterm} {
    lassign [$iterm getAvgXY] found load_x load_y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] load_x load_y
    }
    expr {abs($load_x - $x) + abs($load_y - $y)}
}

proc pin_nets_place {record ports {keep 1}} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set site  [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
    set held {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        dict set held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $blockage
    }

    set placed 0
    foreach port $ports {
        set entry [dict get $record $port]
        set bterm [$block findBTerm $port]
        set net [$bterm getNet]
        set cells [dict get $entry cells]
        if {[llength $cells] == 0} continue
        # An input that buffer_ports passed over, because it already drove
        # several buffers (scan_en, test_mode), gets a port cell here.
        set loads [$net getITerms]
        if {[llength $loads] > 1 && [$bterm getIoType] eq "INPUT"} {
            set port_cell [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] pin_input_[incr placed]]
            set inner [odb::dbNet_create $block pin_input_${placed}_net]
            foreach load $loads {
                $load disconnect
                $load connect $inner
            }
            [$port_cell findITerm A] connect $net
            [$port_cell findITerm X] connect $inner
        }
        set present [lmap iterm [$net getITerms] { $iterm getInst }]
        if {[llength $present] != 1} {
            error "pin_nets: $port joins [llength $present] cells before its port cell is placed"
        }
        set port_cell [lindex $present 0]

        # Recorded buffers by distance from the pin
        lassign [$bterm getFirstPinLocation] found pin_x pin_y
        set own {}
        foreach cell $cells {
            if {[lindex $cell 1] eq "sg13g2_antennanp"} continue
            lassign [pin_nets_footprint $cell] x1 y1 x2 y2
            lappend own [list [expr {abs(($x1 + $x2) / 2 - $pin_x) + abs(($y1 + $y2) / 2 - $pin_y)}] $cell]
        }
        set own [lmap item [lsort -integer -index 0 $own] { lindex $item 1 }]
        if {[llength $own] == 0} {
            error "pin_nets: $port has no recorded port cell"
        }

        # Loads of the port cell split among the recorded buffers
        set output [lindex [lmap iterm [$port_cell getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set shares {}
        if {[llength $own] > 1 && ($output eq "" || [$output getNet] eq "NULL")} {
            error "pin_nets: port cell [$port_cell getName] of $port drives nothing"
        }

        foreach cell $cells {
            lassign $cell name master_name x y orient pin
            lassign [pin_nets_footprint $cell] x1 y1 x2 y2
            set key [list [expr {$x1 - $site}] $y1 [expr {$x2 + $site}] $y2]
            if {![dict exists $held $key]} {
                error "pin_nets: no held site for $name of $port"
            }
            odb::dbBlockage_destroy [dict get $held $key]
            dict unset held $key

            set master [$db findMaster $master_name]
            if {$master_name eq "sg13g2_antennanp"} {
                set inst [odb::dbInst_create $block $master pin_diode_[incr placed]]
                [$inst findITerm $pin] connect $net
            } elseif {$cell eq [lindex $own 0]} {
                set inst $port_cell
                if {[$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] ne $net} {
                    error "pin_nets: port cell [$inst getName] of $port does not join the pin at $pin"
                }
                if {[$inst getMaster] ne $master && ![$inst swapMaster $master]} {
                    error "pin_nets: [$inst getName] cannot take $master_name"
                }
                incr placed
            } else {
                set inst [odb::dbInst_create $block $master pin_fanout_[incr placed]]
                [$inst findITerm $pin] connect $net
                set fanout_net [odb::dbNet_create $block pin_fanout_${placed}_net]
                [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] \
                    connect $fanout_net
                dict set shares $cell $fanout_net
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
        }
        $net setDoNotTouch $keep

        if {[dict size $shares]} {
            set moved 0
            foreach load [[$output getNet] getITerms] {
                if {$load eq $output} continue
                set nearest [lindex $own 0]
                set best [pin_nets_distance [lindex $nearest 2] [lindex $nearest 3] $load]
                foreach cell [lrange $own 1 end] {
                    set distance [pin_nets_distance [lindex $cell 2] [lindex $cell 3] $load]
                    if {$distance < $best} {
                        set nearest $cell
                        set best $distance
                    }
                }
                if {[dict exists $shares $nearest]} {
                    $load disconnect
                    $load connect [dict get $shares $nearest]
                    incr moved
                }
            }
            puts "PIN NETS $port: [llength $own] recorded buffers, $moved loads moved from [$port_cell getName]"
        }
    }
    puts "PIN NETS $placed port cells placed as recorded for [llength $ports] ports"
}

proc pin_nets_keep {record ports} {
    set block [ord::get_db_block]
    foreach port $ports {
        set net [[$block findBTerm $port] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set found 0
            foreach cell [dict get $record $port cells] {
                lassign $cell name master_name x y orient
                if {[$inst getLocation] eq [list $x $y] && [$inst getOrient] eq $orient
                    && [[$inst getMaster] getName] eq $master_name} {
                    set found 1
                }
            }
            if {!$found} {
                error "pin_nets: [$inst getName] on $port no longer stands as recorded"
            }
        }
        $net setDoNotTouch 1
    }
}

# Release 1.3's antenna repair put diodes against scan_en's buffers, so the
# recorded cells keep no padding of their own; their neighbours keep theirs.
proc pin_nets_padding {record} {
    set block [ord::get_db_block]
    set names {}
    dict for {port entry} $record {
        if {[llength [dict get $entry cells]] == 0} continue
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            lappend names [[$iterm getInst] getName]
        }
    }
    set_placement_padding -instances [get_cells $names] -left 0 -right 0
}

proc pin_nets_restore {record} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set restored {}
    dict for {port entry} $record {
        set cells [dict get $entry cells]
        if {[llength $cells] == 0} continue
        set net [[$block findBTerm $port] getNet]
        set by_place {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            dict set by_place [list {*}[$inst getLocation] [[$iterm getMTerm] getName]] $inst
        }
        if {[dict size $by_place] != [llength $cells]} {
            error "pin_nets: $port joins [dict size $by_place] cells, the record [llength $cells]"
        }
        foreach cell $cells {
            lassign $cell name master_name x y orient pin
            if {![dict exists $by_place [list $x $y $pin]]} {
                error "pin_nets: $port has no cell at $x $y as recorded for $name"
            }
            set inst [dict get $by_place [list $x $y $pin]]
            if {[[$inst getMaster] getName] ne $master_name} {
                if {![$inst swapMaster [$db findMaster $master_name]]} {
                    error "pin_nets: [$inst getName] cannot take $master_name again"
                }
                lappend restored $port
            }
            if {[$inst getOrient] ne $orient} {
                error "pin_nets: [$inst getName] on $port turned to [$inst getOrient]"
            }
        }
    }
    puts "PIN NETS [llength $restored] port cells given their recorded masters again[expr {[llength $restored] ? ": [join $restored {, }]" : ""}]"
}

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------
# Every path is laid as FIXED, which the detailed router keeps. A junction
# names a recorded point or via, which the encoder numbers afresh.
proc pin_nets_encode {net ops {recorded {}} {by_place {}}} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set encoder [odb::dbWireEncoder]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    set ids {}
    foreach op $ops {
        set args [lrange $op 1 end]
        switch [lindex $op 0] {
            path {
                $encoder newPath [$tech findLayer [lindex $args 0]] FIXED
            }
            junction {
                $encoder newPath [dict get $ids [lindex $args 0]] FIXED
            }
            point {
                dict set ids [lindex $args 0] [$encoder addPoint {*}[lrange $args 1 2]]
            }
            point_ext {
                dict set ids [lindex $args 0] [$encoder addPoint {*}[lrange $args 1 3]]
            }
            tech_via {
                dict set ids [lindex $args 0] [$encoder addTechVia [$tech findVia [lindex $args 1]]]
            }
            rect {
                $encoder addRect {*}$args
            }
            iterm {
                set key [dict get $recorded [lindex $args 0]]
                $encoder addITerm [dict get $by_place [lreplace $key end end [lindex $args 1]]]
            }
            bterm {
                $encoder addBTerm [$block findBTerm [lindex $args 0]]
            }
            default {
                error "pin_nets: wiring op [lindex $op 0] on [$net getName]"
            }
        }
    }
    $encoder end
    return $wire
}

proc pin_nets_wire {record} {
    set block [ord::get_db_block]
    set count 0
    dict for {port entry} $record {
        set ops [dict get $entry ops]
        if {[llength $ops] == 0} continue
        set net [[$block findBTerm $port] getNet]

        # The wiring joins its cells by shape alone, and the router does not
        # check a fixed net, so every recorded cell must stand as recorded.
        set by_place {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            dict set by_place [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
                                   [[$iterm getMTerm] getName]] $iterm
        }
        set recorded {}
        foreach cell [dict get $entry cells] {
            lassign $cell name master_name x y orient pin
            set key [list $x $y $orient $master_name $pin]
            if {![dict exists $by_place $key]} {
                error "pin_nets: $port has no $master_name/$pin at $x $y $orient as recorded for $name"
            }
            dict set recorded $name $key
        }
        if {[dict size $recorded] != [dict size $by_place]} {
            error "pin_nets: $port joins [dict size $by_place] cell pins, the record [dict size $recorded]"
        }

        pin_nets_encode $net $ops $recorded $by_place
        incr count
    }
    puts "PIN NETS $count pin nets wired as recorded"
}
