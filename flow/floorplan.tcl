# ==============================================================================
# floorplan.tcl
# Die, rows, tracks, SRAM placement and channels
# ==============================================================================

source flow/setup.tcl
load_stage 2_1_scan
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Netlist clean-up
# ------------------------------------------------------------------------------
# One tie cell drives every constant after synthesis: give each load its own.
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

# Buffers from technology mapping carry generated names (_1234_). Cells that
# the RTL instantiates keep their names and stay, the forwarded clock's buffer
# among them. remove_buffers strips every buffer when given none, so the list
# is checked first.
set mapped_buffers [lmap cell [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" _*_] { get_full_name $cell }]
puts "FLOORPLAN synthesis buffers: [llength $mapped_buffers]"
if {[llength $mapped_buffers]} {
    remove_buffers {*}$mapped_buffers
}

# The east neighbor captures with clk_fwd, which must leave the tree beside the
# east registers. Where the port sits on the core clock net itself, it gets a
# buffer of its own, which the trial tree then hangs on a leaf.
set fwd_port   [$block findBTerm clk_fwd]
set fwd_net    [$fwd_port getNet]
set fwd_driver [$fwd_net getFirstOutput]
if {$fwd_driver eq "NULL" || [llength [$fwd_net getITerms]] > 1 || ![string match sg13g2_buf_* [[[$fwd_driver getInst] getMaster] getName]]} {
    set fwd_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clk_fwd_buffer]
    set fwd_output [odb::dbNet_create $block clk_fwd_buffered]
    $fwd_port connect $fwd_output
    [$fwd_buffer findITerm X] connect $fwd_output
    [$fwd_buffer findITerm A] connect $fwd_net
    # The core clock net kept the port's name, which a written netlist would join to the port
    $fwd_net rename clk_fwd_source
    puts "FLOORPLAN clk_fwd buffered apart from [$fwd_net getName]"
}

# ------------------------------------------------------------------------------
# Core and die size
# ------------------------------------------------------------------------------
# The die is a fixed figure, frozen with the RTL at 53% starting utilization of
# the standard cells after scan and the SRAMs. Spare cells come later and must
# fit inside it, so the outline is no longer computed from the cell area.
set die_width   2464.56
set die_height  1232.28
set row_height  3.78
set site_width  0.48
set margin_x    [expr {24 * $site_width}]
set margin_y    [expr {3 * $row_height}]
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]

set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

set table [open $build_dir/floorplan_area.txt w]
foreach line [list \
        [format "%-34s %12s" "Quantity" "Value"] \
        [format "%-34s %12d" "standard cells after scan" $cell_count] \
        [format "%-34s %12.0f" "standard cell area (um2)" $cell_area] \
        [format "%-34s %12.0f" "SRAM area (um2)" $macro_area] \
        [format "%-34s %12.2f" "core width (um)" $core_width] \
        [format "%-34s %12.2f" "core height (um)" $core_height] \
        [format "%-34s %12.2f" "core margin, east and west (um)" $margin_x] \
        [format "%-34s %12.2f" "core margin, north and south (um)" $margin_y] \
        [format "%-34s %12.2f" "die width (um)" $die_width] \
        [format "%-34s %12.2f" "die height (um)" $die_height] \
        [format "%-34s %12.3f" "utilization of the core" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]] {
    puts $table $line
    puts "FLOORPLAN $line"
}
close $table

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------
# The platform's tracks miss the cells' grid. These pitches follow the 0.48 um
# site and the 0.42 um Metal1 pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------
# Every SRAM has its pins on the bottom edge, so each faces its logic: R0 on
# the north side of that logic and MX on the south side. None is turned by 90
# degrees. Positions lie on the site and row grid, inside the core.
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

proc find_sram {master pattern} {
    global block
    set found {}
    foreach instance [$block getInsts] {
        if {[[$instance getMaster] getName] eq $master && [string match $pattern [$instance getName]]} {
            lappend found $instance
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: $pattern of $master matches [llength $found] instances, not one"
    }
    return [lindex $found 0]
}

proc sram_size {instance} {
    global dbu
    set master [$instance getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# A position is moved to the site and row grid away from its neighbor: up or
# right for "ceil", down or left for "floor".
proc on_grid {value origin pitch direction} {
    set steps [expr {($value - $origin) / $pitch}]
    set steps [expr {$direction eq "ceil" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {$origin + $steps * $pitch}
}

proc place_sram {instance x y orientation} {
    place_macro -macro_name [$instance getName] -location [list $x $y] -orientation $orientation -exact
    $instance setPlacementStatus FIRM
    puts [format "FLOORPLAN %-44s %-4s at %8.2f %8.2f" [$instance getName] $orientation $x $y]
}

set coef     [find_sram RM_IHPSG13_1P_256x32_c2_bm_bist *coef*]
set hist0    [find_sram RM_IHPSG13_2P_256x32_c2_bm_bist *hist0*]
set hist1    [find_sram RM_IHPSG13_2P_256x32_c2_bm_bist *hist1*]
set segments [find_sram RM_IHPSG13_1P_64x64_c2_bm_bist  *segments*]
set trace_e0 [find_sram RM_IHPSG13_1P_512x32_c2_bm_bist *trace_e0*]
set trace_e1 [find_sram RM_IHPSG13_1P_512x32_c2_bm_bist *trace_e1*]
set trace_o0 [find_sram RM_IHPSG13_1P_512x32_c2_bm_bist *trace_o0*]
set trace_o1 [find_sram RM_IHPSG13_1P_512x32_c2_bm_bist *trace_o1*]

lassign [sram_size $hist0]    hist_width     hist_height
lassign [sram_size $coef]     coef_width     coef_height
lassign [sram_size $segments] segments_width segments_height
lassign [sram_size $trace_e0] trace_width    trace_height

set channel       40.0
set lane_channel  100.0
set trace_channel 150.0

# West: the history SRAMs in the two corners, the coefficients above lane 0
set hist1_bottom [on_grid [expr {$core_top - $hist_height}] $core_bottom 3.78 floor]
set coef_bottom  [on_grid [expr {$core_bottom + $hist_height + $lane_channel}] $core_bottom 3.78 ceil]
place_sram $hist0 $core_left $core_bottom  MX
place_sram $coef  $core_left $coef_bottom  R0
place_sram $hist1 $core_left $hist1_bottom R0

# North: the segment table beside hist1
set segments_left   [on_grid [expr {$core_left + $hist_width + $channel}] $core_left 0.48 ceil]
set segments_bottom [on_grid [expr {$core_top - $segments_height}] $core_bottom 3.78 floor]
place_sram $segments $segments_left $segments_bottom R0

# East: trace banks flush with the east edge, the even pair on the south edge
# and the odd pair above it, their pins facing across the trace_store channel
set trace_outer [on_grid [expr {$core_right - $trace_width}] $core_left 0.48 floor]
set trace_inner [on_grid [expr {$trace_outer - $channel - $trace_width}] $core_left 0.48 floor]
set odd_bottom  [on_grid [expr {$core_bottom + $trace_height + $trace_channel}] $core_bottom 3.78 ceil]
place_sram $trace_e0 $trace_inner $core_bottom MX
place_sram $trace_e1 $trace_outer $core_bottom MX
place_sram $trace_o0 $trace_inner $odd_bottom  R0
place_sram $trace_o1 $trace_outer $odd_bottom  R0

# ------------------------------------------------------------------------------
# Halos and channels
# ------------------------------------------------------------------------------
# Rows are cut 10 um around every SRAM. A gap under 80 um between two SRAMs is
# a routing channel and gets a soft blockage, because the placer would fill it
# and global routing then overflows at its mouths. The lane 0 and trace_store
# channels are wider and hold their logic.
cut_rows -halo_width_x 10 -halo_width_y 10

set srams [list $coef $hist0 $hist1 $segments $trace_e0 $trace_e1 $trace_o0 $trace_o1]
foreach first $srams {
    foreach second $srams {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        if {$y_overlap > 0} {
            set low  [expr {min([$a xMax], [$b xMax])}]
            set high [expr {max([$a xMin], [$b xMin])}]
            set region [list $low [expr {max([$a yMin], [$b yMin])}] $high [expr {min([$a yMax], [$b yMax])}]]
        } elseif {$x_overlap > 0} {
            set low  [expr {min([$a yMax], [$b yMax])}]
            set high [expr {max([$a yMin], [$b yMin])}]
            set region [list [expr {max([$a xMin], [$b xMin])}] $low [expr {min([$a xMax], [$b xMax])}] $high]
        } else {
            continue
        }
        set gap [expr {($high - $low) / double($dbu)}]
        if {$gap < $channel - 1e-3} {
            error "floorplan: [$first getName] and [$second getName] are [format %.2f $gap] um apart"
        }
        if {$gap < 80.0} {
            set microns [lmap value $region { expr {$value / double($dbu)} }]
            create_blockage -region $microns -soft
            puts [format "FLOORPLAN channel %.1f um between %s and %s" $gap [$first getName] [$second getName]]
        }
    }
}

save_stage 2_2_floorplan
