# ==============================================================================
# unit_size.tcl
# Synthesis of mannar_dif with each unit kept
# ==============================================================================

# Usage: SIZE_FILES="rtl/..." SIZE_UNITS="clock_switch ..." SIZE_MACROS="RM_..."
#        SIZE_STAT=stat.json SIZE_DIR=folder yosys -m slang -c scripts/size/unit_size.tcl
# The steps follow ORFS's synth.tcl for this platform, except that the units
# keep their own modules through mapping.

yosys -import

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set libs     [list $cell_lib]
foreach macro $::env(SIZE_MACROS) {
    lappend libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}

# The platform's DONT_USE_CELLS
set dont_use_args {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
    lappend dont_use_args -dont_use $cell
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$libs
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses {*}$libs

# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------
set blackboxes {}
foreach macro $::env(SIZE_MACROS) {
    lappend blackboxes --blackboxed-module $macro
}

read_slang -j 3 -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
    --top mannar_dif {*}$blackboxes {*}$::env(SIZE_FILES)
setattr -unset init
hierarchy -check -top mannar_dif

# Slang names every instance's module unit$path. The helpers (synchronizers,
# clock gates, SRAM wrappers) carry no mark, so they flatten into their unit.
foreach unit $::env(SIZE_UNITS) {
    select -assert-min 1 "${unit}\$*"
    setattr -mod -set keep_hierarchy 1 "${unit}\$*"
}

# ------------------------------------------------------------------------------
# Coarse and fine synthesis
# ------------------------------------------------------------------------------
# -hieropt (ORFS's SYNTH_OPT_HIER) carries constants and unused outputs
# across the kept units, which the flat flow gets from flattening.
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

synth -flatten -hieropt -run :fine -extra-map $kogge_stone
synth -top mannar_dif -hieropt -run fine: -extra-map $kogge_stone

chformal -remove
delete t:\$print
opt -purge

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------
techmap -map $platform/cells_latch.v
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constraints $::env(SIZE_DIR)/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel

abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$lib_args {*}$dont_use_args \
    -constr $constraints -D 8138

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# ------------------------------------------------------------------------------
# Statistics
# ------------------------------------------------------------------------------
check -assert -mapped
tee -q -o $::env(SIZE_STAT) stat -json {*}$lib_args
