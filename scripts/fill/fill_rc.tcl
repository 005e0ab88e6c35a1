# ==============================================================================
# fill_rc.tcl
# Parasitics of the final database with grounded fill
# ==============================================================================

# Usage: FILL_DB=build/flow/results/6_final.odb FILL_SPEF=FILE [FILL_SHAPES=FILE]
#        openroad -no_init -exit scripts/fill/fill_rc.tcl
# Without FILL_SHAPES the database is extracted as it is.

set database $::env(FILL_DB)
set spef     $::env(FILL_SPEF)
set shapes   [expr {[info exists ::env(FILL_SHAPES)] ? $::env(FILL_SHAPES) : ""}]
set rules    $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Fill as a ground net
# ------------------------------------------------------------------------------
# The extractor takes special wires of a ground net as fixed potential, so the
# coupling to fill becomes capacitance to ground. Real fill floats and acts in
# series with the next wire across it, so this is the upper bound.
if {$shapes ne ""} {
    set units [$block getDbUnitsPerMicron]
    set net [odb::dbNet_create $block FILL]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]

    set input [open $shapes]
    set count 0
    while {[gets $input line] >= 0} {
        if {[llength $line] != 5} {
            error "fill_rc: unparsed line in $shapes: $line"
        }
        set name [lindex $line 0]
        set box [lmap value [lrange $line 1 end] { expr {round($value * $units)} }]
        if {![info exists layers($name)]} {
            set layers($name) [$tech findLayer $name]
            if {$layers($name) eq "NULL"} {
                error "fill_rc: no layer $name in the database"
            }
            set counts($name) 0
        }
        odb::dbSBox_create $wire $layers($name) {*}$box FILLWIRE
        incr counts($name)
        incr count
    }
    close $input
    if {!$count} {
        error "fill_rc: no fill boxes in $shapes"
    }
    foreach name [lsort [array names counts]] {
        puts [format "FILL RC %-10s %7d boxes" $name $counts($name)]
    }
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "FILL RC written $spef"
