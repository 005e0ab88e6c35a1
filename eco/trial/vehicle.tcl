# ==============================================================================
# vehicle.tcl
# One spare group made from fill on release 1.0
# ==============================================================================

# Release 1.0's layout has no spare cells. For trials on it, three sg13g2_fill_4
# cells beside a net with margin become a group of the shape that release 1.1
# places: two sg13g2_inv_2 with their inputs on the group's own tie-low cell.
# The tie net is then the only changed net, routed by the held-net route.
set flow_corners {slow fast}
source flow/setup.tcl
source eco/trial/margin.tcl
set eco_dir $::env(ECO_BUILD)
file mkdir $eco_dir

read_db $::env(ECO_START_DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(ECO_START_SPEF)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Cells by tile
# ------------------------------------------------------------------------------
set tile  [expr {20 * $dbu}]
set reach [expr {15 * $dbu}]
set cells {}
foreach inst [$block getInsts] {
    lassign [centre $inst] x y
    dict lappend cells [expr {$x / $tile}],[expr {$y / $tile}] $inst
}

proc nearby {x y distance} {
    global cells tile
    set found {}
    for {set column [expr {($x - $distance) / $tile}]} {$column <= ($x + $distance) / $tile} {incr column} {
        for {set row [expr {($y - $distance) / $tile}]} {$row <= ($y + $distance) / $tile} {incr row} {
            if {[dict exists $cells $column,$row]} {
                lappend found {*}[dict get $cells $column,$row]
            }
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Fill clear of routed Metal1
# ------------------------------------------------------------------------------
# Routes may cross a fill cell on Metal1 or land a Via1 there, which an
# inverter's pins would short. A fill cell qualifies only when no wire of the
# nets around it comes within 0.3 um on those layers.
set wire_path  [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_items [odb::dbWirePathItr]

proc metal1_boxes {net} {
    global wire_path path_shape path_items
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    $path_items begin $wire
    while {[$path_items getNextPath $wire_path]} {
        while {[$path_items getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set layer [expr {$via eq "NULL" ? "" : [[$via getBottomLayer] getName]}]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer eq "Metal1"} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

proc is_clear {fill} {
    global dbu
    set box [$fill getBBox]
    set margin [expr {round(0.3 * $dbu)}]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    lassign [centre $fill] x y
    set nets {}
    foreach inst [nearby $x $y [expr {10 * $dbu}]] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        foreach shape [metal1_boxes $net] {
            lassign $shape a0 b0 a1 b1
            if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
                return 0
            }
        }
    }
    return 1
}

# ------------------------------------------------------------------------------
# Net with margin and three fill cells beside it
# ------------------------------------------------------------------------------
set chosen ""
foreach candidate [margin_nets 1.0 0.3] {
    lassign [centre [[dict get $candidate driver] getInst]] x0 y0
    lassign [centre [[dict get $candidate load] getInst]] x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set fills {}
    foreach inst [nearby $x $y $reach] {
        if {[[$inst getMaster] getName] ne "sg13g2_fill_4"} continue
        lassign [centre $inst] fx fy
        if {abs($fx - $x) + abs($fy - $y) <= $reach && [is_clear $inst]} {
            lappend fills $inst
        }
        if {[llength $fills] == 3} break
    }
    if {[llength $fills] == 3} {
        set chosen $candidate
        break
    }
}
if {$chosen eq ""} {
    error "vehicle: no net with margin has three clear sg13g2_fill_4 cells within 15 um"
}
puts "VEHICLE net [[dict get $chosen net] getName], fill [join [lmap fill $fills { $fill getName }] {, }]"

# ------------------------------------------------------------------------------
# Group
# ------------------------------------------------------------------------------
# Names, masters and marks as flow/spares.tcl gives them.
set group spare_g000
set tie_net [odb::dbNet_create $block ${group}_tielo0_net]
foreach kind {inv0 inv1 tielo0} master {sg13g2_inv_2 sg13g2_inv_2 sg13g2_tielo} fill $fills {
    set location [$fill getLocation]
    set orient   [$fill getOrient]
    odb::dbInst_destroy $fill
    set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$kind]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    if {$kind eq "tielo0"} {
        [$inst findITerm L_LO] connect $tie_net
    } else {
        [$inst findITerm A] connect $tie_net
    }
    puts [format "VEHICLE %s %s at %.2f %.2f %s" [$inst getName] $master \
        {*}[lmap value $location { expr {$value / double($dbu)} }] $orient]
}

# global_connect passes over dont_touch cells, so the marks come last.
global_connect
foreach kind {inv0 inv1 tielo0} {
    [$block findInst ${group}_$kind] setDoNotTouch 1
}
$tie_net setDoNotTouch 1

write_def $eco_dir/1_patched.def
set handle [open $eco_dir/changed_nets.txt w]
puts $handle [$tie_net getName]
close $handle
set handle [open $eco_dir/dont_touch.txt w]
foreach kind {inv0 inv1 tielo0} {
    puts $handle "inst ${group}_$kind"
}
puts $handle "net [$tie_net getName]"
close $handle
