# ==============================================================================
# cut_moved.awk
# Bad LEF case: clk_fwd Via2 cut area on Via3
# ==============================================================================

$1 == "PIN" && $2 == "clk_fwd" { inside = 1 }
$1 == "END" && $2 == "clk_fwd" { inside = 0 }

inside && $1 == "ANTENNAPARTIALCUTAREA" && $4 == "Via2" {
    printf "    ANTENNAPARTIALCUTAREA %s LAYER Via3 ;\n", $2
    moved++
    next
}

{ print }

END { exit moved == 1 ? 0 : 1 }
