# ==============================================================================
# metal_dropped.awk
# Bad LEF case: irq without its Metal2 partial metal area
# ==============================================================================

$1 == "PIN" && $2 == "irq" { inside = 1 }
$1 == "END" && $2 == "irq" { inside = 0 }

inside && $1 == "ANTENNAPARTIALMETALAREA" && $4 == "Metal2" {
    dropped++
    next
}

{ print }

END { exit dropped == 1 ? 0 : 1 }
