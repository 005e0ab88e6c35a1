# ==============================================================================
# obs_gap.awk
# Bad LEF case: 1 um slit in the Metal3 obstruction
# ==============================================================================

# The slit goes through the middle of the first Metal3 rectangle wider than
# 10 um, away from the pins at the die's left and right edges.
$1 == "OBS" { obstruction = 1 }
obstruction && $1 == "LAYER" { layer = $2 }
obstruction && $1 == "END" { obstruction = 0 }

obstruction && layer == "Metal3" && $1 == "RECT" && !cut && $4 - $2 > 10 {
    middle = ($2 + $4) / 2
    printf "     RECT  %s %s %.3f %s ;\n", $2, $3, middle - 0.5, $5
    printf "     RECT  %.3f %s %s %s ;\n", middle + 0.5, $3, $4, $5
    cut = 1
    next
}

{ print }

END { exit cut ? 0 : 1 }
