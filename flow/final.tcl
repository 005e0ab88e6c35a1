# ==============================================================================
# final.tcl
# Fill cells and the final database, DEF, netlist and constraints
# ==============================================================================

# FINAL_STEP=fill fills the rows of the routed database, and outputs writes
# the final views to build/flow/results.
source flow/setup.tcl
set ::clock_tree_built 1
set step $::env(FINAL_STEP)

# ==============================================================================
# Fill
# ==============================================================================
# Plain fill cells only: the kit's decap cells can break M1.b next to routed
# wires.
if {$step eq "fill"} {
    load_stage 5_4_eco
    source flow/pin_nets.tcl
    pin_nets_release
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    save_stage 6_1_fill
}

# ==============================================================================
# Outputs
# ==============================================================================
# The database and DEF are written ahead of extraction, which drops the
# router's patches. The netlist leaves out fill, which has no function.
if {$step eq "outputs"} {
    load_stage 6_1_fill
    set results $build_dir/results
    file mkdir $results

    write_db      $results/6_final.odb
    write_def     $results/6_final.def
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/6_final.v
    write_sdc     $results/6_final.sdc

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $results/6_final.spef
    puts "STAGE 6_final written"
}
