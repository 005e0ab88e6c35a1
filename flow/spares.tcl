# ==============================================================================
# spares.tcl
# Spare cell groups on a grid over the logic
# ==============================================================================

source flow/setup.tcl
load_stage 3_2_scan
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------
# kind  master  tied inputs (low)  tied inputs (high)
# Every input is tied, outputs stay open. A flop's clock pin joins its
# domain's clock net here, ahead of the tree, so that it gets a leaf of its own.
set group_cells {
    flop0  sg13g2_dfrbp_1        {D}          {RESET_B}
    flop1  sg13g2_dfrbp_1        {D}          {RESET_B}
    nand   sg13g2_nand2_1        {A B}        {}
    nor    sg13g2_nor2_1         {A B}        {}
    inv0   sg13g2_inv_2          {A}          {}
    inv1   sg13g2_inv_2          {A}          {}
    mux    sg13g2_mux2_1         {A0 A1 S}    {}
    ao     sg13g2_a21oi_1        {A1 A2 B1}   {}
    xor    sg13g2_xor2_1         {A B}        {}
    buf    sg13g2_buf_2          {A}          {}
    dly0   sg13g2_dlygate4sd3_1  {A}          {}
    dly1   sg13g2_dlygate4sd3_1  {A}          {}
    diode  sg13g2_antennanp      {A}          {}
}

# Groups whose middle lies this close to an SRAM's pin edge carry four more
# delay cells, for hold at SRAM address and data inputs.
set sram_edge_reach 80.0
set sram_edge_cells {
    dly2   sg13g2_dlygate4sd3_1  {A}          {}
    dly3   sg13g2_dlygate4sd3_1  {A}          {}
    dly4   sg13g2_dlygate4sd3_1  {A}          {}
    dly5   sg13g2_dlygate4sd3_1  {A}          {}
}

# The kit's fanout limit of 8 holds for tie cells too, so a group has as many
# tie-low cells as its low inputs need.
set tie_fanout 8

# ------------------------------------------------------------------------------
# Grid, area and keep-outs
# ------------------------------------------------------------------------------
# Tiles of 200 um put every point within 141 um of a tile's middle. Each tile
# with logic gets one group, and the densest tiles more, up to 2% of the
# standard-cell area.
set tile_size   200.0
set spare_share 0.02
set max_groups_per_tile 3

# Clock paths where a spare would add load or distortion
proc instances_matching {patterns} {
    global block
    set found {}
    foreach instance [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$instance getName]]} {
                lappend found $instance
                break
            }
        }
    }
    return $found
}

proc bounding_box {instances margin} {
    global dbu
    set box ""
    foreach instance $instances {
        set b [$instance getBBox]
        if {$box eq ""} {
            set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] \
                          [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
        }
    }
    if {$box eq ""} {
        error "spares: no instance for a keep-out"
    }
    lassign $box x0 y0 x1 y1
    set m [expr {round($margin * $dbu)}]
    list [expr {$x0 - $m}] [expr {$y0 - $m}] [expr {$x1 + $m}] [expr {$y1 + $m}]
}

# Registers that launch vid_*, through the port buffers
set east_registers {}
foreach bterm [$block getBTerms] {
    if {![string match vid_* [$bterm getName]]} continue
    set driver [[$bterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    }
    if {$driver ne "NULL" && [[$driver getInst] findITerm CLK] ne "NULL"} {
        lappend east_registers [$driver getInst]
    }
}

# The control clock's multiplexer lies with the control registers, apart from
# the switch.
set switch_cells [lmap instance [instances_matching {u_clock_switch?*}] {
    expr {[string match *u_ctrl_* [$instance getName]] ? [continue] : $instance}
}]
set keepouts [list [bounding_box $switch_cells 30.0] [bounding_box $east_registers 20.0]]
foreach {name box} [list "clock switch" [lindex $keepouts 0] "east registers" [lindex $keepouts 1]] {
    puts [format "SPARES keep-out of the %s: %.0f %.0f %.0f %.0f" $name {*}[lmap value $box { microns $value }]]
}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        lappend keepouts [bounding_box [list $instance] 12.0]
    }
}
foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    lappend keepouts [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Clock nets and logic by tile
# ------------------------------------------------------------------------------
proc driven_net {pattern pin} {
    set found [instances_matching [list $pattern]]
    if {[llength $found] != 1} {
        error "spares: $pattern matches [llength $found] instances"
    }
    [[lindex $found 0] findITerm $pin] getNet
}
set core_clock    [driven_net u_clock_switch?u_core_nand Y]
set control_clock [driven_net u_clock_switch?u_ctrl_nand Y]

set control_registers {}
foreach iterm [$control_clock getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend control_registers [$iterm getInst]
    }
}

set core [$block getCoreArea]
set columns [expr {int(ceil([microns [$core dx]] / $tile_size))}]
set rows    [expr {int(ceil([microns [$core dy]] / $tile_size))}]
set tile_width  [expr {[$core dx] / double($columns)}]
set tile_height [expr {[$core dy] / double($rows)}]

set logic_area 0.0
set tiles {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set logic_area [expr {$logic_area + $area}]
    lassign [$instance getLocation] x y
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_width)))}]
    set row    [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $tile_height)))}]
    dict lappend tiles $column,$row [list $x $y $area]
}

set control_tiles {}
foreach instance $control_registers {
    lassign [$instance getLocation] x y
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_width)))}]
    set row    [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $tile_height)))}]
    dict incr control_tiles $column,$row
}

# ------------------------------------------------------------------------------
# Groups per tile
# ------------------------------------------------------------------------------
proc cells_width {cells} {
    global db dbu
    set width 0
    foreach {kind master low high} $cells {
        incr width [expr {[[$db findMaster $master] getWidth] + 2 * round(0.48 * $dbu)}]
    }
    return $width
}
set group_area [expr {[microns [cells_width $group_cells]] * 3.78}]
set target [expr {int(ceil($spare_share * $logic_area / $group_area))}]

set counts {}
dict for {tile cells} $tiles {
    dict set counts $tile 1
}
set by_area [lsort -real -decreasing -index 1 [lmap tile [dict keys $tiles] {
    list $tile [tcl::mathop::+ 0.0 {*}[lmap cell [dict get $tiles $tile] { lindex $cell 2 }]]
}]]
set extra [expr {$target - [dict size $counts]}]
for {set round 1} {$round < $max_groups_per_tile && $extra > 0} {incr round} {
    foreach entry $by_area {
        if {$extra <= 0} break
        dict incr counts [lindex $entry 0]
        incr extra -1
    }
}

# The tile's cells are split along x into parts of equal area, one a group,
# and each group sits at its part's centre of area.
proc anchors {cells parts} {
    set keyed [lsort -integer -index 0 $cells]
    set total [tcl::mathop::+ 0.0 {*}[lmap cell $cells { lindex $cell 2 }]]
    set result {}
    set part 0
    set sum 0.0
    set x 0.0
    set y 0.0
    set area 0.0
    foreach cell $keyed {
        lassign $cell cx cy ca
        set x [expr {$x + $cx * $ca}]
        set y [expr {$y + $cy * $ca}]
        set area [expr {$area + $ca}]
        set sum [expr {$sum + $ca}]
        if {$sum >= $total * ($part + 1) / double($parts) - 1e-6} {
            lappend result [list [expr {round($x / $area)}] [expr {round($y / $area)}]]
            set x 0.0
            set y 0.0
            set area 0.0
            incr part
        }
    }
    return $result
}

# ------------------------------------------------------------------------------
# Legal sites
# ------------------------------------------------------------------------------
# A group fills two or three neighbouring rows from one x, on the site grid,
# clear of every keep-out and of the groups already placed.
set site_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend site_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set site_rows [lsort -integer -index 0 $site_rows]
set site  [expr {round(0.48 * $dbu)}]
set pitch [expr {round(3.78 * $dbu)}]

proc row_spans {y} {
    global site_rows
    lmap row $site_rows { expr {[lindex $row 0] == $y ? [lrange $row 1 2] : [continue]} }
}

# x ranges that every one of the stacked rows covers
proc common_spans {bottom height_rows} {
    global pitch
    set spans [row_spans $bottom]
    for {set index 1} {$index < $height_rows} {incr index} {
        set shared {}
        foreach a $spans {
            foreach b [row_spans [expr {$bottom + $index * $pitch}]] {
                set low  [expr {max([lindex $a 0], [lindex $b 0])}]
                set high [expr {min([lindex $a 1], [lindex $b 1])}]
                if {$high > $low} {
                    lappend shared [list $low $high]
                }
            }
        }
        set spans $shared
    }
    return $spans
}

proc find_site {x y width height_rows placed} {
    global site_rows site pitch keepouts dbu
    set reach [expr {round(60.0 * $dbu)}]
    set best ""
    foreach bottom [lsort -unique -integer [lmap row $site_rows { lindex $row 0 }]] {
        if {abs($bottom - $y) > $reach} continue
        foreach span [common_spans $bottom $height_rows] {
            lassign $span low high
            if {$high - $low < $width} continue
            set wanted [expr {min(max($x - $width / 2, $low), $high - $width)}]
            set wanted [expr {$low + (($wanted - $low) / $site) * $site}]
            for {set shift 0} {$shift <= $reach} {incr shift $site} {
                set found 0
                foreach start [list [expr {$wanted - $shift}] [expr {$wanted + $shift}]] {
                    if {$start < $low || $start + $width > $high} continue
                    set box [list $start $bottom [expr {$start + $width}] [expr {$bottom + $height_rows * $pitch}]]
                    if {[overlaps $box $keepouts] || [overlaps $box $placed]} continue
                    set distance [expr {abs($start + $width / 2 - $x) + abs($bottom - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $start $bottom]
                    }
                    set found 1
                    break
                }
                if {$found} break
            }
        }
    }
    return $best
}

proc row_orient {y} {
    global site_rows
    foreach row $site_rows {
        if {[lindex $row 0] == $y} {
            return [lindex $row 3]
        }
    }
    error "spares: no row at $y"
}

# ------------------------------------------------------------------------------
# Creation
# ------------------------------------------------------------------------------
proc tie_nets {prefix master count} {
    global block db
    set nets {}
    for {set index 0} {$index < $count} {incr index} {
        set tie  [odb::dbInst_create $block [$db findMaster $master] ${prefix}$index]
        set net  [odb::dbNet_create $block ${prefix}${index}_net]
        [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] connect $net
        lappend nets $net $tie
    }
    return $nets
}

set placed {}
set untouchable {}
set tie_nets {}
set group 0
set spare_count 0
set spare_area 0.0
set skipped 0
set sram_boxes {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        # Pin edge: the bottom of an R0 SRAM, the top of an MX one
        set box [$instance getBBox]
        set edge_y [expr {[$instance getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
        lappend sram_boxes [list [$box xMin] [$box xMax] $edge_y]
    }
}

foreach tile [lsort [dict keys $counts]] {
    set control [expr {[dict exists $control_tiles $tile] && [dict get $control_tiles $tile] >= 16}]
    foreach anchor [anchors [dict get $tiles $tile] [dict get $counts $tile]] {
        lassign $anchor x y
        set cells $group_cells
        foreach sram $sram_boxes {
            lassign $sram x0 x1 edge_y
            if {$x >= $x0 && $x <= $x1 && abs($y - $edge_y) <= $sram_edge_reach * $dbu} {
                set cells [concat $cells $sram_edge_cells]
                break
            }
        }

        # Ties of the group
        set low_inputs  0
        set high_inputs 0
        foreach {kind master low high} $cells {
            incr low_inputs  [llength $low]
            incr high_inputs [llength $high]
        }
        set name [format spare_g%03d $group]
        set low_count  [expr {($low_inputs + $tie_fanout - 1) / $tie_fanout}]
        set high_count [expr {($high_inputs + $tie_fanout - 1) / $tie_fanout}]
        set all_cells $cells
        for {set index 0} {$index < $low_count} {incr index} {
            lappend all_cells tielo$index sg13g2_tielo {} {}
        }
        for {set index 0} {$index < $high_count} {incr index} {
            lappend all_cells tiehi$index sg13g2_tiehi {} {}
        }

        # Rows of the group, filled evenly
        set height_rows [expr {[llength $cells] > [llength $group_cells] ? 3 : 2}]
        set widths [lrepeat $height_rows 0]
        set row_of {}
        foreach {kind master low high} $all_cells {
            set width [cells_width [list $kind $master $low $high]]
            set index [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
            dict set row_of $kind [list $index [lindex $widths $index]]
            lset widths $index [expr {[lindex $widths $index] + $width}]
        }
        set width [tcl::mathfunc::max {*}$widths]
        set width [expr {(($width + $site - 1) / $site) * $site}]

        set spot [find_site $x $y $width $height_rows $placed]
        if {$spot eq ""} {
            puts [format "SPARES no legal site near %.0f %.0f for %s" [microns $x] [microns $y] $name]
            incr skipped
            continue
        }
        lassign $spot distance left bottom
        lappend placed [list [expr {$left - 2 * $site}] [expr {$bottom - $pitch}] \
                            [expr {$left + $width + 2 * $site}] [expr {$bottom + ($height_rows + 1) * $pitch}]]

        set low_nets  [tie_nets ${name}_tielo sg13g2_tielo $low_count]
        set high_nets [tie_nets ${name}_tiehi sg13g2_tiehi $high_count]
        set low_used  0
        set high_used 0
        set group_instances [concat [lmap {net tie} $low_nets { set tie }] [lmap {net tie} $high_nets { set tie }]]
        lappend tie_nets {*}[lmap {net tie} [concat $low_nets $high_nets] { set net }]
        foreach {kind master low high} $cells {
            set instance [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind]
            lappend group_instances $instance
            foreach pin $low {
                [$instance findITerm $pin] connect [lindex $low_nets [expr {2 * ($low_used / $tie_fanout)}]]
                incr low_used
            }
            foreach pin $high {
                [$instance findITerm $pin] connect [lindex $high_nets [expr {2 * ($high_used / $tie_fanout)}]]
                incr high_used
            }
            if {[string match flop* $kind]} {
                [$instance findITerm CLK] connect [expr {$control ? $control_clock : $core_clock}]
            }
        }

        # Places; flops stay free of dont_touch, which stops the tree builder
        foreach instance $group_instances {
            set kind [string range [$instance getName] [string length ${name}_] end]
            lassign [dict get $row_of $kind] index offset
            set row_y [expr {$bottom + $index * $pitch}]
            $instance setOrient [row_orient $row_y]
            $instance setLocation [expr {$left + $offset + $site}] $row_y
            $instance setPlacementStatus FIRM
            if {![string match *_flop* [$instance getName]]} {
                lappend untouchable $instance
            }
            set master [$instance getMaster]
            set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            incr spare_count
        }
        puts [format "SPARES %s at %.1f %.1f, %d cells, %s clock%s" $name [microns $left] [microns $bottom] \
                  [llength $group_instances] [expr {$control ? "control" : "core"}] \
                  [expr {$height_rows == 3 ? ", SRAM edge" : ""}]]
        incr group
    }
}

global_connect
foreach instance $untouchable {
    $instance setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
if {$skipped} {
    error "spares: $skipped groups found no legal site"
}
puts [format "SPARES %d groups, %d cells, %.0f um2, %.2f%% of the %.0f um2 of logic cells" \
          $group $spare_count $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area]

save_stage 3_3_spares
