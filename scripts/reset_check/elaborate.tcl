# ==============================================================================
# elaborate.tcl
# Flat RTL netlist for the reset check
# ==============================================================================

# Usage: RESET_CHECK_LIBS="..." RESET_CHECK_FILES="rtl/..." RESET_CHECK_TOP=mannar_dif
#        RESET_CHECK_JSON=netlist.json yosys -c scripts/reset_check/elaborate.tcl

yosys -import

# ------------------------------------------------------------------------------
# Kit cells and SRAMs
# ------------------------------------------------------------------------------
# Black boxes with the pin directions of their Liberty views
foreach library $::env(RESET_CHECK_LIBS) {
    read_liberty -lib $library
}

# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------
set top $::env(RESET_CHECK_TOP)

read_slang --keep-hierarchy --top $top {*}$::env(RESET_CHECK_FILES)
hierarchy -check -top $top
yosys proc

# Slang names each instance's module unit$path, so the helpers can still be
# told apart here. Their roles are kept as attributes through flattening.
setattr -set reset_source 1 {reset_sync$*/o:*}
setattr -set sync_stage 1 {sync_2ff$*/w:stage1} {%ci1:+[Q]}

flatten
memory_collect
memory_map
opt_clean

write_json $::env(RESET_CHECK_JSON)
