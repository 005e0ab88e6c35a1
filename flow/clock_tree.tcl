# ==============================================================================
# clock_tree.tcl
# Procedures that build the core clock tree by hand
# ==============================================================================

# An item is a load that a tree stage drives: {x y iterm}, with the point in
# database units. Stages are inverters, so that the rise and fall errors of
# successive stages cancel, and every path to a register passes an even number
# of them.

set tree_wire_cap   2.0e-4
set tree_inverters  {sg13g2_inv_4 0.048 sg13g2_inv_8 0.096 sg13g2_inv_16 1e9}
set tree_span       100.0
set tree_taper      {sg13g2_inv_4 sg13g2_inv_8}
set tree_gated      {{sg13g2_inv_2 0.120 sg13g2_inv_4 1e9} sg13g2_inv_8}
# Levels of a region's tree after which SRAM clock pins and clock gates join
# it (flow/cts.tcl gives the reasons)
set tree_sram_level 2
set tree_gate_level 6
set tree_count      0
set tree_halo       12.0
set tree_pin_caps   {}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
proc tree_box {items} {
    set x0 [set x1 [lindex $items 0 0]]
    set y0 [set y1 [lindex $items 0 1]]
    foreach item $items {
        lassign $item x y
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
    }
    list $x0 $y0 $x1 $y1
}

proc tree_item {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y $iterm
}

# Splits items into the given number of groups by cuts across the longer
# side, with sizes within one of each other.
proc tree_partition {items groups} {
    set count [llength $items]
    if {$count == 0} {
        return {}
    }
    if {$groups <= 1 || $count == 1} {
        return [list $items]
    }
    set first [expr {$groups / 2}]
    set size  [expr {min($count - 1, max(1, round($count * double($first) / $groups)))}]
    lassign [tree_box $items] x0 y0 x1 y1
    set axis  [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set items [lsort -integer -index $axis $items]
    concat [tree_partition [lrange $items 0 [expr {$size - 1}]] $first] \
           [tree_partition [lrange $items $size end] [expr {$groups - $first}]]
}

# Splits items into groups of at most capacity whose half perimeter is at
# most span um, by the same cuts.
proc tree_clusters {items capacity span} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count [llength $items]
    if {$count == 0} {
        return {}
    }
    lassign [tree_box $items] x0 y0 x1 y1
    if {$count <= $capacity && ($x1 - $x0 + $y1 - $y0) <= $span * $dbu} {
        return [list $items]
    }
    set groups [expr {max(2, ($count + $capacity - 1) / $capacity)}]
    set result {}
    foreach group [tree_partition $items $groups] {
        lappend result {*}[tree_clusters $group $capacity $span]
    }
    return $result
}

# The nearest point that lies in the core, clear of every SRAM and its cut rows.
proc tree_legal {x y} {
    global tree_halo tree_keepouts
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    if {![info exists tree_keepouts]} {
        set margin [expr {round($tree_halo * $dbu)}]
        set tree_keepouts {}
        foreach instance [$block getInsts] {
            if {[[$instance getMaster] isBlock]} {
                set box [$instance getBBox]
                lappend tree_keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
            }
        }
    }
    foreach keepout $tree_keepouts {
        lassign $keepout left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves {}
        if {$left   > [$core xMin]} { lappend moves [list [expr {$x - $left}]  $left $y] }
        if {$right  < [$core xMax]} { lappend moves [list [expr {$right - $x}] $right $y] }
        if {$bottom > [$core yMin]} { lappend moves [list [expr {$y - $bottom}] $x $bottom] }
        if {$top    < [$core yMax]} { lappend moves [list [expr {$top - $y}]   $x $top] }
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    set x [expr {min(max($x, [$core xMin] + 4 * $dbu), [$core xMax] - 4 * $dbu)}]
    set y [expr {min(max($y, [$core yMin] + 4 * $dbu), [$core yMax] - 4 * $dbu)}]
    list $x $y
}

# ------------------------------------------------------------------------------
# Loads and sizes
# ------------------------------------------------------------------------------
proc tree_pin_cap {iterm} {
    global tree_pin_caps
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $tree_pin_caps $key]} {
        set port [lindex [get_lib_pins -quiet */$key] 0]
        if {$port eq ""} {
            error "clock tree: no Liberty pin $key"
        }
        dict set tree_pin_caps $key [get_property $port capacitance]
    }
    dict get $tree_pin_caps $key
}

# Pin capacitance plus the wire of a tree over the driver and its loads, taken
# as the half perimeter, longer by 15% for each load beyond three.
proc tree_load {x y items} {
    global tree_wire_cap
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [tree_box [concat $items [list [list $x $y {}]]]] x0 y0 x1 y1
    set wire [expr {($x1 - $x0 + $y1 - $y0) / double($dbu) * (1.0 + 0.15 * max(0, [llength $items] - 3))}]
    set load [expr {$wire * $tree_wire_cap}]
    foreach item $items {
        set load [expr {$load + [tree_pin_cap [lindex $item 2]]}]
    }
    return $load
}

proc tree_size {choices load} {
    foreach {master limit} $choices {
        if {$load <= $limit} {
            return $master
        }
    }
}

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# Creates a stage at the point, or the nearest legal one, that drives the
# items, and returns the stage's own input as an item. The master is sized by
# load unless given.
proc tree_stage {prefix x y items {master ""} {choices ""}} {
    global tree_count tree_inverters
    set block [ord::get_db_block]
    if {$master eq ""} {
        set master [tree_size [expr {$choices eq "" ? $tree_inverters : $choices}] [tree_load $x $y $items]]
    }
    lassign [tree_legal $x $y] x y
    set cell [[ord::get_db] findMaster $master]
    set name ${prefix}_[incr tree_count]
    set instance [odb::dbInst_create $block $cell $name]
    $instance setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
    $instance setPlacementStatus PLACED
    # A net may not share its driver's name in a written netlist
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$instance getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        } elseif {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set input $iterm
        }
    }
    foreach item $items {
        set iterm [lindex $item 2]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    list $x $y $input
}

# One level of stages over the given number of groups, or over given
# groups, each stage at the middle of its group.
proc tree_level {prefix items groups {choices ""}} {
    tree_stages $prefix [tree_partition $items $groups] $choices
}

proc tree_stages {prefix groups {choices ""}} {
    set stages {}
    foreach group $groups {
        lassign [tree_box $group] x0 y0 x1 y1
        lappend stages [tree_stage $prefix [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $group "" $choices]
    }
    return $stages
}

# Levels of a region's tree, the tap included, for its number of leaves.
# joining holds, for a level, the number of loads that join the stages there.
proc tree_region_levels {leaves joining capacity} {
    set last  0
    dict for {level count} $joining {
        if {$count} {
            set last [expr {max($last, $level)}]
        }
    }
    set count $leaves
    set level 0
    while {1} {
        incr level
        if {$level > 1} {
            set count [expr {($count + $capacity - 1) / $capacity}]
        }
        if {[dict exists $joining $level]} {
            incr count [dict get $joining $level]
        }
        if {$level >= $last && $count <= $capacity} {
            return [expr {$level + 1}]
        }
    }
}

# Whether a fanout at this level still leaves the tap at most capacity loads,
# with full fanout above it and every load that joins later. The even spread
# of the fanout over the levels alone can leave the tap too many, where many
# clock gates join one region.
proc tree_region_fits {count fanout level levels joining capacity} {
    set count [expr {($count + $fanout - 1) / $fanout}]
    if {[dict exists $joining $level]} {
        incr count [llength [dict get $joining $level]]
    }
    for {set above [expr {$level + 1}]} {$above < $levels} {incr above} {
        set count [expr {($count + $capacity - 1) / $capacity}]
        if {[dict exists $joining $above]} {
            incr count [llength [dict get $joining $above]]
        }
    }
    expr {$count <= $capacity}
}

# A region's tree: levels over its registers, which the clock gates and SRAMs
# join where joining says (level to items), up to the tap, the last level,
# which sits at the region's middle. Leaves take up to capacity registers
# within tree_span um of half perimeter.
# Above them the fanout is spread evenly over the levels left, and stages are
# sized by load, so that a sparse region's stages are as slow as a dense one's
# and every register lies behind the same number of stages. Loads join only
# after an even number of levels, since each level inverts.
proc tree_region {prefix registers joining levels x y capacity} {
    set items $registers
    for {set level 1} {$level < $levels} {incr level} {
        set count [llength $items]
        if {$level == 1} {
            set items [tree_stages ${prefix}_l1 [tree_clusters $items $capacity $::tree_span]]
        } else {
            set left   [expr {$levels - $level}]
            set fanout [expr {int(ceil(pow($count, 1.0 / ($left + 1)) - 1e-9))}]
            set fanout [expr {max($fanout, int(ceil($count / pow($capacity, $left))))}]
            set fanout [expr {min($capacity, max(1, $fanout))}]
            while {$fanout < $capacity && ![tree_region_fits $count $fanout $level $levels $joining $capacity]} {
                incr fanout
            }
            set items  [tree_level ${prefix}_l$level $items [expr {($count + $fanout - 1) / $fanout}]]
        }
        if {[dict exists $joining $level]} {
            set items [concat $items [dict get $joining $level]]
        }
    }
    if {![llength $items]} {
        return ""
    }
    if {[llength $items] > $capacity} {
        error "clock tree: region tap at [expr {$x / 1000}], [expr {$y / 1000}] would drive [llength $items] loads"
    }
    tree_stage ${prefix}_l$levels $x $y $items
}

# H-tree over a grid of regions: each node sits at the middle of its
# rectangle and drives the nodes of its two halves, cut across the side with
# more regions. Returns the node's input, or "" where no tap lies below.
proc tree_htree {prefix taps column row columns rows x0 y0 x1 y1} {
    if {$columns == 1 && $rows == 1} {
        return [dict get $taps $column,$row]
    }
    if {$columns > $rows || ($columns == $rows && $x1 - $x0 >= $y1 - $y0)} {
        set half  [expr {$columns / 2}]
        set split [expr {$x0 + ($x1 - $x0) * $half / $columns}]
        set nodes [list \
            [tree_htree $prefix $taps $column $row $half $rows $x0 $y0 $split $y1] \
            [tree_htree $prefix $taps [expr {$column + $half}] $row [expr {$columns - $half}] $rows $split $y0 $x1 $y1]]
    } else {
        set half  [expr {$rows / 2}]
        set split [expr {$y0 + ($y1 - $y0) * $half / $rows}]
        set nodes [list \
            [tree_htree $prefix $taps $column $row $columns $half $x0 $y0 $x1 $split] \
            [tree_htree $prefix $taps $column [expr {$row + $half}] $columns [expr {$rows - $half}] $x0 $split $x1 $y1]]
    }
    set nodes [lmap node $nodes { expr {$node eq "" ? [continue] : $node} }]
    if {![llength $nodes]} {
        return ""
    }
    tree_stage $prefix [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $nodes sg13g2_inv_16
}
