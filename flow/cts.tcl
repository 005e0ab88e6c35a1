# ==============================================================================
# cts.tcl
# Core clock trunk and tree, control clock tree
# ==============================================================================

source flow/setup.tcl
source flow/clock_tree.tcl
load_stage 3_4_place
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc driven_net {cell_pattern pin} {
    set cells [get_cells -quiet $cell_pattern]
    if {[llength $cells] != 1} {
        error "cts: $cell_pattern matches [llength $cells] cells"
    }
    [[sta::sta_to_db_inst $cells] findITerm $pin] getNet
}

# ------------------------------------------------------------------------------
# Clock switch beside the clock pins
# ------------------------------------------------------------------------------
foreach instance [$block getInsts] {
    if {[string match u_clock_switch?* [$instance getName]]} {
        $instance setPlacementStatus FIRM
    }
}

set core_net    [driven_net u_clock_switch?u_core_nand Y]
set control_net [driven_net u_clock_switch?u_ctrl_nand Y]
set switch_out  [$core_net getFirstOutput]

# ------------------------------------------------------------------------------
# Scan input of the core multiplexer
# ------------------------------------------------------------------------------
# u_scan_nand also drives the control multiplexer 1.6 mm away, which gave
# u_core_nand/B a 1.2 ns edge (run 017). That input is held high outside test
# mode, but the timer still takes its slew as the late slew of the core
# clock's first net. A buffer beside u_core_nand gives the input a fast edge.
set scan_net   [driven_net u_clock_switch?u_scan_nand Y]
set core_input [lmap iterm [$scan_net getITerms] {
    expr {[[$iterm getInst] getName] eq [[$switch_out getInst] getName] ? [tree_item $iterm] : [continue]}
}]
if {[llength $core_input] != 1} {
    error "cts: u_scan_nand drives [llength $core_input] inputs of u_core_nand"
}
lassign [lindex $core_input 0] x y
[lindex [tree_stage clk_scan $x $y $core_input sg13g2_buf_2] 2] connect $scan_net

# ------------------------------------------------------------------------------
# Port buffers of the clock inputs
# ------------------------------------------------------------------------------
# Every port needs a buffer. The clock inputs get theirs here, so that the
# tree is measured with them, and the data ports get theirs in the repair
# stage. clk_a and clk_b get the same buffer beside their pins, so that the
# two sources stay matched.
foreach name {clk_a clk_b clk_ctrl scan_clk} {
    set port_net [[$block findBTerm $name] getNet]
    set loads [lmap iterm [$port_net getITerms] { tree_item $iterm }]
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set buffer [tree_stage clk_port [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                    $loads sg13g2_buf_8]
    [lindex $buffer 2] connect $port_net
}

# The port cells then take release 1.3's masters and places, with the pin
# nets' wiring (flow/pin_nets.tcl), before the tree is built below them.
source flow/pin_nets.tcl
set pin_nets [pin_nets_read $pin_net_file]
pin_nets_place $pin_nets {clk_a clk_b clk_ctrl scan_clk} 0

# ------------------------------------------------------------------------------
# Forwarded clock among the east registers
# ------------------------------------------------------------------------------
# The buffer that drives clk_fwd moves to the middle of the registers that
# launch vid_*, and joins the tree as one more register there, so that the
# east neighbor's clock and data leave the tree together.
set fwd_buffer [[[[$block findBTerm clk_fwd] getNet] getFirstOutput] getInst]
set fwd_input  [$fwd_buffer findITerm A]
if {[$fwd_input getNet] ne $core_net} {
    error "cts: [$fwd_buffer getName] is not on the core clock"
}

set east_x 0
set east_y 0
set east_count 0
foreach bterm [$block getBTerms] {
    if {![string match vid_* [$bterm getName]]} continue
    set driver [[$bterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    }
    if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    incr east_x $x
    incr east_y $y
    incr east_count
}
if {!$east_count} {
    error "cts: no register launches vid_*"
}
$fwd_buffer setLocation [expr {$east_x / $east_count}] [expr {$east_y / $east_count}]
puts "CTS forwarded clock buffer placed among $east_count east registers"

# ------------------------------------------------------------------------------
# Loads of a clock
# ------------------------------------------------------------------------------
# Registers hang on the leaves. SRAM clock pins join after two levels, which
# clocks them about two stages ahead of the registers. Behind each clock gate,
# a small inverter beside it drives one inverter in the middle of every eight
# of its registers.
# The gate's output rises slower than it falls, which shortens the high phase
# of its registers, and the more so the more it drives: an sg13g2_slgcp_1
# added 34.6 ps of distortion on average behind an sg13g2_inv_4 in run 038,
# and 29.8 ps behind an sg13g2_inv_2. The first inverter is therefore an
# sg13g2_inv_2, whose slow rise also delays the gate's early falling edge
# (-19 ps on average), which took the worst distortion from 42.8 to 26.0 ps
# on run 038's routed layout (run 040). Where its load estimate exceeds
# 0.120 pF it is an sg13g2_inv_4, because three such branches behind an
# sg13g2_inv_2 overshot to -61 ps and arrived 0.13 ns late.
# A gate and the two inverters behind it take longer than four inverter
# stages of the region trees: with the gates joining after four levels, as in
# release 1.3, the gated registers of release 1.4's first placement arrived
# 0.15 to 0.3 ns after the ungated ones and 0.61 ns after the earliest SRAM
# clock pin (trial tree, slow corner). They join after six levels, where
# their branches arrive with the ungated leaves (skew 0.48 ns in the same
# trial, with the gates moved as below).
# A gate moves to the middle of its registers, since the placer puts it by
# its enable logic: in the same trial, gates lay up to a few hundred um from
# their registers, and those branches took up to 0.47 ns from the gate's
# output to the registers, against about 0.27 ns for a gate among them. The
# gate's enable, which comes from a register or a shallow cone, has the cycle
# to reach it.
proc tree_move_to_middle {instance items} {
    set x 0
    set y 0
    foreach item $items {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
    }
    set box [$instance getBBox]
    set x [expr {$x / [llength $items] - ([$box xMax] - [$box xMin]) / 2}]
    set y [expr {$y / [llength $items] - ([$box yMax] - [$box yMin]) / 2}]
    $instance setLocation $x $y
}

proc clock_loads {net} {
    global tree_gated tree_sram_level tree_gate_level
    set loads [dict create registers {} $tree_sram_level {} $tree_gate_level {}]
    set kinds {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set instance [$iterm getInst]
        set master   [$instance getMaster]
        if {[$master isBlock]} {
            dict lappend loads $tree_sram_level [tree_item $iterm]
            dict incr kinds SRAM
        } elseif {[$master getName] in {sg13g2_lgcp_1 sg13g2_slgcp_1}} {
            set gated_net [[$instance findITerm GCLK] getNet]
            set gated [lmap load [$gated_net getITerms] { expr {[$load isOutputSignal] ? [continue] : [tree_item $load]} }]
            if {[llength $gated]} {
                tree_move_to_middle $instance $gated
            }
            dict lappend loads $tree_gate_level [tree_item $iterm]
            dict incr kinds [$master getName]
            if {![llength $gated]} continue
            lassign $tree_gated first driver
            set drivers [tree_stages clk_gated [tree_partition $gated [expr {([llength $gated] + 7) / 8}]] [list $driver 1e9]]
            if {[llength $drivers] > 8} {
                error "cts: [$instance getName] gates [llength $gated] registers, more than 64"
            }
            lassign [tree_item [$instance findITerm GCLK]] x y
            [lindex [tree_stage clk_gated $x $y $drivers "" $first] 2] connect $gated_net
        } else {
            dict lappend loads registers [tree_item $iterm]
            dict incr kinds [$master getName]
        }
    }
    puts "CTS loads of [$net getName]: $kinds"
    return $loads
}

set core_loads [clock_loads $core_net]

# ------------------------------------------------------------------------------
# Region trees
# ------------------------------------------------------------------------------
# The core is cut into 8 x 4 regions of about 300 um square. Each region gets
# a tree whose tap sits at its middle, and all have the same number of levels.
set core    [$block getCoreArea]
set columns 8
set rows    4
set width   [expr {[$core dx] / double($columns)}]
set height  [expr {[$core dy] / double($rows)}]

proc region_of {item} {
    global core columns rows width height
    set column [expr {min($columns - 1, max(0, int(([lindex $item 0] - [$core xMin]) / $width)))}]
    set row    [expr {min($rows - 1,    max(0, int(([lindex $item 1] - [$core yMin]) / $height)))}]
    return $column,$row
}

set region_registers {}
set region_joining   {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        dict set region_registers $column,$row {}
        dict set region_joining   $column,$row [dict create $tree_sram_level {} $tree_gate_level {}]
    }
}
foreach item [dict get $core_loads registers] {
    dict lappend region_registers [region_of $item] $item
}
foreach level [list $tree_sram_level $tree_gate_level] {
    set items [dict get $core_loads $level]
    foreach item $items {
        set region [region_of $item]
        dict set region_joining $region $level [concat [dict get $region_joining $region $level] [list $item]]
    }
}

set levels 3
dict for {region items} $region_registers {
    set counts [dict map {level joining} [dict get $region_joining $region] { llength $joining }]
    set leaves [llength [tree_clusters $items 8 $tree_span]]
    set levels [expr {max($levels, [tree_region_levels $leaves $counts 8])}]
}

set taps {}
dict for {region items} $region_registers {
    lassign [split $region ,] column row
    set x [expr {round([$core xMin] + ($column + 0.5) * $width)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $height)}]
    dict set taps $region [tree_region clk_region $items [dict get $region_joining $region] $levels $x $y 8]
}
puts "CTS regions: $columns x $rows, [llength [lmap tap [dict values $taps] { expr {$tap eq "" ? [continue] : 1} }]] with loads, $levels levels each"

# ------------------------------------------------------------------------------
# H-tree over the region taps
# ------------------------------------------------------------------------------
set root [tree_htree clk_htree $taps 0 0 $columns $rows [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Inverter stages from the root's input down to a register: the H-tree's
# nodes, then the region levels.
set depth    $levels
set instance [[lindex $root 2] getInst]
while {[string match clk_htree_* [$instance getName]]} {
    incr depth
    set load [lindex [lmap iterm [[[$instance findITerm Y] getNet] getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }] 0]
    set instance [$load getInst]
}

# ------------------------------------------------------------------------------
# Trunk from the switch to the root
# ------------------------------------------------------------------------------
# A taper beside the switch, sg13g2_inv_4 then sg13g2_inv_8, starts the trunk,
# and sg13g2_inv_16 stages carry the clock on to the root, one every 400 um or
# less. Their count makes the inversions even.
# The switch's NAND and inverter stages cancel each other's errors only while
# its last NAND sees a light load. The sg13g2_inv_16 that run 017 put there
# added 50 ps of distortion in that NAND and 12 ps in the stage itself (slow
# corner), and every register outside the clock gates took it in full.
lassign [$switch_out getAvgXY] found start_x start_y
lassign $root root_x root_y
set length [expr {(abs($root_x - $start_x) + abs($root_y - $start_y)) / double($dbu)}]
set spans  [expr {max(1, int(ceil($length / 400.0)))}]
if {($spans - 1 + [llength $tree_taper] + $depth) % 2} {
    incr spans
}

set load $root
for {set stage $spans} {$stage >= 2} {incr stage -1} {
    set fraction [expr {($stage - 1) / double($spans)}]
    set load [tree_stage clk_trunk [expr {round($start_x + ($root_x - $start_x) * $fraction)}] \
                  [expr {round($start_y + ($root_y - $start_y) * $fraction)}] [list $load] sg13g2_inv_16]
}
foreach master [lreverse $tree_taper] {
    set load [tree_stage clk_trunk $start_x $start_y [list $load] $master]
}
[lindex $load 2] connect $core_net
set stages [expr {$spans - 1 + [llength $tree_taper]}]
puts [format "CTS trunk: %d stages over %.0f um, then %d stages to every register" $stages $length $depth]

set left_over [lmap iterm [$core_net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
if {[llength $left_over] != 1} {
    error "cts: the switch output still drives [llength $left_over] loads"
}

# Trunk and H-tree nets have double width and spacing.
create_ndr -name clock_trunk -width 0.40 -spacing 0.42
foreach net [$block getNets] {
    if {[regexp {^clk_(trunk|htree)_} [$net getName]] || $net eq $core_net} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# ------------------------------------------------------------------------------
# Control clock tree
# ------------------------------------------------------------------------------
# The control domain is small and asynchronous to the core: one region, with
# its tap in the middle of its loads, driven straight from the multiplexer.
set control_loads [clock_loads $control_net]
set items  [concat [dict get $control_loads registers] [dict get $control_loads $tree_sram_level] \
                [dict get $control_loads $tree_gate_level]]
set counts [dict map {level joining} [dict remove $control_loads registers] { llength $joining }]
set levels [tree_region_levels [llength [tree_clusters [dict get $control_loads registers] 8 $tree_span]] $counts 8]
if {$levels % 2} {
    incr levels
}
lassign [tree_box $items] x0 y0 x1 y1
set tap [tree_region clk_control [dict get $control_loads registers] [dict remove $control_loads registers] \
             $levels [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] 8]
[lindex $tap 2] connect $control_net
puts "CTS control tree: $levels levels"

# ------------------------------------------------------------------------------
# Legalization and propagated timing
# ------------------------------------------------------------------------------
# The constraints are read again once the tree exists, so that port budgets
# take their reference registers and the flow times every source.
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast

save_stage 4_1_cts
