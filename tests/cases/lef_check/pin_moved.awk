# ==============================================================================
# pin_moved.awk
# Bad LEF case: clk_a one Metal3 track up
# ==============================================================================

$1 == "PIN" && $2 == "clk_a" { inside = 1 }
$1 == "END" && $2 == "clk_a" { inside = 0 }

inside && $1 == "RECT" {
    printf "        RECT  %s %.3f %s %.3f ;\n", $2, $3 + 0.42, $4, $5 + 0.42
    moved++
    next
}

{ print }

END { exit moved ? 0 : 1 }
