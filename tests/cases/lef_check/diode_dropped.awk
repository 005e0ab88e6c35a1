# ==============================================================================
# diode_dropped.awk
# Bad LEF case: scan_en without its diodes' diffusion area
# ==============================================================================

$1 == "PIN" && $2 == "scan_en" { inside = 1 }
$1 == "END" && $2 == "scan_en" { inside = 0 }

inside && $1 == "ANTENNADIFFAREA" {
    dropped++
    next
}

{ print }

END { exit dropped == 1 ? 0 : 1 }
