# ==============================================================================
# setup.tcl
# Kit views, corners and wire models of every flow stage
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cells   {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
                  RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set build_dir    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set sdc_file     sdc/flow.sdc
set pin_net_file [expr {[info exists ::env(PIN_NETS)] ? $::env(PIN_NETS) : "doc/releases/1.3.pinnets"}]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# A script may name its own corners in flow_corners before it sources this
# file. The SRAMs' fast views are characterized at -55 C and the cells' at -40 C.
#                    cells                  SRAMs
set corner_views {
    slow            slow_1p08V_125C        slow_1p08V_125C
    fast            fast_1p32V_m40C        fast_1p32V_m55C
    typ             typ_1p20V_25C          typ_1p20V_25C
}
if {![info exists flow_corners]} {
    set flow_corners {slow fast}
}
define_corners {*}$flow_corners
foreach {corner cell_view sram_view} $corner_views {
    if {$corner ni $flow_corners} continue
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
    foreach cell $sram_cells {
        read_liberty -corner $corner $sram_dir/lib/${cell}_$sram_view.lib
    }
}

# ------------------------------------------------------------------------------
# Physical views, read only by the first stage
# ------------------------------------------------------------------------------
proc read_physical_views {} {
    global platform_dir sram_dir sram_cells
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach cell $sram_cells {
        read_lef $sram_dir/lef/$cell.lef
    }
}

# ------------------------------------------------------------------------------
# Stage database
# ------------------------------------------------------------------------------
# Each stage reads the previous database with the flow constraints and the
# platform's wire models, and writes its own.
proc load_stage {name} {
    global build_dir sdc_file platform_dir
    read_db $build_dir/$name.odb
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    puts "STAGE $name written"
}
