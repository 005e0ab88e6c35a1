# ==============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ==============================================================================

# Usage: FLOW_DB=build/flow/3_3_spares.odb openroad -no_init -exit check_floorplan.tcl
# Prints one PASS or FAIL line per target and exits with 1 on any FAIL. A
# target that finds nothing to measure fails.

source flow/setup.tcl
read_db $::env(FLOW_DB)
read_sdc $sdc_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
verdict outline [expr {$die_height > 0 && abs($die_width / $die_height - 2.0) < 0.01}] \
    [format "die %.2f x %.2f um" $die_width $die_height]

# Spare cells are counted apart from the logic: the 53% start holds for the
# logic cells alone, and the spares come on top.
set cell_area  0.0
set spare_area 0.0
set macro_area 0.0
set macros {}
set spares {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $instance
    } elseif {[string match spare_g* [$instance getName]]} {
        set spare_area [expr {$spare_area + $area}]
        lappend spares $instance
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set with_spares [expr {($cell_area + $spare_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - 0.53) <= 0.03}] \
    [format "logic cells and SRAMs %.1f%% of the core (start 53%%, within 3 points), %.1f%% with the spares" \
         [expr {100 * $utilization}] [expr {100 * $with_spares}]]

# ------------------------------------------------------------------------------
# SRAMs: count, orientation, position, grid and overlap
# ------------------------------------------------------------------------------
# Expected place of each SRAM, by master and by its rank from the bottom among
# SRAMs of that master: orientation, and the core edges it is flush with.
set expected {
    RM_IHPSG13_2P_256x32_c2_bm_bist {{MX {west south}} {R0 {west north}}}
    RM_IHPSG13_1P_256x32_c2_bm_bist {{R0 {west}}}
    RM_IHPSG13_1P_64x64_c2_bm_bist  {{R0 {north}}}
    RM_IHPSG13_1P_512x32_c2_bm_bist {{MX {south}} {MX {south east}} {R0 {}} {R0 {east}}}
}
verdict sram_count [expr {[llength $macros] == 8}] "[llength $macros] SRAMs"

set snap [expr {round(0.005 * $dbu)}]
set flush_limit [expr {round(4.0 * $dbu)}]
dict for {master places} $expected {
    set found {}
    foreach instance $macros {
        if {[[$instance getMaster] getName] eq $master} {
            set box [$instance getBBox]
            lappend found [list [$box yMin] [$box xMin] $instance]
        }
    }
    if {[llength $found] != [llength $places]} {
        verdict placement_$master 0 "[llength $found] placed, [llength $places] expected"
        continue
    }
    set index 0
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $found]] {
        set instance [lindex $entry 2]
        lassign [lindex $places $index] orientation edges
        set box [$instance getBBox]
        set name [$instance getName]
        verdict orientation [expr {[$instance getOrient] eq $orientation}] "$name is [$instance getOrient], $orientation expected"
        set gaps [dict create \
            west  [expr {[$box xMin] - [$core xMin]}] \
            east  [expr {[$core xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$core yMin]}] \
            north [expr {[$core yMax] - [$box yMax]}]]
        foreach edge $edges {
            set gap [dict get $gaps $edge]
            verdict flush [expr {$gap >= 0 && $gap <= $flush_limit}] [format "%s %.2f um from the %s edge" $name [microns $gap] $edge]
        }
        set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
        set on_grid [expr {[$box xMin] % $snap == 0 && [$box yMin] % $snap == 0}]
        verdict macro_legal [expr {$inside && $on_grid && [$instance isFixed]}] "$name inside the core, on the 5 nm grid and fixed"
        incr index
    }
}

# Facing SRAMs keep a channel of at least 40 um, and none overlap.
set channel [expr {round(40.0 * $dbu)}]
set narrowest ""
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set x_gap [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
        set y_gap [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
        set gap [expr {max($x_gap, $y_gap)}]
        if {$narrowest eq "" || $gap < [lindex $narrowest 0]} {
            set narrowest [list $gap [$first getName] [$second getName]]
        }
    }
}
lassign $narrowest gap first second
verdict channels [expr {$gap >= $channel}] [format "narrowest channel %.2f um, between %s and %s" [microns $gap] $first $second]

# A channel under 80 um carries a soft blockage, and every SRAM a 10 um halo
# without rows.
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
set halo [expr {round(10.0 * $dbu) - 1}]
set crowded 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach instance $macros {
        set m [$instance getBBox]
        if {[$box xMin] < [$m xMax] + $halo && [$box xMax] > [$m xMin] - $halo && [$box yMin] < [$m yMax] + $halo && [$box yMax] > [$m yMin] - $halo} {
            incr crowded
        }
    }
}
verdict keep_outs [expr {$soft > 0 && $crowded == 0}] "$soft soft channel blockages, $crowded rows inside a 10 um halo"

# ------------------------------------------------------------------------------
# Pins by edge
# ------------------------------------------------------------------------------
set sides {
    west  {clk_a clk_b rst_core_n if_*}
    east  {clk_fwd vid_*}
    north {clk_ctrl rst_ctrl_n s_axil_* irq}
    south {scan_clk scan_en test_mode scan_in* scan_out*}
}
set misplaced {}
set counted 0
set east_lowest ""
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    set box [$bterm getBBox]
    set actual ""
    if {[$box xMin] <= [$die xMin]} { set actual west }
    if {[$box xMax] >= [$die xMax]} { set actual east }
    if {[$box yMin] <= [$die yMin]} { set actual south }
    if {[$box yMax] >= [$die yMax]} { set actual north }
    if {$side eq "" || $actual ne $side} {
        lappend misplaced "$name on [expr {$actual eq "" ? "no edge" : $actual}]"
    }
    if {$actual eq "east" && ($east_lowest eq "" || [$box yMin] < $east_lowest)} {
        set east_lowest [$box yMin]
    }
    incr counted
}
verdict pin_sides [expr {$counted == 202 && ![llength $misplaced]}] \
    "$counted signal ports, misplaced: [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] {, }] : {none}}]"
verdict east_pins [expr {$east_lowest ne "" && [microns $east_lowest] >= 575.0}] \
    [format "lowest east port at %.1f um" [expr {$east_lowest eq "" ? 0 : [microns $east_lowest]}]]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Each chain is traced from scan_in[i] through the SCD and Q pins of its scan
# flops to scan_out[i]. Chains 0 to 6 hold core registers only and chain 7
# control registers only.
proc db_names {cells} {
    lmap cell $cells { [sta::sta_to_db_inst $cell] getName }
}
set core_registers    [db_names [all_registers -cells -edge_triggered -clock clk_core]]
set control_registers [db_names [all_registers -cells -edge_triggered -clock clk_ctrl]]

proc chain_members {block index} {
    set members {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set end [$block findBTerm "scan_out\[$index\]"]
    while {$net ne "NULL"} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "" || [llength $members] > 100000} break
        lappend members [$next getName]
        set net [[$next findITerm Q] getNet]
    }
    set closed [expr {$net ne "NULL" && [$end getNet] eq $net}]
    list $members $closed
}

# The register behind a D pin through buffers, or the tie cell's master.
proc d_source {block name} {
    set iterm [[$block findInst $name] findITerm D]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set instance [$driver getInst]
        set master [[$instance getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set iterm [$instance findITerm A]
            continue
        }
        if {[string match sg13g2_tie* $master]} { return $master }
        return [$instance getName]
    }
}

set lengths {}
set chained {}
for {set index 0} {$index < 8} {incr index} {
    lassign [chain_members $block $index] members closed
    set domain [expr {$index < 7 ? $core_registers : $control_registers}]
    set other  [expr {$index < 7 ? $control_registers : $core_registers}]
    set foreign {}
    set synchronizers {}
    foreach name $members {
        if {$name ni $domain} {
            lappend foreign $name
        }
        set source [d_source $block $name]
        if {$source eq "sg13g2_tiehi" || ($source ne "" && $source in $other)} {
            lappend synchronizers $name
        }
        if {[string match u_clock_switch?* $name]} {
            lappend synchronizers $name
        }
    }
    verdict chain_$index [expr {[llength $members] > 0 && $closed && ![llength $foreign] && ![llength $synchronizers]}] \
        "[llength $members] flops, [expr {$closed ? {closed} : {open}}], [llength $foreign] of another domain, [llength $synchronizers] synchronizer or switch stages"
    lappend lengths [llength $members]
    lappend chained {*}$members
}
set core_lengths [lrange $lengths 0 6]
set mean [expr {[tcl::mathop::+ {*}$core_lengths] / 7.0}]
set spread [expr {$mean > 0 ? max([tcl::mathfunc::max {*}$core_lengths] - $mean, $mean - [tcl::mathfunc::min {*}$core_lengths]) / $mean : 1.0}]
verdict chain_balance [expr {$mean > 0 && $spread <= 0.10}] \
    [format "chains 0-6 of %s flops, %.1f%% from their mean" [join $core_lengths /] [expr {100 * $spread}]]

set loose 0
foreach instance [$block getInsts] {
    if {[string match sg13g2_sdf* [[$instance getMaster] getName]] && [$instance getName] ni $chained} {
        incr loose
    }
}
verdict chain_coverage [expr {[llength $chained] > 0 && $loose == 0}] "[llength $chained] flops in chains, $loose scan flops outside"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Groups take 1.5% to 2.5% of the logic cell area, every logic cell has a
# group within 150 um, and none lies at the clock switch or among the east
# registers. Spares are fixed, spare flops are plain flops on the core or
# control clock, and no spare is in a chain.
set groups {}
foreach instance $spares {
    regexp {^(spare_g[0-9]+)_} [$instance getName] -> group
    set box [$instance getBBox]
    dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}]
verdict spare_area [expr {$share >= 1.5 && $share <= 2.5}] \
    [format "%d groups, %d cells, %.0f um2, %.2f%% of the logic cell area" [dict size $groups] [llength $spares] $spare_area $share]

set centres {}
dict for {group points} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    lappend centres [list $x $y]
}
set farthest 0.0
set farthest_cell ""
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match spare_g* [$instance getName]]} continue
    lassign [$instance getLocation] x y
    set nearest ""
    foreach centre $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest ne "" && $nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [$instance getName]
    }
}
verdict spare_reach [expr {[llength $centres] > 0 && [microns $farthest] <= 150.0}] \
    [format "farthest logic cell %.0f um from a group (%s), limit 150 um" [microns $farthest] $farthest_cell]

# Keep-outs: the switch's registers and the east output registers, as the
# registers on the raw sample clocks and those behind vid_*
set guarded {}
foreach instance [$block getInsts] {
    if {[string match u_clock_switch?* [$instance getName]] && ![string match *u_ctrl_* [$instance getName]]} {
        lappend guarded $instance
    }
}
foreach bterm [$block getBTerms] {
    if {![string match vid_* [$bterm getName]]} continue
    set driver [[$bterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [[$driver getInst] findITerm CLK] eq "NULL"} {
        set input [[$driver getInst] findITerm A]
        set driver [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
    }
    if {$driver ne "NULL"} {
        lappend guarded [$driver getInst]
    }
}
set intruders {}
set guard [expr {round(20.0 * $dbu)}]
foreach instance $spares {
    set s [$instance getBBox]
    foreach other $guarded {
        set g [$other getBBox]
        if {[$s xMin] < [$g xMax] + $guard && [$s xMax] > [$g xMin] - $guard && \
            [$s yMin] < [$g yMax] + $guard && [$s yMax] > [$g yMin] - $guard} {
            lappend intruders [$instance getName]
            break
        }
    }
}
verdict spare_keep_outs [expr {[llength $guarded] > 0 && ![llength $intruders]}] \
    "[llength $intruders] spares within 20 um of the [llength $guarded] switch and east registers[expr {[llength $intruders] ? ": [lrange $intruders 0 3]" : ""}]"

set loose_spares {}
set clock_nets [dict create]
foreach instance $spares {
    set master [[$instance getMaster] getName]
    if {![$instance isFixed] || [string match sg13g2_sdf* $master] || [$instance getName] in $chained} {
        lappend loose_spares [$instance getName]
    }
    if {[$instance findITerm CLK] ne "NULL"} {
        set net [[$instance findITerm CLK] getNet]
        dict incr clock_nets [expr {$net eq "NULL" ? "none" : [$net getName]}]
    }
}
verdict spare_cells [expr {[llength $spares] > 0 && ![llength $loose_spares] && ![dict exists $clock_nets none]}] \
    "[llength $loose_spares] spares not fixed, scan or chained; flop clocks: $clock_nets"

# ------------------------------------------------------------------------------
# Routing and supply layers
# ------------------------------------------------------------------------------
set settings {}
foreach script {flow/place.tcl flow/cts.tcl flow/repair.tcl flow/route.tcl} {
    set handle [open $script]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
            lappend settings $arguments
        }
    }
    close $handle
}
set layers_ok [expr {[llength $settings] > 0}]
foreach arguments $settings {
    if {![regexp -- {-signal Metal2-Metal5} $arguments] || ![regexp -- {-clock Metal2-Metal5} $arguments]} {
        set layers_ok 0
    }
}
verdict routing_layers $layers_ok "set_routing_layers: [join [lsort -unique $settings] {; }]"

set supply_layers {}
set pin_layers {}
set sram_straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            dict set supply_layers $layer 1
            if {$layer eq "Metal5"} {
                foreach instance $macros {
                    set m [$instance getBBox]
                    if {[$wire xMin] < [$m xMax] && [$wire xMax] > [$m xMin] && [$wire yMin] < [$m yMax] && [$wire yMax] > [$m yMin]} {
                        dict set sram_straps "[$instance getName] [$net getName]" 1
                    }
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set pin_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set layers [lsort [dict keys $supply_layers]]
set stray [lmap layer $layers { expr {$layer in {Metal1 Metal5 TopMetal1} ? [continue] : $layer} }]
verdict supply_layers [expr {"Metal5" in $layers && "TopMetal1" in $layers && ![llength $stray]}] \
    "straps on [join $layers {, }], Metal1 rails, Metal5 and TopMetal1 allowed"
verdict supply_pins [expr {[dict keys $pin_layers] eq {TopMetal1}}] "supply pins on [join [dict keys $pin_layers] {, }]"
verdict sram_straps [expr {[dict size $sram_straps] == 2 * [llength $macros] && [llength $macros] > 0}] \
    "[dict size $sram_straps] of [expr {2 * [llength $macros]}] SRAM supplies crossed by Metal5 straps"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
